// ============================================================================
// sf_pass_through.v  Two register stages of the link read-data bus
// ============================================================================

module sf_pass_through (
    input          clk,
    input  [271:0] pt_in_data,
    output [271:0] pt_out_data
);

    reg [271:0] pt_stage1;
    reg [271:0] pt_stage2;

    // Stage 1, west end
    always @(posedge clk) begin
        pt_stage1 <= pt_in_data;
    end

    // Stage 2, east end
    always @(posedge clk) begin
        pt_stage2 <= pt_stage1;
    end

    assign pt_out_data = pt_stage2;

endmodule
