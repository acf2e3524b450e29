// ============================================================================
// sf_peak_probe.sv  Steering, refusal and report of the peak probe
// ============================================================================

`timescale 1ns/1ps

module sf_peak_probe (
    input clk_mesh
);

  import sf_peak_probe_pkg::*;

  bit     measuring = 1'b0;
  longint refused_base = 0;

  // Refusals are counted by the bench on the mesh edge, so they are read
  // at the falling edge, and the first one is dated to the edge before.
  always @(negedge clk_mesh) begin
    if ($root.snoop_filter_tb.binv_window) begin
      if (!measuring) begin
        refused_base   = $root.snoop_filter_tb.req_refused_total;
        first_refusal  = -1;
        refused_cycles = 0;
      end else begin
        refused_cycles = $root.snoop_filter_tb.req_refused_total - refused_base;
        if (refused_cycles > 0 && first_refusal < 0) first_refusal = head_stalled.size() - 1;
      end
    end
    measuring <= $root.snoop_filter_tb.binv_window;
  end

  bit measured = 1'b0;

  always @(posedge clk_mesh) begin
    if (measuring && !measured) begin
      head_stalled.delete();
      pool.delete();
    end
    measured = measuring;
    if (measuring) begin
      if (u_steering.head_valid && !u_steering.slice_has_credit[u_steering.head_slice]) begin
        head_stalled.push_back(int'(u_steering.head_slice));
      end else begin
        head_stalled.push_back(-1);
      end
      pool.push_back(int'(u_credit_manager.credits_free));
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // A phase is the window cycles from..to-1, and with only set, just those
  // in which the steering's head waits on that slice
  function automatic bit in_phase(longint cycle, longint from, longint to, int only);
    if (cycle < from || cycle >= to || cycle >= head_stalled.size()) return 1'b0;
    return only < 0 || head_stalled[cycle] == only;
  endfunction

  function automatic real mean(real sum, longint count);
    return count > 0 ? sum / real'(count) : 0.0;
  endfunction

  // Intervals that end in the phase: which is 0 for an entry's busy time,
  // 1 for its idle time, 2 for ask to grant and 3 for grant to spend
  task automatic interval_sums(input int which, input int slice, input longint from, input longint to, input int only,
                               output longint count, output longint sum, output longint most);
    interval_t list [$];
    case (which)
      0:       list = entry_held[slice];
      1:       list = entry_idle[slice];
      2:       list = ask_wait[slice];
      default: list = grant_wait[slice];
    endcase
    count = 0;
    sum   = 0;
    most  = 0;
    foreach (list[i]) begin
      if (in_phase(list[i].stop, from, to, only)) begin
        longint length;
        length = list[i].stop - list[i].start;
        count++;
        sum += length;
        if (length > most) most = length;
      end
    end
  endtask

  task automatic phase_row(string phase, int slice, longint from, longint to, int only);
    longint cycles;
    longint busy_sum, busy_most, full, asking, demand, sent, slots_most, span_sum, span_most;
    longint held_cycles [3];
    longint no_entry, no_credit, set_aside, set_wait, older_wait, ready, in_flight;
    longint pool_sum, pool_empty;
    longint idle_count, idle_sum, idle_most;
    longint hold_count, hold_sum, hold_most;
    longint ask_count, ask_sum, ask_most;
    longint grant_count, grant_sum, grant_most;

    cycles = 0;
    busy_sum = 0; busy_most = 0; full = 0; asking = 0; demand = 0; sent = 0; slots_most = 0; span_sum = 0; span_most = 0;
    held_cycles[0] = 0; held_cycles[1] = 0; held_cycles[2] = 0;
    no_entry = 0; no_credit = 0; set_aside = 0; set_wait = 0; older_wait = 0; ready = 0; in_flight = 0;
    pool_sum = 0; pool_empty = 0;
    for (longint i = from; i < to && i < samples[slice].size(); i++) begin
      sample_t sample;
      if (!in_phase(i, from, to, only)) continue;
      sample = samples[slice][i];
      cycles++;
      busy_sum += sample.busy;
      if (sample.busy > busy_most) busy_most = sample.busy;
      if (sample.busy == entries) full++;
      if (sample.held >= 0 && sample.held <= 2) held_cycles[sample.held]++;
      asking     += sample.asking;
      demand     += sample.demand;
      sent       += sample.sent;
      no_entry   += sample.no_entry;
      no_credit  += sample.no_credit;
      set_aside  += sample.set_aside;
      set_wait   += sample.set_wait;
      older_wait += sample.older_wait;
      ready      += sample.ready;
      in_flight  += sample.in_flight;
      if (sample.slots > slots_most) slots_most = sample.slots;
      span_sum += sample.span;
      if (sample.span > span_most) span_most = sample.span;
      pool_sum += pool[i];
      if (pool[i] == 0) pool_empty++;
    end
    interval_sums(1, slice, from, to, only, idle_count, idle_sum, idle_most);
    interval_sums(0, slice, from, to, only, hold_count, hold_sum, hold_most);
    interval_sums(2, slice, from, to, only, ask_count, ask_sum, ask_most);
    interval_sums(3, slice, from, to, only, grant_count, grant_sum, grant_most);

    $display("probe: %-8s %5d %6d %6.2f %4d %6.3f %6.3f %6.3f %6.3f %6.3f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f %4d %6.2f %4d %7.1f %7.1f %6.1f %4d %6.1f %4d %6.3f %6.3f %6.2f %6.3f",
             phase, slice, cycles,
             mean(busy_sum, cycles), busy_most, mean(full, cycles),
             mean(held_cycles[0], cycles), mean(held_cycles[1], cycles), mean(held_cycles[2], cycles),
             mean(asking, cycles),
             mean(no_entry, cycles), mean(no_credit, cycles), mean(set_aside, cycles), mean(set_wait, cycles),
             mean(older_wait, cycles), mean(ready, cycles), mean(in_flight, cycles), slots_most,
             mean(span_sum, cycles), span_most,
             mean(idle_sum, idle_count), mean(hold_sum, hold_count),
             mean(ask_sum, ask_count), ask_most, mean(grant_sum, grant_count), grant_most,
             mean(demand, cycles), mean(sent, cycles), mean(pool_sum, cycles), mean(pool_empty, cycles));
  endtask

  // What the slot at the retry ring's head waits on, in cycles of the phase
  task automatic head_row(string phase, int slice, longint from, longint to, int only);
    longint kinds [7];
    for (int k = 0; k < 7; k++) kinds[k] = 0;
    for (longint i = from; i < to && i < samples[slice].size(); i++) begin
      if (in_phase(i, from, to, only)) kinds[samples[slice][i].head_wait]++;
    end
    $display("probe: head %s slice %0d: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", phase, slice,
             wait_name(WAIT_SET), kinds[WAIT_SET], wait_name(WAIT_OLDER), kinds[WAIT_OLDER],
             wait_name(WAIT_CREDIT), kinds[WAIT_CREDIT], wait_name(WAIT_READY), kinds[WAIT_READY],
             wait_name(WAIT_FLIGHT), kinds[WAIT_FLIGHT], wait_name(WAIT_DONE), kinds[WAIT_DONE],
             wait_name(WAIT_EMPTY), kinds[WAIT_EMPTY]);
  endtask

  final begin
    longint window;
    longint lead;
    longint step;
    longint start;
    longint stalled_since;
    int     cause;
    longint kinds [HOLD_KINDS];

    window = head_stalled.size();
    if (!$value$plusargs("probe_before=%d", lead)) lead = 1000;
    if (!$value$plusargs("probe_step=%d", step)) step = 500;
    if (step <= 0) step = 500;

    // First refusal and the slice that holds the steering's head
    cause = -1;
    stalled_since = -1;
    if (first_refusal >= 0) begin
      for (longint i = first_refusal; i >= 0 && cause < 0; i--) begin
        if (head_stalled[i] >= 0) begin
          cause = head_stalled[i];
          stalled_since = i;
        end
      end
      while (stalled_since > 0 && head_stalled[stalled_since - 1] == cause) stalled_since--;
    end

    $display("probe: window of %0d cycles, %0d refused, tracker entries %0d a slice", window, refused_cycles, entries);
    if (first_refusal < 0) begin
      $display("probe: refusal none in the window");
    end else if (cause < 0) begin
      $display("probe: refusal first at cycle %0d, with no slice holding the steering's head before it", first_refusal);
    end else begin
      sample_t at;
      at = samples[cause][first_refusal];
      for (int k = 0; k < HOLD_KINDS; k++) kinds[k] = 0;
      for (longint i = stalled_since; i <= first_refusal; i++) kinds[samples[cause][i].hold]++;
      $display("probe: refusal first at cycle %0d, slice %0d without lookup credits since cycle %0d, input queue %0d, retry slots %0d over a span of %0d, head slot %s, tracker entries busy %0d, credits held %0d",
               first_refusal, cause, stalled_since, at.queued, at.slots, at.span, wait_name(at.head_wait), at.busy, at.held);
      $display("probe: refusal issue of slice %0d over those %0d cycles: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
               cause, first_refusal - stalled_since + 1,
               hold_name(HOLD_RETRY), kinds[HOLD_RETRY], hold_name(HOLD_RESPONSE), kinds[HOLD_RESPONSE],
               hold_name(HOLD_CONFLICT), kinds[HOLD_CONFLICT], hold_name(HOLD_WRITE), kinds[HOLD_WRITE],
               hold_name(HOLD_ISSUED), kinds[HOLD_ISSUED], hold_name(HOLD_NONE), kinds[HOLD_NONE]);
    end

    // Cycles in which each slice holds the steering's head
    for (int s = 0; s < 8; s++) begin
      longint stalls;
      longint retry_held;
      stalls = 0;
      retry_held = 0;
      for (longint i = 0; i < window && i < samples[s].size(); i++) begin
        if (head_stalled[i] == s) stalls++;
        if (samples[s][i].hold == HOLD_RETRY) retry_held++;
      end
      $display("probe: slice %0d head held %0d cycles, issue held for a retry slot %0d cycles, %0d grants (%0d unasked), %0d asks dropped, %0d credits returned",
               s, stalls, retry_held, ask_wait[s].size() + grants_unasked[s], grants_unasked[s], asks_dropped[s], credits_returned[s]);
    end

    // Table: the window for every slice, then the first refusing slice before
    // and while it refuses
    $display("probe: %-8s %5s %6s %6s %4s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %4s %6s %4s %7s %7s %6s %4s %6s %4s %6s %6s %6s %6s",
             "phase", "slice", "cycles", "busy", "max", "full", "held0", "held1", "held2", "asking",
             "entry", "credit", "aside", "set", "older", "ready", "flight", "max", "span", "max",
             "idle", "hold", "ask", "max", "spend", "max", "demand", "sent", "pool", "empty");
    for (int s = 0; s < 8; s++) phase_row("window", s, 0, window, -1);
    if (cause >= 0) begin
      start = first_refusal > lead ? first_refusal - lead : 0;
      phase_row("before", cause, start, first_refusal, -1);
      phase_row("refusing", cause, first_refusal, window, cause);
      head_row("before", cause, start, first_refusal, -1);
      head_row("refusing", cause, first_refusal, window, cause);

      // Build-up of the refusing slice, summed from the window's start
      begin
        longint demand;
        longint sent;
        demand = 0;
        sent = 0;
        $display("probe: trace %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s", "slice", "cycle", "slots", "span", "busy", "held", "entry", "credit", "demand", "sent");
        for (longint i = 0; i <= first_refusal; i++) begin
          demand += samples[cause][i].demand;
          sent   += samples[cause][i].sent;
          if (i % step == 0 || i == first_refusal) begin
            $display("probe: trace %5d %6d %6d %6d %6d %6d %6d %6d %6d %6d", cause, i, samples[cause][i].slots, samples[cause][i].span,
                     samples[cause][i].busy, samples[cause][i].held, samples[cause][i].no_entry,
                     samples[cause][i].no_credit, demand, sent);
          end
        end
      end
    end
    $display("probe: end");
  end

endmodule

bind snoop_filter sf_peak_probe u_peak_probe (
    .clk_mesh (clk_mesh)
);
