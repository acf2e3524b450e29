// ============================================================================
// sf_retry_ram.v  Retry queue store on a 64x64 register file
// ============================================================================

module sf_retry_ram (
    input         clk_mesh,
    input         read_enable,
    input  [5:0]  read_slot,
    output [63:0] read_lookup,
    input         write_enable,
    input  [5:0]  write_slot,
    input  [63:0] write_lookup
);

    fakeregfile_64x64 u_ram (
        .rclk      (clk_mesh),
        .ren_in    (read_enable),
        .raddr_in  (read_slot),
        .rdata_out (read_lookup),
        .wclk      (clk_mesh),
        .wen_in    (write_enable),
        .waddr_in  (write_slot),
        .wdata_in  (write_lookup),
        .wmask_in  ({64{1'b1}})
    );

endmodule
