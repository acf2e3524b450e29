// ============================================================================
// sf_slice_peak_probe.sv  Tracker, retry and credit samples of one slice
// ============================================================================

`timescale 1ns/1ps

module sf_slice_peak_probe #(
    parameter ENTRIES = 24
) (
    input       clk_mesh,
    input       rst_mesh,
    input [2:0] cfg_slice_id,
    input       stage4_valid,
    input       stage4_replay,
    input       stage4_hit,
    input       stage4_error,
    input       stage4_allocate,
    input       stage4_replace,
    input       binv_send,
    input       grant_in,
    input       credit_return
);

  import sf_peak_probe_pkg::*;

  // The bench opens its window on a mesh edge, so the window is taken at
  // the falling edge to give every probe the same first cycle.
  bit measuring = 1'b0;

  always @(negedge clk_mesh) measuring <= $root.snoop_filter_tb.binv_window;

  // Issue stage
  wire candidate_valid = u_issue.replay_valid | u_issue.queue_valid;
  wire no_retry_slot   = !u_issue.replay_valid & !u_issue.retry_space;
  wire no_response     = (u_issue.response_credits == 3'd0);

  // Retry slots
  wire [63:0] valid        = u_retry_queue.slot_valid;
  wire [63:0] in_flight    = valid & u_retry_queue.slot_in_flight;
  wire [63:0] waiting      = valid & ~u_retry_queue.slot_in_flight;
  wire [63:0] set_wait     = waiting & u_retry_queue.slot_tracker_wait;
  wire [63:0] older_wait   = waiting & ~u_retry_queue.slot_tracker_wait & u_retry_queue.slot_older;
  wire [63:0] credit_wait  = waiting & ~u_retry_queue.slot_tracker_wait & ~u_retry_queue.slot_older & u_retry_queue.slot_credit;
  wire [63:0] ready        = waiting & ~u_retry_queue.slot_tracker_wait & ~u_retry_queue.slot_older & ~u_retry_queue.slot_credit;

  wire [ENTRIES-1:0] busy = u_tracker.busy;

  // The ring's head only passes slots that are done, so its span from head
  // to tail, and not the valid count, decides whether a new lookup has room.
  wire [5:0] head_slot = u_retry_queue.head[5:0];

  longint now = 0;
  longint first = 0;
  bit     measured = 1'b0;

  // Per entry, the last allocation and free, and the open credit ask
  longint allocated_at [ENTRIES];
  longint freed_at [ENTRIES];
  reg [ENTRIES-1:0] busy_before;
  longint ask_since = -1;
  longint grants [$];

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocated_at[e] = -1;
      freed_at[e]     = -1;
    end
    busy_before = '0;
  end

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  always @(posedge clk_mesh) begin
    int      slice;
    int      waiters;
    int      free;
    sample_t sample;
    slice = int'(cfg_slice_id);
    now++;
    entries = ENTRIES;

    // New window
    if (measuring && !measured) begin
      samples[slice].delete();
      entry_held[slice].delete();
      entry_idle[slice].delete();
      ask_wait[slice].delete();
      grant_wait[slice].delete();
      asks_dropped[slice]     = 0;
      grants_unasked[slice]   = 0;
      credits_returned[slice] = 0;
      first = now;
    end
    measured = measuring;

    if (rst_mesh) begin
      for (int e = 0; e < ENTRIES; e++) begin
        allocated_at[e] = -1;
        freed_at[e]     = -1;
      end
      busy_before = '0;
      ask_since   = -1;
      grants.delete();
    end else begin

      // Tracker entries
      for (int e = 0; e < ENTRIES; e++) begin
        if (busy[e] && !busy_before[e]) begin
          if (measuring && freed_at[e] >= 0) entry_idle[slice].push_back('{freed_at[e] - first, now - first});
          allocated_at[e] = now;
        end
        if (!busy[e] && busy_before[e]) begin
          if (measuring && allocated_at[e] >= 0) entry_held[slice].push_back('{allocated_at[e] - first, now - first});
          freed_at[e] = now;
        end
      end
      busy_before = busy;

      // Credit loop. A spend or a return takes the oldest grant.
      if (binv_send && grants.size() > 0) begin
        longint granted;
        granted = grants.pop_front();
        if (measuring) grant_wait[slice].push_back('{granted - first, now - first});
      end
      if (credit_return && grants.size() > 0) begin
        void'(grants.pop_front());
        if (measuring) credits_returned[slice]++;
      end
      if (grant_in) begin
        grants.push_back(now);
        if (ask_since >= 0) begin
          if (measuring) ask_wait[slice].push_back('{ask_since - first, now - first});
        end else if (measuring) begin
          grants_unasked[slice]++;
        end
        ask_since = -1;
      end else if (u_retry_queue.ask) begin
        if (ask_since < 0) ask_since = now;
      end else if (ask_since >= 0) begin
        if (measuring) asks_dropped[slice]++;
        ask_since = -1;
      end
    end

    if (measuring) begin
      waiters = $countones(credit_wait);
      free    = ENTRIES - $countones(busy);

      sample.busy       = $countones(busy);
      sample.held       = int'(u_retry_queue.held);
      sample.asking     = int'(u_retry_queue.ask);
      sample.queued     = int'(u_input_queue.count);
      sample.demand     = int'(stage4_valid & !stage4_replay & !stage4_hit & !stage4_error & stage4_allocate & stage4_replace);
      sample.sent       = int'(binv_send);
      sample.slots      = $countones(valid);
      sample.span       = int'(u_retry_queue.used);
      sample.set_aside  = min2(min2(waiters, free), sample.held);
      sample.no_entry   = waiters > free ? waiters - free : 0;
      sample.no_credit  = min2(waiters, free) - sample.set_aside;
      sample.set_wait   = $countones(set_wait);
      sample.older_wait = $countones(older_wait);
      sample.ready      = $countones(ready);
      sample.in_flight  = $countones(in_flight);

      if (u_retry_queue.head == u_retry_queue.tail) sample.head_wait = WAIT_EMPTY;
      else if (!valid[head_slot]) sample.head_wait = WAIT_DONE;
      else if (in_flight[head_slot]) sample.head_wait = WAIT_FLIGHT;
      else if (set_wait[head_slot]) sample.head_wait = WAIT_SET;
      else if (older_wait[head_slot]) sample.head_wait = WAIT_OLDER;
      else if (credit_wait[head_slot]) sample.head_wait = WAIT_CREDIT;
      else sample.head_wait = WAIT_READY;

      if (!candidate_valid) sample.hold = HOLD_NONE;
      else if (u_issue.issue) sample.hold = HOLD_ISSUED;
      else if (no_retry_slot) sample.hold = HOLD_RETRY;
      else if (no_response) sample.hold = HOLD_RESPONSE;
      else if (u_issue.set_conflict) sample.hold = HOLD_CONFLICT;
      else sample.hold = HOLD_WRITE;

      samples[slice].push_back(sample);
    end
  end

endmodule

bind sf_slice sf_slice_peak_probe #(
    .ENTRIES (TRACKER_ENTRIES)
) u_peak_probe (
    .clk_mesh        (clk_mesh),
    .rst_mesh        (rst_mesh),
    .cfg_slice_id    (cfg_slice_id),
    .stage4_valid    (stage4_valid),
    .stage4_replay   (stage4_replay),
    .stage4_hit      (stage4_hit),
    .stage4_error    (stage4_error),
    .stage4_allocate (stage4_allocate),
    .stage4_replace  (stage4_replace),
    .binv_send       (binv_send),
    .grant_in        (grant_in),
    .credit_return   (credit_return)
);
