// ============================================================================
// sf_oldest_pick.v  First request at or after the head slot
// ============================================================================

module sf_oldest_pick (
    input  [63:0] request,
    input  [63:0] at_head,
    output [63:0] grant
);

    // The request vector is laid out twice, the lower copy masked to the
    // slots at or above the head, so a plain lowest-first search wraps.
    wire [63:0]  from_head = request & at_head;
    wire [127:0] doubled   = {request, from_head};

    // Prefix OR in log depth
    reg  [127:0] seen;
    integer      step;

    always @(*) begin
        seen = doubled;
        for (step = 1; step < 128; step = step * 2) begin
            seen = seen | (seen << step);
        end
    end

    wire [127:0] first = doubled & ~(seen << 1);

    assign grant = first[63:0] | first[127:64];

endmodule
