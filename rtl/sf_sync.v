// ============================================================================
// sf_sync.v  Two-register synchronizer
// ============================================================================

module sf_sync (
    input  clk,
    input  data_in,
    output data_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= data_in;
        stage_2 <= stage_1;
    end

    assign data_out = stage_2;

endmodule
