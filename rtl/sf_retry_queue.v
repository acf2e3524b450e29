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
    input             update_credit,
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
    reg  [5:0]  credit_replay_slot;
    reg         older_waiter_seen;
    reg         credit_written;
    reg         replay_ended;
    reg  [63:0] oldest_waiter;
    reg  [63:0] second_waiter;
    reg         waiter_found;
    reg         second_found;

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
    wire        two_waiters;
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

    // The two oldest slots that wait for a credit, registered. A replay that
    // comes back to a credit wait is not seen for one cycle and may be older
    // than every waiter, so a credit replay is held off for that cycle. A
    // new lookup is written at the tail, younger than every waiter, and
    // holds nothing off, or a stream of them would keep the oldest waiter's
    // credit unused. The slots at and after the head come first. The scan
    // runs in groups of four: each group counts its waiters up to two, a
    // prefix in log depth over the 32 groups counts those before each group,
    // and the two counts together mark the first and the second waiter.
    wire [127:0] waiter_order = {slot_valid & slot_credit & ~at_head, slot_valid & slot_credit & at_head};

    // Inside each group
    wire [31:0]  group_one;
    wire [31:0]  group_two;
    wire [127:0] one_in_group;
    wire [127:0] two_in_group;
    genvar       group;

    generate
        for (group = 0; group < 32; group = group + 1) begin : waiter_quad
            wire [3:0] bits      = waiter_order[4 * group +: 4];
            wire       lower_two = (bits[2] & bits[1]) | (bits[2] & bits[0]) | (bits[1] & bits[0]);

            assign group_one[group]             = |bits;
            assign group_two[group]             = lower_two | (bits[3] & |bits[2:0]);
            assign one_in_group[4 * group +: 4] = {|bits[2:0], |bits[1:0], bits[0], 1'b0};
            assign two_in_group[4 * group +: 4] = {lower_two, bits[1] & bits[0], 2'b00};
        end
    endgenerate

    // Across the groups, in log depth
    reg  [31:0] waiter_one;
    reg  [31:0] waiter_two;
    integer     step;

    always @(*) begin
        waiter_one = group_one;
        waiter_two = group_two;
        for (step = 1; step < 32; step = step * 2) begin
            waiter_two = waiter_two | (waiter_two << step) | (waiter_one & (waiter_one << step));
            waiter_one = waiter_one | (waiter_one << step);
        end
    end

    wire [31:0]  one_before = waiter_one << 1;
    wire [31:0]  two_before = waiter_two << 1;
    wire [127:0] waiter_first;
    wire [127:0] waiter_next;

    generate
        for (group = 0; group < 32; group = group + 1) begin : waiter_mark
            wire [3:0] one_seen = one_in_group[4 * group +: 4] | {4{one_before[group]}};
            wire [3:0] two_seen = two_in_group[4 * group +: 4] | {4{two_before[group]}}
                                | (one_in_group[4 * group +: 4] & {4{one_before[group]}});

            assign waiter_first[4 * group +: 4] = waiter_order[4 * group +: 4] & ~one_seen;
            assign waiter_next[4 * group +: 4]  = waiter_order[4 * group +: 4] & one_seen & ~two_seen;
        end
    endgenerate

    assign waiter_grant = waiter_first[63:0] | waiter_first[127:64];
    assign second_grant = waiter_next[63:0] | waiter_next[127:64];
    assign two_waiters  = waiter_two[31];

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
            wire       wait_clk;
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

            sf_clock_gate u_wait_gate (
                .clk         (clk_mesh),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (wait_clk)
            );

            always @(posedge wait_clk) begin
                wait_entry <= retry_entry;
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

    wire replay_clk;

    sf_clock_gate u_replay_gate (
        .clk         (clk_mesh),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    always @(posedge replay_clk) begin
        replay_slot   <= read_slot_held;
        replay_credit <= read_credit_held;
        replay_lookup <= ram_lookup;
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

    // Link credits. Up to two are held, set aside for the waiting slots in
    // age order as far as free tracker entries reach. The waiter registers
    // show the slots as they stood at the last edge.
    wire spend_one = waiter_found & tracker_free;
    wire spend_two = second_found & tracker_two_free;

    // Returns, at most one a cycle, counted after the stage-4 spend. A
    // credit replay that found a credit and did not spend it returns that
    // credit at once. Any other credit that no waiter can spend goes back on
    // a recall, and without one while two are held.
    wire [1:0] held_kept      = held - {1'b0, credit_use};
    wire       replay_unspent = update_valid & update_credit_replay & update_credit & !credit_use;
    wire       spare          = ((held_kept == 2'd1) & !spend_one) | ((held_kept == 2'd2) & !spend_two);

    assign credit_return = replay_unspent | (spare & (recall_in | (held_kept == 2'd2)));

    wire [1:0] held_left = held_kept - {1'b0, credit_return};

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            held                 <= 2'd0;
            credit_replay_active <= 1'b0;
            credit_written       <= 1'b0;
            replay_ended         <= 1'b0;
            waiter_found         <= 1'b0;
            second_found         <= 1'b0;
        end else begin
            held           <= held_left + {1'b0, grant_in};
            credit_written <= slot_back & retry_credit_wait;
            replay_ended   <= update_valid & update_credit_replay;
            waiter_found   <= waiter_any;
            second_found   <= two_waiters;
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

    // A slot older than the active credit replay can start to wait for a
    // credit after that replay was selected (its tracker wait ended and it
    // missed). The held credit is then that slot's, so the replay finds
    // none and waits again behind it. Age is the slot's distance from the
    // head.
    wire [5:0] back_distance    = update_slot - head[5:0];
    wire       waiter_back      = slot_back & retry_credit_wait;
    wire       select_credit    = select & |(ready_grant & slot_credit);
    wire [5:0] replay_distance  = (select_credit ? select_slot : credit_replay_slot) - head[5:0];
    wire       older_waiter_now = waiter_back & (back_distance < replay_distance);

    always @(posedge clk_mesh) begin
        if (select_credit) begin
            credit_replay_slot <= select_slot;
        end
    end

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            older_waiter_seen <= 1'b0;
        end else if (select_credit) begin
            older_waiter_seen <= older_waiter_now;
        end else if (credit_replay_active & older_waiter_now) begin
            older_waiter_seen <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // Held count out of range
    // Checked from the first reset on, because gate-level runs start
    // from random register contents
    initial begin
        wait (rst_mesh);
        forever begin
            @(posedge clk_mesh);
            if (!rst_mesh && ({1'b0, held} + {2'd0, grant_in} < {2'd0, credit_use} + {2'd0, credit_return})) begin
                $error("sf_retry_queue: held link credits go below 0");
            end
            if (!rst_mesh && (held_left == 2'd2) && grant_in) begin
                $error("sf_retry_queue: held link credits go above 2");
            end
        end
    end
`endif

    // Credit check for the lookup that enters stage 4 at the next edge,
    // registered with its write intent so that a replacement miss without a
    // credit does not hold the issue. It counts the slice after this edge's
    // spend, allocation and return. A credit granted at this edge is left
    // for a later lookup, and while any slot waits, including the stage-4
    // lookup, only a credit replay may use one.
    wire entry_left   = tracker_two_free | (tracker_free & !credit_use);
    wire waiters_next = waiter_any | (retry & retry_credit_wait);

    wire replay_passed = older_waiter_seen | (credit_replay_active & older_waiter_now);

    assign credit_ready = stage3_valid & (held_left != 2'd0) & entry_left
                        & ((stage3_credit_replay & !replay_passed) | (!stage3_credit_replay & !waiters_next));

    // Ask while fewer credits are held than the waiters can spend. A credit
    // replay that ended at the last edge still shows in the waiter registers,
    // so its credit counts as held for this cycle.
    wire [1:0] held_seen = (replay_ended & (held != 2'd2)) ? (held + 2'd1) : held;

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

    assign ask       = ((held_seen == 2'd0) & spend_one) | ((held_seen == 2'd1) & spend_two);
    assign ask_stamp = waiter_stamp;

endmodule
