// ============================================================================
// sf_oldest_pick.v  First request at or after the head slot
// ============================================================================

module sf_oldest_pick (
    input  [63:0] request,
    input  [63:0] at_head,
    output [63:0] grant
);

    // The request vector is laid out twice, the lower copy masked to the
    // slots at or above the head, so a plain lowest-first search wraps. The
    // search runs in groups of four: a prefix over the 32 group flags finds
    // the first group with a request, and a short prefix inside each group
    // finds its first request.
    wire [127:0] doubled = {request, request & at_head};

    // Inside each group
    wire [31:0]  group_any;
    wire [127:0] seen_in_group;
    genvar       group;

    generate
        for (group = 0; group < 32; group = group + 1) begin : quad
            wire [3:0] bits = doubled[4 * group +: 4];
            wire [3:0] seen = {|bits[2:0], |bits[1:0], bits[0], 1'b0};

            assign group_any[group]             = |bits;
            assign seen_in_group[4 * group +: 4] = seen;
        end
    endgenerate

    // Across the groups, in log depth
    reg  [31:0] group_seen;
    integer     step;

    always @(*) begin
        group_seen = group_any;
        for (step = 1; step < 32; step = step * 2) begin
            group_seen = group_seen | (group_seen << step);
        end
    end

    wire [31:0]  group_before = group_seen << 1;
    wire [127:0] first;

    generate
        for (group = 0; group < 32; group = group + 1) begin : pick
            assign first[4 * group +: 4] = doubled[4 * group +: 4] & ~seen_in_group[4 * group +: 4]
                                         & {4{!group_before[group]}};
        end
    endgenerate

    assign grant = first[63:0] | first[127:64];

endmodule
