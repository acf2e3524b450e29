// ============================================================================
// sf_tracker.v  Back-invalidation tracker entries
// ============================================================================

module sf_tracker #(
    parameter TRACKER_ENTRIES = 16
) (
    input        clk_mesh,
    input        rst_mesh,
    input        scan_en,
    input  [7:0] match_set,
    output       match_pending,
    output [4:0] match_entry,
    input        allocate,
    input  [7:0] allocate_set,
    output       free_any,
    output       free_two,
    output [4:0] free_entry,
    input        release_valid,
    input  [4:0] release_entry
);

    wire [TRACKER_ENTRIES-1:0] busy;
    wire [TRACKER_ENTRIES-1:0] set_match;

    // Lowest idle entry
    wire [TRACKER_ENTRIES-1:0] idle = ~busy;
    reg  [TRACKER_ENTRIES-1:0] idle_seen;
    integer                    step;

    always @(*) begin
        idle_seen = idle;
        for (step = 1; step < TRACKER_ENTRIES; step = step * 2) begin
            idle_seen = idle_seen | (idle_seen << step);
        end
    end

    wire [TRACKER_ENTRIES-1:0] idle_first = idle & ~(idle_seen << 1);

    assign free_any = |idle;
    assign free_two = |(idle & ~idle_first);

    // Entries
    genvar index;
    generate
        for (index = 0; index < TRACKER_ENTRIES; index = index + 1) begin : entry
            wire      entry_clk;
            reg       entry_busy;
            reg [7:0] set;

            sf_clock_gate u_gate (
                .clk         (clk_mesh),
                .enable      (allocate & idle_first[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                set <= allocate_set;
            end

            always @(posedge clk_mesh) begin
                if (rst_mesh) begin
                    entry_busy <= 1'b0;
                end else if (allocate & idle_first[index]) begin
                    entry_busy <= 1'b1;
                end else if (release_valid & (release_entry == index)) begin
                    entry_busy <= 1'b0;
                end
            end

            assign busy[index]      = entry_busy;
            assign set_match[index] = entry_busy & (set == match_set);
        end
    endgenerate

    // Entry numbers. A set has at most one busy entry, so the match and the
    // idle pick are one-hot and encode by OR.
    reg [4:0] match_number;
    reg [4:0] free_number;
    integer   bit_index;

    always @(*) begin
        match_number = 5'd0;
        free_number  = 5'd0;
        for (bit_index = 0; bit_index < TRACKER_ENTRIES; bit_index = bit_index + 1) begin
            if (set_match[bit_index]) begin
                match_number = match_number | bit_index[4:0];
            end
            if (idle_first[bit_index]) begin
                free_number = free_number | bit_index[4:0];
            end
        end
    end

`ifndef SYNTHESIS
    // Allocation with no entry free
    // Checked from the first reset on, because gate-level runs start
    // from random register contents
    initial begin
        wait (rst_mesh);
        forever begin
            @(posedge clk_mesh);
            if (!rst_mesh && allocate && !free_any) begin
                $error("sf_tracker: entry allocated while none is free");
            end
        end
    end
`endif

    assign match_pending = |set_match;
    assign match_entry   = match_number;
    assign free_entry    = free_number;

endmodule
