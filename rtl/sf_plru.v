// ============================================================================
// sf_plru.v  Pseudo-LRU bits of the 256 sets
// ============================================================================

module sf_plru (
    input            clk_mesh,
    input            rst_mesh,
    input            read_enable,
    input      [7:0] read_set,
    output reg [2:0] read_bits,
    input            touch,
    input      [7:0] touch_set,
    input      [1:0] touch_way
);

    wire [767:0] all_bits;

    // Touching a way points b0 at the other pair and b1 or b2 at the other
    // way of its own pair.
    genvar set;
    generate
        for (set = 0; set < 256; set = set + 1) begin : set_bits
            reg  [2:0] bits;
            wire       selected = touch & (touch_set == set);

            always @(posedge clk_mesh) begin
                if (rst_mesh) begin
                    bits <= 3'd0;
                end else if (selected) begin
                    bits[0] <= !touch_way[1];
                    if (touch_way[1]) begin
                        bits[2] <= !touch_way[0];
                    end else begin
                        bits[1] <= !touch_way[0];
                    end
                end
            end

            assign all_bits[3 * set +: 3] = bits;
        end
    endgenerate

    // Read register, loaded with the tag macros at issue
    always @(posedge clk_mesh) begin
        if (read_enable) begin
            read_bits <= all_bits[3 * read_set +: 3];
        end
    end

endmodule
