// ============================================================================
// sf_issue.v  Lookup arbiter, pipeline holds and stage-3 register
// ============================================================================

module sf_issue (
    input             clk_mesh,
    input             rst_mesh,
    input             scan_en,

    // Candidates
    input             replay_valid,
    input      [63:0] replay_lookup,
    input      [5:0]  replay_slot,
    input             replay_credit,
    input             queue_valid,
    input      [63:0] queue_lookup,

    // Matches of the candidate set
    output     [7:0]  candidate_set,
    input             tracker_pending,
    input      [4:0]  tracker_entry,
    input             retry_older,
    input             retry_space,

    // Later stages
    input             stage4_valid,
    input      [7:0]  stage4_set,
    input             stage4_write_intent,
    input             response_release,
    input             rsp_credit_in,
    input             bresp_valid_in,
    input      [4:0]  bresp_entry_in,

    // Issue
    output            issue,
    output            queue_pop,
    output            replay_issue,
    output            new_issue,

    // Stage-3 register
    output reg        stage3_valid,
    output reg        stage3_replay,
    output reg [5:0]  stage3_slot,
    output reg        stage3_credit_replay,
    output reg [63:0] stage3_lookup,
    output reg        stage3_pending,
    output reg [4:0]  stage3_entry,
    output reg        stage3_freed,
    output reg        stage3_older
);

    reg [2:0] response_credits;

    // Arbitration: a replay always goes first
    wire [63:0] candidate       = replay_valid ? replay_lookup : queue_lookup;
    wire        candidate_valid = replay_valid | queue_valid;

    assign candidate_set = candidate[52:45];

    // Holds
    wire set_conflict = (stage3_valid & (stage3_lookup[52:45] == candidate_set))
                      | (stage4_valid & (stage4_set == candidate_set));
    wire resources    = (response_credits != 3'd0) & (replay_valid | retry_space);

    assign issue        = candidate_valid & !set_conflict & !stage4_write_intent & resources;
    assign replay_issue = issue & replay_valid;
    assign new_issue    = issue & !replay_valid;
    assign queue_pop    = new_issue;

    // Response credits, taken at issue and given back by a lookup that goes
    // to the retry queue
    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            response_credits <= 3'd0;
        end else begin
            response_credits <= response_credits
                              + {2'd0, rsp_credit_in}
                              + {2'd0, response_release}
                              - {2'd0, issue};
        end
    end

    // Stage-3 register
    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= issue;
        end
    end

    wire stage3_clk;

    sf_clock_gate u_stage3_gate (
        .clk         (clk_mesh),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        stage3_replay        <= replay_valid;
        stage3_slot          <= replay_slot;
        stage3_credit_replay <= replay_valid & replay_credit;
        stage3_lookup        <= candidate;
        stage3_pending       <= tracker_pending;
        stage3_entry         <= tracker_entry;
        stage3_freed         <= bresp_valid_in & (bresp_entry_in == tracker_entry);
        stage3_older         <= !replay_valid & retry_older;
    end

endmodule
