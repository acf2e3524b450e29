// ============================================================================
// sf_slice.v  Snoop filter slice partition
// ============================================================================

module sf_slice #(
    parameter TRACKER_ENTRIES = 24
) (
    input             clk_mesh,
    input             rst_mesh,
    input      [2:0]  cfg_slice_id,
    input      [1:0]  cfg_inject,
    input             lkp_valid,
    input      [2:0]  lkp_opcode,
    input      [1:0]  lkp_agent,
    input      [15:0] lkp_txn,
    input      [23:0] lkp_tag,
    input      [7:0]  lkp_set,
    input      [10:0] lkp_stamp,
    output reg        lkp_credit,
    output reg        rsp_valid,
    output     [31:0] rsp_data,
    input             rsp_credit,
    output reg        binv_valid,
    output reg [34:0] binv_addr,
    output reg [3:0]  binv_agents,
    output reg [4:0]  binv_entry,
    input             bresp_valid,
    input      [4:0]  bresp_entry,
    output reg        crd_req,
    output reg [10:0] crd_stamp,
    output reg        crd_return,
    input             crd_grant,
    input             crd_recall,
    output reg        evt_ready,
    output reg        evt_lookup,
    output reg        evt_binv,
    output reg        evt_retry,
    output reg        evt_error,
    output reg        evt_error_tag,
    output reg [7:0]  evt_error_set,
    output reg [1:0]  evt_error_way,
    output reg        evt_injected,
    input             scan_en,
    input             scan_in,
    output            scan_out
);

    // ========================================================================
    // Input pin registers
    // ========================================================================

    // A lookup travels as one 64-bit word, the layout of the retry store:
    // opcode [2:0], agent [4:3], transaction [20:5], tag [44:21],
    // set [52:45], stamp [63:53].
    reg        lookup_valid_in;
    reg [63:0] lookup_in;
    reg        rsp_credit_in;
    reg        bresp_valid_in;
    reg [4:0]  bresp_entry_in;
    reg        grant_in;
    reg        recall_in;
    reg [1:0]  inject_in;

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            lookup_valid_in <= 1'b0;
            rsp_credit_in   <= 1'b0;
            bresp_valid_in  <= 1'b0;
            grant_in        <= 1'b0;
            recall_in       <= 1'b0;
            inject_in       <= 2'd0;
        end else begin
            lookup_valid_in <= lkp_valid;
            rsp_credit_in   <= rsp_credit;
            bresp_valid_in  <= bresp_valid;
            grant_in        <= crd_grant;
            recall_in       <= crd_recall;
            inject_in       <= cfg_inject;
        end
    end

    always @(posedge clk_mesh) begin
        lookup_in      <= {lkp_stamp, lkp_set, lkp_tag, lkp_txn, lkp_agent, lkp_opcode};
        bresp_entry_in <= bresp_entry;
    end

    // ========================================================================
    // Units
    // ========================================================================

    wire         walk_active;
    wire [7:0]   walk_set;
    wire         walk_done;
    wire         queue_valid;
    wire [63:0]  queue_lookup;
    wire         credit_pulse;
    wire [7:0]   candidate_set;
    wire         issue;
    wire         queue_pop;
    wire         replay_issue;
    wire         new_issue;
    wire         tracker_pending;
    wire [4:0]   tracker_entry;
    wire         tracker_free;
    wire         tracker_two_free;
    wire [4:0]   tracker_free_entry;
    wire         retry_older;
    wire         retry_space;
    wire         replay_valid;
    wire [5:0]   replay_slot;
    wire         replay_credit;
    wire [63:0]  replay_lookup;
    wire         credit_ready;
    wire         ask;
    wire [10:0]  ask_stamp;
    wire         credit_return;
    wire [127:0] read_word;
    wire [2:0]   plru_bits;

    wire         stage3_valid;
    wire         stage3_replay;
    wire [5:0]   stage3_slot;
    wire         stage3_credit_replay;
    wire [63:0]  stage3_lookup;
    wire         stage3_pending;
    wire [4:0]   stage3_entry;
    wire         stage3_freed;
    wire         stage3_older;

    wire         stage4_valid;
    wire         stage4_replay;
    wire [5:0]   stage4_slot;
    wire         stage4_credit_replay;
    wire [63:0]  stage4_lookup;
    wire         stage4_pending;
    wire [4:0]   stage4_entry;
    wire         stage4_freed;
    wire         stage4_older;
    wire         stage4_write_intent;
    wire         stage4_credit;
    wire         stage4_hit;
    wire [1:0]   stage4_hit_way;
    wire         stage4_hit_change;
    wire         stage4_poisoned;
    wire         stage4_error;
    wire [1:0]   stage4_error_way;
    wire         stage4_error_tag;
    wire         stage4_allocate;
    wire [1:0]   stage4_allocate_way;
    wire         stage4_replace;
    wire [95:0]  stage4_way_tag;
    wire [7:0]   stage4_way_state;
    wire [15:0]  stage4_way_presence;

    wire [3:0]   update_way;
    wire [31:0]  update_word;
    wire         plru_touch;
    wire [1:0]   plru_way;
    wire         complete;
    wire         retry;
    wire         retry_tracker_wait;
    wire         retry_credit_wait;
    wire         binv_send;
    wire [34:0]  binv_line;
    wire [3:0]   binv_targets;
    wire [26:0]  response_word;
    wire         repair;
    wire         injected;

    sf_init_walk u_init_walk (
        .clk_mesh (clk_mesh),
        .rst_mesh (rst_mesh),
        .active   (walk_active),
        .walk_set (walk_set),
        .done     (walk_done)
    );

    sf_input_queue u_input_queue (
        .clk_mesh     (clk_mesh),
        .rst_mesh     (rst_mesh),
        .scan_en      (scan_en),
        .walk_done    (walk_done),
        .push_valid   (lookup_valid_in),
        .push_lookup  (lookup_in),
        .pop          (queue_pop),
        .head_valid   (queue_valid),
        .head_lookup  (queue_lookup),
        .credit_pulse (credit_pulse)
    );

    sf_issue u_issue (
        .clk_mesh             (clk_mesh),
        .rst_mesh             (rst_mesh),
        .scan_en              (scan_en),
        .replay_valid         (replay_valid),
        .replay_lookup        (replay_lookup),
        .replay_slot          (replay_slot),
        .replay_credit        (replay_credit),
        .queue_valid          (queue_valid),
        .queue_lookup         (queue_lookup),
        .candidate_set        (candidate_set),
        .tracker_pending      (tracker_pending),
        .tracker_entry        (tracker_entry),
        .retry_older          (retry_older),
        .retry_space          (retry_space),
        .stage4_valid         (stage4_valid),
        .stage4_set           (stage4_lookup[52:45]),
        .stage4_write_intent  (stage4_write_intent),
        .response_release     (retry),
        .rsp_credit_in        (rsp_credit_in),
        .bresp_valid_in       (bresp_valid_in),
        .bresp_entry_in       (bresp_entry_in),
        .issue                (issue),
        .queue_pop            (queue_pop),
        .replay_issue         (replay_issue),
        .new_issue            (new_issue),
        .stage3_valid         (stage3_valid),
        .stage3_replay        (stage3_replay),
        .stage3_slot          (stage3_slot),
        .stage3_credit_replay (stage3_credit_replay),
        .stage3_lookup        (stage3_lookup),
        .stage3_pending       (stage3_pending),
        .stage3_entry         (stage3_entry),
        .stage3_freed         (stage3_freed),
        .stage3_older         (stage3_older)
    );

    sf_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (rst_mesh),
        .scan_en       (scan_en),
        .match_set     (candidate_set),
        .match_pending (tracker_pending),
        .match_entry   (tracker_entry),
        .allocate      (binv_send),
        .allocate_set  (stage4_lookup[52:45]),
        .free_any      (tracker_free),
        .free_two      (tracker_two_free),
        .free_entry    (tracker_free_entry),
        .release_valid (bresp_valid_in),
        .release_entry (bresp_entry_in)
    );

    // The walk owns the tag array until it is done
    sf_tag_ram u_tag_ram (
        .clk_mesh     (clk_mesh),
        .read_enable  (issue),
        .read_set     (candidate_set),
        .write_select (walk_active | stage4_write_intent),
        .write_way    (update_way | {4{walk_active}}),
        .write_set    (walk_active ? walk_set : stage4_lookup[52:45]),
        .write_word   (update_word & {32{!walk_active}}),
        .read_word    (read_word)
    );

    sf_plru u_plru (
        .clk_mesh    (clk_mesh),
        .rst_mesh    (rst_mesh),
        .read_enable (issue),
        .read_set    (candidate_set),
        .read_bits   (plru_bits),
        .touch       (plru_touch),
        .touch_set   (stage4_lookup[52:45]),
        .touch_way   (plru_way)
    );

    sf_way_compare u_way_compare (
        .clk_mesh               (clk_mesh),
        .rst_mesh               (rst_mesh),
        .scan_en                (scan_en),
        .stage3_valid           (stage3_valid),
        .stage3_replay          (stage3_replay),
        .stage3_slot            (stage3_slot),
        .stage3_credit_replay   (stage3_credit_replay),
        .stage3_lookup          (stage3_lookup),
        .stage3_pending         (stage3_pending),
        .stage3_entry           (stage3_entry),
        .stage3_freed           (stage3_freed),
        .stage3_older           (stage3_older),
        .read_word              (read_word),
        .plru_bits              (plru_bits),
        .credit_ready           (credit_ready),
        .bresp_valid_in         (bresp_valid_in),
        .bresp_entry_in         (bresp_entry_in),
        .stage4_valid           (stage4_valid),
        .stage4_replay          (stage4_replay),
        .stage4_slot            (stage4_slot),
        .stage4_credit_replay   (stage4_credit_replay),
        .stage4_lookup          (stage4_lookup),
        .stage4_pending         (stage4_pending),
        .stage4_entry           (stage4_entry),
        .stage4_freed           (stage4_freed),
        .stage4_older           (stage4_older),
        .stage4_write_intent    (stage4_write_intent),
        .stage4_credit          (stage4_credit),
        .stage4_hit             (stage4_hit),
        .stage4_hit_way         (stage4_hit_way),
        .stage4_hit_change      (stage4_hit_change),
        .stage4_poisoned        (stage4_poisoned),
        .stage4_error           (stage4_error),
        .stage4_error_way       (stage4_error_way),
        .stage4_error_tag       (stage4_error_tag),
        .stage4_allocate        (stage4_allocate),
        .stage4_allocate_way    (stage4_allocate_way),
        .stage4_replace         (stage4_replace),
        .stage4_way_tag         (stage4_way_tag),
        .stage4_way_state       (stage4_way_state),
        .stage4_way_presence    (stage4_way_presence)
    );

    sf_update u_update (
        .clk_mesh               (clk_mesh),
        .rst_mesh               (rst_mesh),
        .cfg_slice_id           (cfg_slice_id),
        .inject_in              (inject_in),
        .stage4_valid           (stage4_valid),
        .stage4_lookup          (stage4_lookup[52:0]),
        .stage4_pending         (stage4_pending),
        .stage4_entry           (stage4_entry),
        .stage4_freed           (stage4_freed),
        .stage4_older           (stage4_older),
        .stage4_hit             (stage4_hit),
        .stage4_hit_way         (stage4_hit_way),
        .stage4_hit_change      (stage4_hit_change),
        .stage4_poisoned        (stage4_poisoned),
        .stage4_error           (stage4_error),
        .stage4_error_way       (stage4_error_way),
        .stage4_error_tag       (stage4_error_tag),
        .stage4_allocate        (stage4_allocate),
        .stage4_allocate_way    (stage4_allocate_way),
        .stage4_replace         (stage4_replace),
        .stage4_way_tag         (stage4_way_tag),
        .stage4_way_state       (stage4_way_state),
        .stage4_way_presence    (stage4_way_presence),
        .credit_ok              (stage4_credit),
        .bresp_valid_in         (bresp_valid_in),
        .bresp_entry_in         (bresp_entry_in),
        .tag_write_way          (update_way),
        .tag_write_word         (update_word),
        .plru_touch             (plru_touch),
        .plru_way               (plru_way),
        .complete               (complete),
        .retry                  (retry),
        .retry_tracker_wait     (retry_tracker_wait),
        .retry_credit_wait      (retry_credit_wait),
        .binv_send              (binv_send),
        .binv_addr              (binv_line),
        .binv_agents            (binv_targets),
        .response_word          (response_word),
        .repair                 (repair),
        .injected               (injected)
    );

    sf_retry_queue u_retry_queue (
        .clk_mesh             (clk_mesh),
        .rst_mesh             (rst_mesh),
        .scan_en              (scan_en),
        .candidate_set        (candidate_set),
        .older_match          (retry_older),
        .space_available      (retry_space),
        .reserve              (new_issue),
        .replay_valid         (replay_valid),
        .replay_slot          (replay_slot),
        .replay_credit        (replay_credit),
        .replay_lookup        (replay_lookup),
        .replay_issue         (replay_issue),
        .stage3_valid         (stage3_valid),
        .stage3_set           (stage3_lookup[52:45]),
        .stage3_credit_replay (stage3_credit_replay),
        .credit_ready         (credit_ready),
        .update_valid         (stage4_valid),
        .update_replay        (stage4_replay),
        .update_slot          (stage4_slot),
        .update_credit_replay (stage4_credit_replay),
        .update_credit        (stage4_credit),
        .update_lookup        (stage4_lookup),
        .update_older         (stage4_older),
        .retry                (retry),
        .retry_tracker_wait   (retry_tracker_wait),
        .retry_entry          (stage4_entry),
        .retry_credit_wait    (retry_credit_wait),
        .complete             (complete),
        .credit_use           (binv_send),
        .tracker_free         (tracker_free),
        .tracker_two_free     (tracker_two_free),
        .bresp_valid_in       (bresp_valid_in),
        .bresp_entry_in       (bresp_entry_in),
        .grant_in             (grant_in),
        .recall_in            (recall_in),
        .ask                  (ask),
        .ask_stamp            (ask_stamp),
        .credit_return        (credit_return)
    );

    // ========================================================================
    // Output pin registers
    // ========================================================================

    reg [26:0] response_out;

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            lkp_credit    <= 1'b0;
            rsp_valid     <= 1'b0;
            binv_valid    <= 1'b0;
            crd_req       <= 1'b0;
            crd_return    <= 1'b0;
            evt_ready     <= 1'b0;
            evt_lookup    <= 1'b0;
            evt_binv      <= 1'b0;
            evt_retry     <= 1'b0;
            evt_error     <= 1'b0;
            evt_error_tag <= 1'b0;
            evt_injected  <= 1'b0;
        end else begin
            lkp_credit    <= credit_pulse;
            rsp_valid     <= complete;
            binv_valid    <= binv_send;
            crd_req       <= ask;
            crd_return    <= credit_return;
            evt_ready     <= walk_done;
            evt_lookup    <= complete;
            evt_binv      <= binv_send;
            evt_retry     <= retry;
            evt_error     <= repair;
            evt_injected  <= injected;
            if (repair) begin
                evt_error_tag <= stage4_error_tag;
            end
        end
    end

    always @(posedge clk_mesh) begin
        crd_stamp <= ask_stamp;
    end

    // Word registers, each loaded through a clock gate
    wire response_clk;
    wire binv_clk;
    wire error_clk;

    sf_clock_gate u_response_gate (
        .clk         (clk_mesh),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    sf_clock_gate u_binv_gate (
        .clk         (clk_mesh),
        .enable      (binv_send),
        .test_enable (scan_en),
        .gated_clk   (binv_clk)
    );

    sf_clock_gate u_error_gate (
        .clk         (clk_mesh),
        .enable      (repair),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge response_clk) begin
        response_out <= response_word;
    end

    always @(posedge binv_clk) begin
        binv_addr   <= binv_line;
        binv_agents <= binv_targets;
        binv_entry  <= tracker_free_entry;
    end

    always @(posedge error_clk) begin
        evt_error_set <= stage4_lookup[52:45];
        evt_error_way <= stage4_error_way;
    end

    assign rsp_data = {5'd0, response_out};

    // Scan chains are stitched in the layout
    assign scan_out = 1'b0;

endmodule
