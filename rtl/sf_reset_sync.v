// ============================================================================
// sf_reset_sync.v  Reset synchronizer with registered copies
// ============================================================================

module sf_reset_sync #(
    parameter COPIES = 1
) (
    input                   clk,
    input                   reset_in_n,
    output reg [COPIES-1:0] reset_out
);

    wire reset_released;

    // Raw reset enters the synchronizer only
    sf_sync u_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (reset_released)
    );

    // One copy for each group of loads, active high
    always @(posedge clk) begin
        reset_out <= {COPIES{~reset_released}};
    end

endmodule
