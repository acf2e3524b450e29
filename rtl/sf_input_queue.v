// ============================================================================
// sf_input_queue.v  Eight-entry lookup queue and lookup credits
// ============================================================================

module sf_input_queue (
    input         clk_mesh,
    input         rst_mesh,
    input         scan_en,
    input         walk_done,
    input         push_valid,
    input  [63:0] push_lookup,
    input         pop,
    output        head_valid,
    output [63:0] head_lookup,
    output        credit_pulse
);

    reg  [2:0]   head;
    reg  [2:0]   tail;
    reg  [3:0]   count;
    reg  [3:0]   credits_owed;
    wire [511:0] entries;

    // Queue state. Every arriving lookup is written at the tail, so the
    // entry gate does not wait for the issue decision, and a lookup that
    // bypasses the empty queue leaves the tail where it is.
    wire empty  = (count == 4'd0);
    wire bypass = empty & pop;
    wire write  = push_valid & !bypass;
    wire remove = pop & !empty;

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            head  <= 3'd0;
            tail  <= 3'd0;
            count <= 4'd0;
        end else begin
            if (write) begin
                tail <= tail + 3'd1;
            end
            if (remove) begin
                head <= head + 3'd1;
            end
            count <= count + {3'd0, write} - {3'd0, remove};
        end
    end

    // Entries
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : entry
            wire       entry_clk;
            reg [63:0] lookup;

            sf_clock_gate u_gate (
                .clk         (clk_mesh),
                .enable      (push_valid & (tail == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                lookup <= push_lookup;
            end

            assign entries[64 * index +: 64] = lookup;
        end
    endgenerate

    // Head, or the pin register when the queue is empty
    assign head_valid  = push_valid | !empty;
    assign head_lookup = empty ? push_lookup : entries[64 * head +: 64];

    // Lookup credits: eight once the walk is done, then one per lookup that
    // leaves the queue.
    assign credit_pulse = walk_done & (credits_owed != 4'd0);

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            credits_owed <= 4'd8;
        end else begin
            credits_owed <= credits_owed + {3'd0, pop} - {3'd0, credit_pulse};
        end
    end

endmodule
