// ============================================================================
// fakeram7_256x32.v  Model of the 256x32 single-port SRAM macro
// ============================================================================

module fakeram7_256x32 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [31:0] wd_in,
    output reg [31:0] rd_out
);

    reg [31:0] memory [0:255];

    // A write cycle also reads, and returns the word as it was before the
    // write. With ce_in low the output holds.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
`ifdef SF_SRAM_UPSET
                // Testbench builds only. The testbench cannot reach a macro
                // by name in a netlist, so it sets sram_upset instead, and
                // the next poisoned word that any instance writes is stored
                // with those bits flipped.
                if (wd_in[25:24] == 2'd3 && sf_tb_pkg::sram_upset != 32'd0) begin
                    memory[addr_in] <= wd_in ^ sf_tb_pkg::sram_upset;
                    sf_tb_pkg::sram_upset = 32'd0;
                end
`endif
            end
        end
`ifdef SF_SRAM_UPSET
        // A stored word flipped while the set is idle
        if (sf_tb_pkg::sram_flip_mask != 32'd0 && memory[sf_tb_pkg::sram_flip_set] == sf_tb_pkg::sram_flip_word
            && !(ce_in && we_in && addr_in == sf_tb_pkg::sram_flip_set)) begin
            memory[sf_tb_pkg::sram_flip_set] <= sf_tb_pkg::sram_flip_word ^ sf_tb_pkg::sram_flip_mask;
            sf_tb_pkg::sram_flip_mask = 32'd0;
        end
`endif
    end

endmodule
