// ============================================================================
// sf_slice_probe.sv  Wait counts inside one slice
// ============================================================================

`timescale 1ns/1ps

module sf_slice_probe (
    input       clk_mesh,
    input [2:0] cfg_slice_id,
    input       crd_req
);

  import sf_probe_pkg::*;

  // Counted only inside the testbench's measuring window
  wire measuring = $root.snoop_filter_tb.binv_window;

  // The request buffer's head is for this slice, which has no lookup credit
  wire       head_valid   = $root.snoop_filter_tb.dut.u_steering.head_valid;
  wire [2:0] head_slice   = $root.snoop_filter_tb.dut.u_steering.head_slice;
  wire [7:0] has_credit   = $root.snoop_filter_tb.dut.u_steering.slice_has_credit;
  wire       port_stalled = head_valid & (head_slice == cfg_slice_id) & !has_credit[cfg_slice_id];

  // Issue stage
  wire        candidate_valid = u_issue.replay_valid | u_issue.queue_valid;
  wire        issue           = u_issue.issue;
  wire        write_stall     = u_issue.stage4_write_intent;
  wire        set_conflict    = u_issue.set_conflict;
  wire        no_response     = (u_issue.response_credits == 3'd0);
  wire        no_space        = !u_issue.replay_valid & !u_issue.retry_space;
  wire [3:0]  queued          = u_input_queue.count;

  // Retry slots
  wire [63:0] valid        = u_retry_queue.slot_valid;
  wire [63:0] in_flight    = u_retry_queue.slot_in_flight;
  wire [63:0] tracker_wait = u_retry_queue.slot_tracker_wait;
  wire [63:0] older        = u_retry_queue.slot_older;
  wire [63:0] credit       = u_retry_queue.slot_credit;
  wire        entry_free   = u_retry_queue.tracker_free;
  wire        credit_held  = u_retry_queue.credit_held;
  wire        waiters      = |(valid & credit);

  wire [63:0] set_tracker  = valid & ~in_flight & tracker_wait;
  wire [63:0] set_older    = valid & ~in_flight & ~tracker_wait & older;
  wire [63:0] credit_wait  = valid & ~in_flight & ~tracker_wait & ~older & credit;
  wire [63:0] ready_wait   = valid & ~in_flight & ~tracker_wait & ~older & ~credit;

  // Stage-5 outcome
  wire        stage4_valid  = u_update.stage4_valid;
  wire        retry         = u_update.retry;
  wire        binv_send     = u_update.binv_send;
  wire        replayed      = u_retry_queue.update_replay;

  // Open intervals of the credit loop: ask to grant, grant to use, and use
  // to the next grant while the slice still has credit waiters
  longint ask_since;
  longint grant_since;
  longint use_since;
  longint now;

  initial begin
    ask_since   = -1;
    grant_since = -1;
    use_since   = -1;
    now         = 0;
  end

  always @(posedge clk_mesh) begin
    int slice;
    slice = int'(cfg_slice_id);
    now++;

    if (crd_req && ask_since < 0 && grant_since < 0 && !credit_held) ask_since = now;
    if (u_retry_queue.grant_in) begin
      if (measuring && ask_since >= 0) begin
        slice_counts[slice][ASK_TO_GRANT] += now - ask_since;
        slice_counts[slice][ASK_GRANTED]++;
      end
      if (measuring && use_since >= 0) begin
        slice_counts[slice][USE_TO_GRANT] += now - use_since;
        slice_counts[slice][USE_REGRANTED]++;
      end
      ask_since   = -1;
      use_since   = -1;
      grant_since = now;
    end
    if (u_retry_queue.credit_use && grant_since >= 0) begin
      if (measuring) begin
        slice_counts[slice][GRANT_TO_USE] += now - grant_since;
        slice_counts[slice][GRANT_USED]++;
      end
      grant_since = -1;
      use_since   = ($countones(valid & credit) > 1) ? now : -1;
    end
    if (u_retry_queue.credit_return) grant_since = -1;

    if (measuring) begin
      slice_counts[slice][CYCLES]++;
      slice_counts[slice][WAIT_INPUT_QUEUE] += queued;
      if (candidate_valid && !issue) begin
        slice_counts[slice][HOLD_ANY]++;
        if (write_stall) slice_counts[slice][HOLD_WRITE_PORT]++;
        if (set_conflict) slice_counts[slice][HOLD_SET_CONFLICT]++;
        if (no_response) slice_counts[slice][HOLD_RESPONSE_CREDIT]++;
        if (no_space) slice_counts[slice][HOLD_RETRY_SPACE]++;
      end
      if (port_stalled) begin
        slice_counts[slice][PORT_STALL_FULL]++;
        slice_counts[slice][PORT_STALL_QUEUED] += queued;
        if (issue && u_issue.replay_valid) slice_counts[slice][PORT_STALL_REPLAY]++;
        else if (issue) slice_counts[slice][PORT_STALL_ISSUING]++;
        else if (write_stall) slice_counts[slice][PORT_STALL_WRITE_PORT]++;
        else if (set_conflict) slice_counts[slice][PORT_STALL_SET_CONFLICT]++;
        else if (no_response) slice_counts[slice][PORT_STALL_RESPONSE_CREDIT]++;
      end
      slice_counts[slice][RESPONSE_CREDITS_FREE] += u_issue.response_credits;
      slice_counts[slice][RETRY_SET_TRACKER]   += $countones(set_tracker);
      slice_counts[slice][RETRY_SET_OLDER]     += $countones(set_older);
      slice_counts[slice][RETRY_IN_FLIGHT]     += $countones(valid & in_flight);
      slice_counts[slice][RETRY_READY]         += $countones(ready_wait);
      if (!entry_free) slice_counts[slice][RETRY_TRACKER_ENTRY] += $countones(credit_wait);
      else if (!credit_held) slice_counts[slice][RETRY_LINK_CREDIT] += $countones(credit_wait);
      else slice_counts[slice][RETRY_CREDIT_HELD] += $countones(credit_wait);
      if (credit_held && waiters) slice_counts[slice][CREDIT_FOR_WAITER]++;
      else if (credit_held) slice_counts[slice][CREDIT_IDLE]++;
      if (crd_req) slice_counts[slice][CREDIT_ASKING]++;
      if (u_retry_queue.grant_in) slice_counts[slice][COUNT_GRANTS]++;
      if (u_retry_queue.credit_return) slice_counts[slice][COUNT_RETURNS]++;
      if (stage4_valid && !retry) slice_counts[slice][COUNT_LOOKUPS]++;
      if (retry) begin
        slice_counts[slice][COUNT_RETRIES]++;
        if (u_update.blocked) slice_counts[slice][COUNT_RETRY_SET]++;
        else if (u_update.credit_missed && !u_retry_queue.tracker_free) slice_counts[slice][COUNT_RETRY_NO_ENTRY]++;
        else if (u_update.credit_missed) slice_counts[slice][COUNT_RETRY_CREDIT]++;
      end
      if (binv_send && replayed) slice_counts[slice][COUNT_BINV_REPLAY]++;
      else if (binv_send) slice_counts[slice][COUNT_BINV_NEW]++;
    end
  end

endmodule

bind sf_slice sf_slice_probe u_probe (
    .clk_mesh     (clk_mesh),
    .cfg_slice_id (cfg_slice_id),
    .crd_req      (crd_req)
);
