// ============================================================================
// sf_init_walk.v  Tag array invalidation walk after reset
// ============================================================================

module sf_init_walk (
    input        clk_mesh,
    input        rst_mesh,
    output       active,
    output [7:0] walk_set,
    output       done
);

    reg [8:0] count;

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            count <= 9'd0;
        end else if (active) begin
            count <= count + 9'd1;
        end
    end

    assign done     = count[8];
    assign active   = !count[8];
    assign walk_set = count[7:0];

endmodule
