// ============================================================================
// sf_retry_queue.v  Retry slots, replay select and link credit
// ============================================================================

module sf_retry_queue (
    input             clk_mesh,
    input             rst_mesh,
    input             scan_en,

    // Candidate at issue
    input      [7:0]  candidate_set,
    output            older_match,
    output            space_available,
    input             reserve,

    // Replay register
    output reg        replay_valid,
    output reg [5:0]  replay_slot,
    output reg        replay_credit,
    output reg [63:0] replay_lookup,
    input             replay_issue,

    // Stage-3 lookup
    input             stage3_valid,
    input      [7:0]  stage3_set,
    input             stage3_credit_replay,
    output            credit_ready,

    // Outcome of the stage-4 lookup
    input             update_valid,
    input             update_replay,
    input      [5:0]  update_slot,
    input             update_credit_replay,
    input      [63:0] update_lookup,
    input             update_older,
    input             retry,
    input             retry_tracker_wait,
    input      [4:0]  retry_entry,
    input             retry_credit_wait,
    input             complete,
    input             credit_use,

    // Tracker
    input             tracker_free,
    input             tracker_two_free,
    input             bresp_valid_in,
    input      [4:0]  bresp_entry_in,

    // Link credit
    input             grant_in,
    input             recall_in,
    output            ask,
    output     [10:0] ask_stamp,
    output            credit_return
);

    reg  [6:0]  head;
    reg  [63:0] at_head;
    reg  [6:0]  tail;
    reg  [1:0]  reserved;
    reg         read_pending;
    reg  [5:0]  read_slot_held;
    reg         read_credit_held;
    reg  [1:0]  held;
    reg         credit_replay_active;
    reg         credit_written;
    reg         credit_spent;
    reg  [63:0] oldest_waiter;
    reg  [63:0] second_waiter;
    reg         waiter_found;

    wire [63:0] slot_valid;
    wire [63:0] slot_in_flight;
    wire [63:0] slot_tracker_wait;
    wire [63:0] slot_older;
    wire [63:0] slot_credit;
    wire [63:0] slot_set_match;
    wire [63:0] slot_stage3_match;
    wire [63:0] slot_taken;
    reg  [63:0] slot_update_match;
    wire [63:0] ready;
    wire [63:0] ready_grant;
    wire        ready_found = |ready;
    wire [63:0] waiter_grant;
    wire [63:0] second_grant;
    wire        waiter_any  = |(slot_valid & slot_credit);
    wire        credit_held = (held != 2'd0);
    wire [63:0] successor_grant;
    wire [63:0] ram_lookup;
    wire [703:0] slot_stamps;

    // Outcome events
    wire new_slot    = retry & !update_replay;
    wire slot_back   = retry & update_replay;
    wire slot_done   = complete & update_replay;

    // Replay select
    wire credit_select = credit_held & tracker_free & !credit_replay_active & !credit_written;
    wire select        = ready_found & !read_pending & (!replay_valid | replay_issue);

    assign ready = slot_valid & ~slot_in_flight & ~slot_tracker_wait & ~slot_older
                 & (~slot_credit | (oldest_waiter & {64{credit_select}}));

    sf_oldest_pick u_ready_pick (
        .request (ready),
        .at_head (at_head),
        .grant   (ready_grant)
    );

    // The oldest slot that waits for a credit, registered. A slot that
    // takes a credit wait is not seen for one cycle, so a replay of a
    // younger waiter is held off for that cycle.
    sf_oldest_pick u_waiter_pick (
        .request (slot_valid & slot_credit),
        .at_head (at_head),
        .grant   (waiter_grant)
    );

    // The next-oldest waiter, found without the registered oldest one. When
    // the oldest changes, this pick gives the new oldest for one cycle, which
    // is seen as both registers naming one slot.
    sf_oldest_pick u_second_pick (
        .request (slot_valid & slot_credit & ~oldest_waiter),
        .at_head (at_head),
        .grant   (second_grant)
    );

    // The slot that takes over as oldest of its set when a replay completes.
    // Its set is compared one stage early. That is exact because no other
    // lookup to the set is in flight, except for a slot taken at this edge,
    // which still shows the set of its last lookup and is cleared.
    always @(posedge clk_mesh) begin
        slot_update_match <= slot_stage3_match & ~slot_taken;
    end

    sf_oldest_pick u_successor_pick (
        .request (slot_valid & slot_older & slot_update_match),
        .at_head (at_head),
        .grant   (successor_grant)
    );

    reg [5:0] select_slot;
    integer   bit_index;

    always @(*) begin
        select_slot = 6'd0;
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            if (ready_grant[bit_index]) begin
                select_slot = select_slot | bit_index[5:0];
            end
        end
    end

    // Slots
    genvar slot;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : entry
            wire       entry_clk;
            reg        valid;
            reg        in_flight;
            reg        tracker_wait;
            reg [4:0]  wait_entry;
            reg        older;
            reg        credit;
            reg [7:0]  set;
            reg [10:0] stamp;

            wire taken    = new_slot & (tail[5:0] == slot);
            wire written  = taken | (slot_back & (update_slot == slot));
            wire finished = slot_done & (update_slot == slot);

            sf_clock_gate u_gate (
                .clk         (clk_mesh),
                .enable      (taken),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                set   <= update_lookup[52:45];
                stamp <= update_lookup[63:53];
            end

            always @(posedge clk_mesh) begin
                if (rst_mesh) begin
                    valid <= 1'b0;
                end else if (taken) begin
                    valid <= 1'b1;
                end else if (finished) begin
                    valid <= 1'b0;
                end
            end

            always @(posedge clk_mesh) begin
                if (written | finished) begin
                    in_flight <= 1'b0;
                end else if (select & ready_grant[slot]) begin
                    in_flight <= 1'b1;
                end
            end

            always @(posedge clk_mesh) begin
                if (written) begin
                    tracker_wait <= retry_tracker_wait;
                    wait_entry   <= retry_entry;
                    older        <= update_older;
                    credit       <= retry_credit_wait;
                end else begin
                    if (bresp_valid_in & (wait_entry == bresp_entry_in)) begin
                        tracker_wait <= 1'b0;
                    end
                    if (slot_done & successor_grant[slot]) begin
                        older <= 1'b0;
                    end
                end
            end

            assign slot_taken[slot]        = taken;
            assign slot_valid[slot]        = valid;
            assign slot_in_flight[slot]    = in_flight;
            assign slot_tracker_wait[slot] = tracker_wait;
            assign slot_older[slot]        = older;
            assign slot_credit[slot]       = credit;
            assign slot_set_match[slot]    = valid & (set == candidate_set);
            assign slot_stage3_match[slot] = (set == stage3_set);
            assign slot_stamps[11 * slot +: 11] = stamp;
        end
    endgenerate

    // Lookup store
    sf_retry_ram u_store (
        .clk_mesh     (clk_mesh),
        .read_enable  (select),
        .read_slot    (select_slot),
        .read_lookup  (ram_lookup),
        .write_enable (new_slot),
        .write_slot   (tail[5:0]),
        .write_lookup (update_lookup)
    );

    // Read, then replay register
    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            read_pending <= 1'b0;
            replay_valid <= 1'b0;
        end else begin
            read_pending <= select;
            if (read_pending) begin
                replay_valid <= 1'b1;
            end else if (replay_issue) begin
                replay_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk_mesh) begin
        if (select) begin
            read_slot_held   <= select_slot;
            read_credit_held <= |(ready_grant & slot_credit);
        end
    end

    always @(posedge clk_mesh) begin
        if (read_pending) begin
            replay_slot   <= read_slot_held;
            replay_credit <= read_credit_held;
            replay_lookup <= ram_lookup;
        end
    end

    // Pointers. The head moves past slots that are done, one per cycle. The
    // slots at or after the head are kept as a mask beside it, so the age
    // picks start from a register and not from a decode of the head.
    wire [6:0] used       = tail - head;
    wire       head_moves = (head != tail) & !slot_valid[head[5:0]];

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            head     <= 7'd0;
            at_head  <= {64{1'b1}};
            tail     <= 7'd0;
            reserved <= 2'd0;
        end else begin
            if (head_moves) begin
                head    <= head + 7'd1;
                at_head <= (head[5:0] == 6'd63) ? {64{1'b1}} : (at_head << 1);
            end
            if (new_slot) begin
                tail <= tail + 7'd1;
            end
            reserved <= reserved + {1'b0, reserve} - {1'b0, update_valid & !update_replay};
        end
    end

    assign space_available = ({1'b0, used} + {6'd0, reserved}) < 8'd64;
    assign older_match     = |slot_set_match;

    // Link credits. Up to two are held, each set aside for one of the oldest
    // waiters in age order, and only the replay of the oldest waiter may use
    // one. The waiter registers lag the slot flags by a cycle, so a waiter
    // written or a credit spent at the last edge holds the ask back for that
    // cycle, and a return waits while the two registers name one slot.
    wire second_found  = |(second_waiter & ~oldest_waiter);
    wire waiter_unsure = |(second_waiter & oldest_waiter);
    wire first_needs   = waiter_found & tracker_free;
    wire second_needs  = second_found & tracker_two_free;

    wire [1:0] held_seen  = held + {1'b0, grant_in};
    wire [1:0] held_after = held_seen - {1'b0, credit_use};

    // Credit for the lookup that enters stage 4 at the next edge. It is
    // decided a cycle early and registered with the write intent, so a
    // replacement miss without a credit does not hold the issue. A tracker
    // entry freed at this edge is not counted.
    wire entry_next   = tracker_two_free | (tracker_free & !credit_use);
    wire waiters_next = waiter_any | (retry & retry_credit_wait);
    wire replay_next  = credit_replay_active & !(update_valid & update_credit_replay);
    wire credit_claim = stage3_valid & entry_next
                      & (stage3_credit_replay | (!waiters_next & !replay_next));

    assign credit_ready = (held_after != 2'd0) & credit_claim;

    // A return never takes the last credit from a stage-3 lookup that may
    // use it, which keeps the return off the write intent's path.
    wire spare = ((held == 2'd1) & !first_needs) | ((held == 2'd2) & !second_needs);

    assign credit_return = recall_in & spare & !credit_use & !credit_written & !waiter_unsure
                         & !((held_after == 2'd1) & credit_claim);

    wire [1:0] held_next = held_after - {1'b0, credit_return};

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            held                 <= 2'd0;
            credit_replay_active <= 1'b0;
            credit_written       <= 1'b0;
            credit_spent         <= 1'b0;
            waiter_found         <= 1'b0;
        end else begin
            held           <= held_next;
            credit_written <= retry & retry_credit_wait;
            credit_spent   <= credit_use;
            waiter_found   <= waiter_any;
            if (select & |(ready_grant & slot_credit)) begin
                credit_replay_active <= 1'b1;
            end else if (update_valid & update_credit_replay) begin
                credit_replay_active <= 1'b0;
            end
        end
    end

    always @(posedge clk_mesh) begin
        oldest_waiter <= waiter_grant;
        second_waiter <= second_grant;
    end

    // Ask with the stamp of the oldest waiter that no credit is set aside for
    wire [63:0] ask_waiter = (held_seen == 2'd0) ? oldest_waiter : second_waiter;
    reg  [10:0] waiter_stamp;

    always @(*) begin
        waiter_stamp = 11'd0;
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            if (ask_waiter[bit_index]) begin
                waiter_stamp = waiter_stamp | slot_stamps[11 * bit_index +: 11];
            end
        end
    end

    wire ask_first  = (held_seen == 2'd0) & first_needs;
    wire ask_second = (held_seen == 2'd1) & second_needs;

    assign ask       = (ask_first | ask_second) & !credit_written & !credit_spent;
    assign ask_stamp = waiter_stamp;

endmodule
