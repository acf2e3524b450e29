// ============================================================================
// sf_binv_merge.v  Back-invalidation merge into the link output
// ============================================================================

module sf_binv_merge (
    input              clk,
    input              reset,

    input      [7:0]   binv_valid,
    input      [279:0] binv_addr,
    input      [31:0]  binv_agents,
    input      [39:0]  binv_entry,
    output     [7:0]   binv_pending,
    output     [7:0]   binv_full,

    output reg         bi_req_valid,
    output     [63:0]  bi_req_data
);

    integer i;

    // ------------------------------------------------------------------------
    // Two entries for each slice
    // ------------------------------------------------------------------------

    // A slice sends only with a link credit, and the credit manager grants it
    // none while its held credits and its entries here make two, so a third
    // never arrives. The head takes the second entry when it leaves.
    wire [351:0] slot_word;
    wire [7:0]   grant;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slice
            reg        valid;
            reg        second_valid;
            reg [43:0] word;
            reg [43:0] second_word;

            wire [43:0] incoming  = {binv_entry[k*5 +: 5], binv_agents[k*4 +: 4], binv_addr[k*35 +: 35]};
            wire        move_up   = grant[k] & second_valid;
            wire        to_head   = binv_valid[k] & (~valid | (grant[k] & ~second_valid));
            wire        to_second = binv_valid[k] & ~to_head;

            always @(posedge clk) begin
                if (reset) begin
                    valid        <= 1'b0;
                    second_valid <= 1'b0;
                end else begin
                    valid        <= to_head | move_up | (valid & ~grant[k]);
                    second_valid <= to_second | (second_valid & ~grant[k]);
                end
            end

            always @(posedge clk) begin
                if (move_up) begin
                    word <= second_word;
                end else if (to_head) begin
                    word <= incoming;
                end
            end

            always @(posedge clk) begin
                if (to_second) begin
                    second_word <= incoming;
                end
            end

`ifndef SYNTHESIS
            // Entry overwritten before it left
            // Checked from the first reset on, because gate-level runs start
            // from random register contents
            initial begin
                wait (reset);
                forever begin
                    @(posedge clk);
                    if (!reset && binv_valid[k] && second_valid && !grant[k]) begin
                        $error("sf_binv_merge: back-invalidation of slice %0d overwrites an entry that has not left", k);
                    end
                end
            end
`endif

            assign binv_pending[k]       = valid;
            assign binv_full[k]          = second_valid;
            assign slot_word[k*44 +: 44] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin merge
    // ------------------------------------------------------------------------

    reg  [7:0] priority_mask;

    wire [7:0] masked_request = binv_pending & priority_mask;
    wire [7:0] masked_first   = masked_request & (~masked_request + 8'd1);
    wire [7:0] plain_first    = binv_pending & (~binv_pending + 8'd1);

    assign grant = (masked_request != 8'd0) ? masked_first : plain_first;

    reg [43:0] selected_word;

    always @(*) begin
        selected_word = 44'd0;
        for (i = 0; i < 8; i = i + 1) begin
            selected_word = selected_word | ({44{grant[i]}} & slot_word[i*44 +: 44]);
        end
    end

    wire [2:0] selected_slice;

    assign selected_slice[0] = grant[1] | grant[3] | grant[5] | grant[7];
    assign selected_slice[1] = grant[2] | grant[3] | grant[6] | grant[7];
    assign selected_slice[2] = grant[4] | grant[5] | grant[6] | grant[7];

    always @(posedge clk) begin
        if (reset) begin
            priority_mask <= 8'd0;
        end else if (grant != 8'd0) begin
            priority_mask <= ~(grant | (grant - 8'd1));
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [46:0] bi_req_word;

    always @(posedge clk) begin
        if (reset) begin
            bi_req_valid <= 1'b0;
        end else begin
            bi_req_valid <= (grant != 8'd0);
        end
    end

    always @(posedge clk) begin
        if (grant != 8'd0) begin
            bi_req_word <= {selected_slice, selected_word};
        end
    end

    assign bi_req_data = {17'd0, bi_req_word};

endmodule
