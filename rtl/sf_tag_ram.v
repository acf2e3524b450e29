// ============================================================================
// sf_tag_ram.v  Four-way tag array on 256x32 macros
// ============================================================================

module sf_tag_ram (
    input          clk_mesh,
    input          read_enable,
    input  [7:0]   read_set,
    input          write_select,
    input  [3:0]   write_way,
    input  [7:0]   write_set,
    input  [31:0]  write_word,
    output [127:0] read_word
);

    // Reads and writes never meet on one edge, so the registered write
    // select alone steers the shared address.
    wire [7:0] address = write_select ? write_set : read_set;

    fakeram7_256x32 u_way_0 (
        .clk     (clk_mesh),
        .ce_in   (read_enable | write_way[0]),
        .we_in   (write_way[0]),
        .addr_in (address),
        .wd_in   (write_word),
        .rd_out  (read_word[31:0])
    );

    fakeram7_256x32 u_way_1 (
        .clk     (clk_mesh),
        .ce_in   (read_enable | write_way[1]),
        .we_in   (write_way[1]),
        .addr_in (address),
        .wd_in   (write_word),
        .rd_out  (read_word[63:32])
    );

    fakeram7_256x32 u_way_2 (
        .clk     (clk_mesh),
        .ce_in   (read_enable | write_way[2]),
        .we_in   (write_way[2]),
        .addr_in (address),
        .wd_in   (write_word),
        .rd_out  (read_word[95:64])
    );

    fakeram7_256x32 u_way_3 (
        .clk     (clk_mesh),
        .ce_in   (read_enable | write_way[3]),
        .we_in   (write_way[3]),
        .addr_in (address),
        .wd_in   (write_word),
        .rd_out  (read_word[127:96])
    );

endmodule
