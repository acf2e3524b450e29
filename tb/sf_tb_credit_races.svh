// ============================================================================
// sf_tb_credit_races.svh  Credit race and response turn tests
// ============================================================================

  // ==========================================================================
  // Shared helpers
  // ==========================================================================

  // Loop bounds, kept in variables so that the loops are not unrolled
  int race_first_offset = -6;
  int race_last_offset  = 12;
  int starve_younger    = 4;
  int starve_new        = 64;
  int starve_spacing    = 10;
  int turn_periods [2]  = '{2, 4};
  int turn_period_count = 2;
  int race_fill_end     = 0;
  int race_count        = 0;
  int b2b_pending_end   = 133;
  int replay_fillers    = 30;
  int flag_rounds       = 8;
  int flag_waiters      = 7;
  int flag_set          = 80;
  int pair_delay        = 3;
  int pair_set          = 19;
  int pair_waiters      = 3;
  int pair_count        = 7;
  int pair_stream [7]   = '{6, 7, 0, 1, 2, 3, 4};
  int pair_lead         = 4;
  int pair_sample_last  = 1;
  int pair_shift;

  initial if (!$value$plusargs("pair_shift=%d", pair_shift)) pair_shift = 0;

  // A link latency short enough that a set used in one round is free again
  // in the next
  int race_link_latency = 40;

  function automatic int race_binvs(int first);
    return binv_order.size() - first;
  endfunction

  function automatic int race_binv_set(int index);
    return set_of(binv_table[binv_order[index]].la);
  endfunction

  function automatic int race_binv_slice(int index);
    return binv_table[binv_order[index]].slice;
  endfunction

  function automatic int race_held(bit [31:0] credits, int slice);
    return int'(credits[8 + 2 * slice +: 2]);
  endfunction

  function automatic int race_held_sum(bit [31:0] credits);
    int sum;
    sum = 0;
    for (int s = 0; s < slice_count; s++) sum += race_held(credits, s);
    return sum;
  endfunction

  // Release link credits one at a time and wait for each pulse
  task automatic race_give(int count);
    longint pulses_at;
    race_count = count;
    for (int i = 0; i < race_count; i++) begin
      pulses_at = link_pulses;
      link_burst = 1;
      while (link_pulses == pulses_at) @(posedge clk_mesh);
    end
  endtask

  // With the block quiet, the free and held credits are exactly those that
  // the link has given and no back-invalidation has spent
  task automatic race_balance(string where);
    bit [31:0] credits;
    reg_read32(REG_CREDITS, credits);
    if (int'(credits[7:0]) + race_held_sum(credits) != link_credits_out) begin
      fail($sformatf("%s: CREDITS %h reads %0d free and %0d held, but %0d credits are unspent at the link",
                     where, credits, credits[7:0], race_held_sum(credits), link_credits_out));
    end
    if (credits[31:24] != 8'd0) fail($sformatf("%s: CREDITS %h, bits 31:24 not 0", where, credits));
  endtask

  // No credit anywhere in the block, read from CREDITS
  task automatic race_expect_empty(string where);
    bit [31:0] credits;
    reg_read32(REG_CREDITS, credits);
    if (credits[23:0] != 24'd0 || link_credits_out != 0) begin
      fail($sformatf("%s: CREDITS %h with %0d credits unspent at the link, expected none anywhere",
                     where, credits, link_credits_out));
    end
  endtask

  // Fill sets first to first + count - 1 of a slice and wait for the answers
  task automatic race_fill(int slice, int first, int count, bit [23:0] tag_base);
    int txn;
    race_fill_end = first + count;
    for (int set = first; set < race_fill_end; set++) begin
      for (int w = 0; w < way_count; w++) begin
        txn = send(OP_RD_SHARED, line_address(slice, set, tag_base + 24'(w)), w);
      end
    end
    wait_txn(txn, 4000);
    wait_cycles(20);
  endtask

  // Back to the run's defaults
  task automatic race_restore(string where);
    link_withhold = 1'b0;
    bresp_hold    = 1'b0;
    drain();
    link_latency = 200;
    check_drained(where);
    wait_cycles(40);
    race_balance(where);
  endtask

  // ==========================================================================
  // Test: two replacement misses on one credit
  // ==========================================================================

  // Lines first and second, replacement misses to two sets of slice 0, are
  // sent in consecutive cycles while the block holds no link credit. One
  // credit is released offset cycles after them (before them when
  // negative), so that it reaches slice 0 as a reserve ahead of the first,
  // while the first is checked, while it is written as a waiter and
  // afterwards. The first must take the credit in every case and the
  // second must wait for the next one.
  task automatic b2b_new_lookups(int offset, bit [23:0] tag);
    int first;
    int older;
    int younger;
    int set_a;
    int set_b;
    string what;

    what  = $sformatf("back to back, credit at %0d", offset);
    set_a = 100 + 2 * (offset & 1);
    set_b = set_a + 1;
    first = binv_order.size();
    if (offset < 0) begin
      race_give(1);
      wait_cycles(-offset);
    end
    older   = send(OP_RD_SHARED, line_address(0, set_a, tag), 0);
    younger = send(OP_RD_SHARED, line_address(0, set_b, tag), 1);
    if (offset >= 0) begin
      wait_cycles(offset);
      race_give(1);
    end
    wait_cycles(60);

    if (race_binvs(first) != 1) begin
      fail($sformatf("%s: %0d back-invalidations left on one link credit", what, race_binvs(first)));
    end else if (race_binv_set(first) != set_a || race_binv_slice(first) != 0) begin
      fail($sformatf("%s: the credit went to slice %0d set %0d, the older miss was set %0d",
                     what, race_binv_slice(first), race_binv_set(first), set_a));
    end
    if (!done_at.exists(older)) fail($sformatf("%s: the older miss was not answered", what));
    if (done_at.exists(younger)) fail($sformatf("%s: the younger miss was answered without a credit of its own", what));

    race_give(1);
    wait_txn(younger, 200);
    if (race_binvs(first) != 2) fail($sformatf("%s: %0d back-invalidations for two credits", what, race_binvs(first)));
  endtask

  // A waiter in slice 0 gets one credit, and a new replacement miss reaches
  // the slice offset cycles after that credit's pulse. Over the offsets the
  // new lookup is checked while the credit replay is in stage 4.
  task automatic b2b_replay(int offset, bit [23:0] tag);
    int first;
    int waiter;
    int late;
    int set_a;
    int set_b;
    string what;

    what  = $sformatf("credit replay, new miss at %0d", offset);
    set_a = 104 + 2 * (offset & 1);
    set_b = set_a + 1;
    first = binv_order.size();
    waiter = send(OP_RD_SHARED, line_address(0, set_a, tag), 2);
    wait_cycles(30);
    if (done_at.exists(waiter)) fail($sformatf("%s: the waiter was answered without a credit", what));
    race_give(1);
    wait_cycles(offset);
    late = send(OP_RD_OWN, line_address(0, set_b, tag), 3);
    wait_cycles(60);

    if (race_binvs(first) != 1) begin
      fail($sformatf("%s: %0d back-invalidations left on one link credit", what, race_binvs(first)));
    end else if (race_binv_set(first) != set_a) begin
      fail($sformatf("%s: the credit went to set %0d, the waiter was set %0d", what, race_binv_set(first), set_a));
    end
    if (!done_at.exists(waiter)) fail($sformatf("%s: the waiter was not answered", what));
    if (done_at.exists(late)) fail($sformatf("%s: the new miss was answered on the waiter's credit", what));

    race_give(1);
    wait_txn(late, 200);
    if (race_binvs(first) != 2) fail($sformatf("%s: %0d back-invalidations for two credits", what, race_binvs(first)));
  endtask

  task automatic test_credit_back_to_back();
    int first;
    int older;
    int younger;
    int waited;
    bit [31:0] credits;

    wait_ready();
    link_latency = race_link_latency;
    race_fill(0, 100, 8, 24'h020000);

    // The last credit, a new lookup or a credit replay in stage 4
    link_withhold = 1'b1;
    use_every_credit();
    for (int offset = race_first_offset; offset <= race_last_offset; offset++) begin
      b2b_new_lookups(offset, 24'h020100 + 24'(offset + 16));
    end
    race_expect_empty("back to back, new lookups");
    for (int offset = 0; offset <= race_last_offset; offset++) begin
      b2b_replay(offset, 24'h020200 + 24'(offset));
    end
    race_expect_empty("back to back, credit replay");
    link_withhold = 1'b0;
    drain();

    // The last credit and the last tracker entry: 23 entries of slice 0
    // pending, one reserve held
    race_fill(0, 110, 25, 24'h021000);
    wait_cycles(40);
    bresp_hold = 1'b1;
    for (int set = 110; set < b2b_pending_end; set++) void'(send(OP_RD_SHARED, line_address(0, set, 24'h021100), set % 4));
    waited = 0;
    while (pending_per_slice[0] < 23 && waited < 600) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (pending_per_slice[0] != 23) fail($sformatf("slice 0 has %0d back-invalidations open, expected 23", pending_per_slice[0]));
    wait_cycles(40);
    link_withhold = 1'b1;
    wait_cycles(20);
    reg_read32(REG_CREDITS, credits);
    if (race_held(credits, 0) != 1) fail($sformatf("last entry: CREDITS %h, slice 0 holds %0d credits, expected its reserve", credits, race_held(credits, 0)));

    first   = binv_order.size();
    older   = send(OP_RD_SHARED, line_address(0, 133, 24'h021100), 0);
    younger = send(OP_RD_SHARED, line_address(0, 134, 24'h021100), 1);
    wait_cycles(60);
    if (race_binvs(first) != 1 || race_binv_set(first) != 133) begin
      fail($sformatf("last entry: %0d back-invalidations, expected one for set 133", race_binvs(first)));
    end
    if (done_at.exists(younger)) fail("last entry: the younger miss was answered with no tracker entry free");

    // A credit alone must not let it go
    race_give(1);
    wait_cycles(60);
    if (race_binvs(first) != 1) fail($sformatf("last entry: %0d back-invalidations with every tracker entry pending", race_binvs(first)));
    if (done_at.exists(younger)) fail("last entry: the younger miss was answered with every tracker entry pending");

    // A freed entry does
    bresp_release = 1;
    wait_txn(younger, 300);
    if (race_binvs(first) != 2 || race_binv_set(first + 1) != 134) begin
      fail($sformatf("last entry: %0d back-invalidations, expected the second for set 134", race_binvs(first)));
    end
    race_restore("back to back");
  endtask

  // ==========================================================================
  // Test: a reserve returned on a recall while a miss needs it
  // ==========================================================================

  // Slice 0 holds the block's only credit as a reserve. Slice 2 starts to
  // wait, so that the manager recalls the reserve, and a replacement miss
  // reaches slice 0 offset cycles after slice 2's miss. Exactly one
  // back-invalidation may leave on the one credit. A miss well ahead of the
  // recall takes the reserve; one well after it finds the credit returned,
  // and slice 2's older waiter takes it.
  task automatic return_round(int offset, bit [23:0] tag);
    int first;
    int local_miss;
    int other_miss;
    int winner;
    string what;

    what  = $sformatf("return race, miss at %0d", offset);
    race_give(1);
    wait_cycles(30);
    first = binv_order.size();
    if (offset < 0) begin
      local_miss = send(OP_RD_SHARED, line_address(0, 60 + (offset & 1), tag), 0);
      wait_cycles(-offset);
      other_miss = send(OP_RD_SHARED, line_address(2, 60 + (offset & 1), tag), 1);
    end else begin
      other_miss = send(OP_RD_SHARED, line_address(2, 60 + (offset & 1), tag), 1);
      wait_cycles(offset);
      local_miss = send(OP_RD_SHARED, line_address(0, 60 + (offset & 1), tag), 0);
    end
    wait_cycles(60);

    winner = -1;
    if (race_binvs(first) != 1) begin
      fail($sformatf("%s: %0d back-invalidations left on one link credit", what, race_binvs(first)));
    end else begin
      winner = race_binv_slice(first);
      if (offset <= -4 && winner != 0) fail($sformatf("%s: the reserve went to slice %0d, not to the miss ahead of the recall", what, winner));
      if (offset >= 12 && winner != 2) fail($sformatf("%s: the credit went to slice %0d, not to the older waiter after the recall", what, winner));
      if (winner == 0 && !done_at.exists(local_miss)) fail($sformatf("%s: slice 0 sent its back-invalidation but did not answer", what));
      if (winner == 2 && !done_at.exists(other_miss)) fail($sformatf("%s: slice 2 sent its back-invalidation but did not answer", what));
    end
    if (done_at.exists(local_miss) && done_at.exists(other_miss)) fail($sformatf("%s: both misses answered on one credit", what));
    race_expect_empty(what);

    race_give(1);
    wait_txn(local_miss, 300);
    wait_txn(other_miss, 300);
    if (race_binvs(first) != 2) fail($sformatf("%s: %0d back-invalidations for two credits", what, race_binvs(first)));
    if (winner >= 0) note($sformatf("%s: the credit went to slice %0d", what, winner));
  endtask

  task automatic test_credit_return_race();
    wait_ready();
    link_latency = race_link_latency;
    race_fill(0, 60, 2, 24'h022000);
    race_fill(2, 60, 2, 24'h022000);
    link_withhold = 1'b1;
    use_every_credit();
    for (int offset = race_first_offset; offset <= race_last_offset + 2; offset++) begin
      return_round(offset, 24'h022100 + 24'(offset + 16));
    end
    race_restore("return race");
  endtask

  // ==========================================================================
  // Test: the oldest waiter while its slice writes new waiters
  // ==========================================================================

  // A waiter in slice 0, younger waiters in slice 1, then new credit
  // waiters in slice 0, one per cycle. Credits arrive one at a time,
  // starve_spacing cycles apart and outside every window in which a
  // waiter may be passed, the first while slice 0 is still writing new
  // waiters. The back-invalidations must leave in arrival order across
  // both slices, and the oldest waiter's must follow the first pulse within
  // the bound of the retry order run.
  task automatic test_credit_starve();
    int     first;
    int     oldest;
    int     younger [$];
    int     fresh [$];
    int     expected_slice [$];
    int     expected_set [$];
    longint first_pulse;
    longint pulses_at;
    int     oldest_binv;

    wait_ready();
    link_latency = race_link_latency;
    race_fill(0, 140, starve_new + 1, 24'h023000);
    race_fill(1, 140, starve_younger, 24'h023000);
    link_withhold = 1'b1;
    use_every_credit();

    first  = binv_order.size();
    oldest = send(OP_RD_SHARED, line_address(0, 140, 24'h023100), 0);
    expected_slice.push_back(0);
    expected_set.push_back(140);
    wait_cycles(30);
    for (int i = 0; i < starve_younger; i++) begin
      younger.push_back(send(OP_RD_SHARED, line_address(1, 140 + i, 24'h023100), i % 4));
      expected_slice.push_back(1);
      expected_set.push_back(140 + i);
    end
    wait_cycles(30);
    for (int i = 1; i <= starve_new; i++) begin
      fresh.push_back(send(OP_RD_SHARED, line_address(0, 140 + i, 24'h023100), i % 4));
      expected_slice.push_back(0);
      expected_set.push_back(140 + i);
    end

    // The first credit arrives while the new waiters are being written
    wait_cycles(16);
    if (done_at.exists(oldest)) fail("starve: the oldest waiter was answered without a credit");
    first_pulse = -1;
    for (int i = 0; i < expected_set.size(); i++) begin
      pulses_at = link_pulses;
      link_burst = 1;
      while (link_pulses == pulses_at) @(posedge clk_mesh);
      if (first_pulse < 0) first_pulse = cycle;
      wait_cycles(starve_spacing - 1);
    end
    wait_txn(oldest, 300);
    foreach (younger[i]) wait_txn(younger[i], 300);
    foreach (fresh[i]) wait_txn(fresh[i], 300);

    if (race_binvs(first) != expected_set.size()) begin
      fail($sformatf("starve: %0d back-invalidations for %0d credits", race_binvs(first), expected_set.size()));
    end
    for (int i = 0; i < expected_set.size() && first + i < binv_order.size(); i++) begin
      if (race_binv_slice(first + i) != expected_slice[i] || race_binv_set(first + i) != expected_set[i]) begin
        fail($sformatf("starve: back-invalidation %0d is slice %0d set %0d, arrival order gives slice %0d set %0d",
                       i, race_binv_slice(first + i), race_binv_set(first + i), expected_slice[i], expected_set[i]));
        break;
      end
    end
    oldest_binv = -1;
    for (int i = first; i < binv_order.size() && oldest_binv < 0; i++) begin
      if (race_binv_slice(i) == 0 && race_binv_set(i) == 140) oldest_binv = binv_order[i];
    end
    if (oldest_binv < 0) begin
      fail("starve: the oldest waiter sent no back-invalidation");
    end else begin
      note($sformatf("starve: first pulse at %0d, oldest waiter's back-invalidation at %0d (+%0d)",
                     first_pulse, binv_table[oldest_binv].sent, binv_table[oldest_binv].sent - first_pulse));
      if (binv_table[oldest_binv].sent - first_pulse > oldest_binv_bound) begin
        fail($sformatf("starve: the oldest waiter's back-invalidation left %0d cycles after the first pulse, bound %0d",
                       binv_table[oldest_binv].sent - first_pulse, oldest_binv_bound));
      end
    end
    race_restore("starve");
  endtask

  // ==========================================================================
  // Test: a credit set aside while the slice's next waiter asks
  // ==========================================================================

  // W1 and W2 wait in slice 0 and a younger request V in slice 1. Slice 0
  // is kept from issuing by its full response queue, so the credit set
  // aside for W1 stays held. The second credit must go to W2, the older
  // ask, and the third to V, never a second one to W1's request or a third
  // to slice 0. A credit replay cannot be made to hit from the ports,
  // because no other lookup to a waiter's set completes while it waits, so
  // the unspent return is not reached here.
  task automatic test_credit_replay_hit();
    int        first;
    int        first_w;
    int        second_w;
    int        other;
    int        fillers [$];
    bit [31:0] credits;

    wait_ready();
    link_latency = race_link_latency;
    race_fill(0, 40, 2, 24'h024000);
    race_fill(1, 40, 1, 24'h024000);
    link_withhold = 1'b1;
    use_every_credit();

    first    = binv_order.size();
    first_w  = send(OP_RD_SHARED, line_address(0, 40, 24'h024100), 0);
    wait_cycles(2);
    second_w = send(OP_RD_SHARED, line_address(0, 41, 24'h024100), 1);
    wait_cycles(1);
    other    = send(OP_RD_SHARED, line_address(1, 40, 24'h024100), 2);
    wait_cycles(30);

    // Fill slice 0's response queue and the merge behind the held mesh credits
    rsp_withhold = 1'b1;
    wait_cycles(20);
    for (int i = 0; i < replay_fillers; i++) fillers.push_back(send(OP_SNOOP_SHARED, line_address(0, 50 + i, 24'h024200), 0));
    wait_cycles(80);

    race_give(1);
    wait_cycles(30);
    reg_read32(REG_CREDITS, credits);
    if (race_held(credits, 0) != 1 || race_held(credits, 1) != 0 || credits[7:0] != 0) begin
      fail($sformatf("replay hit: CREDITS %h after one credit, expected slice 0 to hold it for W1", credits));
    end
    race_give(1);
    wait_cycles(30);
    reg_read32(REG_CREDITS, credits);
    if (race_held(credits, 0) != 2 || race_held(credits, 1) != 0 || credits[7:0] != 0) begin
      fail($sformatf("replay hit: CREDITS %h after two credits, expected slice 0 to hold one each for W1 and W2", credits));
    end
    race_give(1);
    wait_cycles(40);
    if (race_binvs(first) != 1 || race_binv_slice(first) != 1) begin
      fail($sformatf("replay hit: %0d back-invalidations while slice 0 is held, expected V's alone", race_binvs(first)));
    end
    reg_read32(REG_CREDITS, credits);
    if (race_held(credits, 0) != 2 || credits[7:0] != 0) begin
      fail($sformatf("replay hit: CREDITS %h after the third credit, expected slice 0 still to hold two", credits));
    end

    rsp_withhold = 1'b0;
    wait_txn(first_w, 300);
    wait_txn(second_w, 300);
    wait_txn(other, 300);
    foreach (fillers[i]) wait_txn(fillers[i], 300);
    if (race_binvs(first) != 3) fail($sformatf("replay hit: %0d back-invalidations for three credits", race_binvs(first)));
    race_expect_empty("replay hit");
    race_restore("replay hit");
  endtask

  // ==========================================================================
  // Test: wait flags of neighbouring retry slots
  // ==========================================================================

  // After a mesh reset every retry queue fills from slot 0. In each round
  // every slice spends its reserve on a replacement in flag_set, whose
  // response the link holds, so no credit is left in the block. Each slice
  // then writes eight slots: a credit waiter, a lookup to flag_set that
  // waits only on that response, and six more credit waiters, so that each
  // slot is written beside slots with the other wait. Every slot must keep
  // its own flags (specification, section 3.4): the set waiter is answered
  // within the wake-up bound of its response, no credit waiter replays
  // while its slice holds no credit, and RETRIES counts one pass for each
  // lookup. Eight rounds take every slot of every slice.
  task automatic test_credit_flags();
    int        set_waiters [8];
    int        credit_waiters [$];
    int        first;
    int        id;
    int        index;
    int        base;
    int        expected;
    longint    wake;
    bit [31:0] retries;
    bit [23:0] tag;

    tag = 24'h026000;
    drain();
    partner_skewed = 1'b0;
    mesh_reset(16);
    wait_ready();
    link_latency = race_link_latency;
    fill_sets(flag_set, flag_waiters + 1, tag);
    reg_write32(REG_RETRIES, 32'h0);

    for (int round = 0; round < flag_rounds; round++) begin
      index = 4 + round;
      base  = round * (flag_waiters + 1);

      // A response held open in every slice, and no credit anywhere
      link_withhold = 1'b1;
      bresp_hold    = 1'b1;
      first = binv_order.size();
      for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, own_line(s, flag_set, tag, index), s % 4));
      wait_sent(20);
      if (race_binvs(first) != slice_count || link_credits_out != 0) begin
        fail($sformatf("credit flags: round %0d, %0d back-invalidations on the reserves and %0d credits left, expected %0d and none",
                       round, race_binvs(first), link_credits_out, slice_count));
      end

      // Slots base to base + 7
      credit_waiters.delete();
      for (int i = 1; i <= flag_waiters; i++) begin
        for (int s = 0; s < slice_count; s++) begin
          credit_waiters.push_back(send(OP_RD_SHARED, own_line(s, flag_set + i, tag, index), (s + i) % 4));
        end
        if (i == 1) begin
          for (int s = 0; s < slice_count; s++) set_waiters[s] = send(OP_SNOOP_SHARED, own_line(s, flag_set, tag, index), (s + 1) % 4);
        end
      end
      wait_sent(30);
      foreach (set_waiters[s]) begin
        if (done_at.exists(set_waiters[s])) fail($sformatf("credit flags: round %0d, slice %0d answered its set waiter before the response", round, s));
      end

      // The held responses
      bresp_hold = 1'b0;
      foreach (set_waiters[s]) wait_txn(set_waiters[s], 200);
      for (int s = 0; s < slice_count; s++) begin
        id = -1;
        for (int i = first; i < binv_order.size(); i++) begin
          if (id < 0 && binv_table[binv_order[i]].slice == s) id = binv_order[i];
        end
        if (!done_at.exists(set_waiters[s])) begin
          fail($sformatf("credit flags: round %0d, slice %0d did not answer the lookup in retry slot %0d, which waits only on its set's response",
                         round, s, base + 1));
          continue;
        end
        if (id < 0) continue;
        wake = done_at[set_waiters[s]] - binv_table[id].answered;
        if (wake > wake_cycles) begin
          fail($sformatf("credit flags: round %0d, slice %0d answered the lookup in retry slot %0d %0d cycles after its response, bound %0d",
                         round, s, base + 1, wake, wake_cycles));
        end
      end
      foreach (credit_waiters[i]) begin
        if (done_at.exists(credit_waiters[i])) fail($sformatf("credit flags: round %0d, a credit waiter completed without a link credit", round));
      end

      // Credits for the waiters
      link_withhold = 1'b0;
      foreach (credit_waiters[i]) wait_txn(credit_waiters[i], 600);
      drain();
    end

    // One pass for each lookup written
    expected = flag_rounds * slice_count * (flag_waiters + 1);
    reg_read32(REG_RETRIES, retries);
    if (retries != 32'(expected)) begin
      fail($sformatf("credit flags: RETRIES reads %0d, expected %0d, one pass for each lookup written to retry slots 0 to %0d",
                     retries, expected, flag_rounds * (flag_waiters + 1) - 1));
    end
    race_restore("credit flags");
  endtask

  // ==========================================================================
  // Test: a slice's second back-invalidation while its first waits
  // ==========================================================================

  // Slice 5 holds two credits for its waiters W1 and W2 while its full
  // response queue keeps it from issuing, and every other slice holds a
  // reserve. W0's back-invalidation goes first, so the merge's round-robin
  // pointer stands after slice 5. The response queues are released and,
  // pair_delay cycles later, replacement misses reach slices 6, 7 and 0 to
  // 4, one per cycle. W1's back-invalidation reaches the merge with slice
  // 6's and waits behind all seven, and W2's arrives 6 cycles after W1's,
  // 2 cycles before W1 leaves (specification, section 2.4).
  //
  // The merge leaves the nine in the same order and cycles whether W2 was
  // written into the second entry or reached an empty head in the cycle in
  // which W1 left, so the order alone cannot show the case. A CREDITS read
  // is therefore timed to sample in the cycle in which W1 leaves. Slice 5's
  // held count drops to 0 two cycles after W2 reaches the merge, so a count
  // of 0 there shows that W2 arrived while W1 still waited.
  task automatic test_binv_merge_pair();
    int        waiters [$];
    int        stream [$];
    int        expected [$];
    int        first;
    longint    at;
    longint    sample;
    longint    left;
    bit [31:0] sampled;
    bit [23:0] tag;

    wait_ready();
    tag = 24'h027000;
    link_latency = race_link_latency;
    for (int i = 0; i < pair_waiters; i++) fill_own(5, pair_set + i, tag);
    for (int i = 0; i < pair_count; i++) fill_own(pair_stream[i], pair_set + pair_waiters, tag);
    wait_cycles(30);
    link_withhold = 1'b1;
    use_every_credit();

    // W0 spends the first credit, W1 and W2 hold two while slice 5 is stalled
    for (int i = 0; i < pair_waiters; i++) waiters.push_back(replace(5, pair_set + i, tag));
    wait_sent(30);
    give_credits(1, 40);
    stall_slices(8'h20, 5);
    give_credits(2, 40);
    give_credits(pair_count, 40);
    expect_credits("merge pair", 0, "11111211");

    // Release and the seven replacements, both counted from the register
    // edge at which the CREDITS read starts
    first = binv_order.size();
    fork
      reg_read32(REG_CREDITS, sampled);
      begin
        @(posedge clk_reg);
        wait_cycles(pair_lead);
        #(period_ns * 0.3);
        rsp_withhold = 1'b0;
        wait_cycles(pair_delay + pair_shift);
        #(period_ns * 0.3);
        for (int i = 0; i < pair_count; i++) stream.push_back(replace(pair_stream[i], pair_set + pair_waiters, tag));
      end
    join
    sample = reg_taken_at + 2;
    foreach (waiters[i]) wait_txn(waiters[i], 400);
    foreach (stream[i]) wait_txn(stream[i], 400);
    wait_cycles(20);

    // Order and cycles at the link
    foreach (pair_stream[i]) expected.push_back(pair_stream[i]);
    expected.push_back(5);
    expected.push_back(5);
    if (race_binvs(first) != expected.size()) begin
      fail($sformatf("merge pair: %0d back-invalidations for %0d credits", race_binvs(first), expected.size()));
    end else begin
      at = binv_table[binv_order[first]].sent;
      for (int i = 0; i < expected.size(); i++) begin
        if (race_binv_slice(first + i) != expected[i] || binv_table[binv_order[first + i]].sent != at + i) begin
          fail($sformatf("merge pair: not reached, back-invalidation %0d is slice %0d at cycle %0d, expected slice %0d at %0d, so W1 did not wait behind the other seven",
                         i, race_binv_slice(first + i), binv_table[binv_order[first + i]].sent, expected[i], at + i));
          break;
        end
      end

      // W2 in the merge while W1 waited
      left = binv_table[binv_order[first + pair_count]].sent;
      note($sformatf("merge pair: CREDITS sampled at cycle %0d, W1 left at %0d, slice 5 held %0d",
                     sample, left, race_held(sampled, 5)));
      if (race_held(sampled, 5) != 0 || sample - left > pair_sample_last) begin
        fail($sformatf("merge pair: not reached, CREDITS sampled at cycle %0d, %0d after W1 left, shows slice 5 holding %0d credits, so W2 is not shown in the merge while W1 waited",
                       sample, sample - left, race_held(sampled, 5)));
      end
    end
    race_restore("merge pair");
  endtask

  // ==========================================================================
  // Test: the response merge's turn for full queues
  // ==========================================================================

  // Mesh response credits come once every turn_period cycles, in cycles
  // whose number is turn_phase modulo the period.
  int turn_period = 0;
  int turn_phase = 0;
  int turn_slice = 0;
  bit turn_load = 1'b0;

  always @(negedge clk_mesh) begin
    if (turn_period > 0) rsp_withhold = (cycle % turn_period) != turn_phase;
  end

  // Responses as they leave, for the count of grants that pass a slice
  typedef struct packed {
    longint launch;
    int     slice;
    int     txn;
  } turn_out_t;

  turn_out_t turn_log [$];
  int        turn_sent [8][$];
  int        turn_answered [8][$];
  bit        turn_watch = 1'b0;

  always @(posedge clk_mesh) begin
    if (turn_watch && mesh_rsp_valid === 1'b1) begin
      turn_out_t item;
      item.launch = cycle - 1;
      item.slice  = int'(mesh_rsp_data[26:24]);
      item.txn    = int'(mesh_rsp_data[15:0]);
      turn_log.push_back(item);
      turn_answered[item.slice].push_back(item.txn);
    end
  end

  // Lookups that write nothing, spread over every slice but turn_slice
  task automatic turn_loader();
    int slice;
    while (turn_load) begin
      @(posedge clk_mesh);
      while (turn_load && req_queue.size() < 4) begin
        do slice = stimulus_random.range(7); while (slice == turn_slice);
        turn_sent[slice].push_back(send(OP_SNOOP_SHARED, line_address(slice, stimulus_random.range(255), fresh_tag()), 0));
      end
    end
  endtask

  function automatic int turn_index(int txn);
    foreach (turn_log[i]) if (turn_log[i].txn == txn && turn_log[i].slice == turn_slice) return i;
    return -1;
  endfunction

  // Responses of other slices that leave after edge from and before the
  // response at index last
  function automatic int turn_passed(longint from, int last);
    int count;
    count = 0;
    for (int i = 0; i < last; i++) begin
      if (turn_log[i].launch > from && turn_log[i].slice != turn_slice) count++;
    end
    return count;
  endfunction

  // Wait until the request buffer is empty: every request credit is back
  // at the mesh stop and nothing is queued
  task automatic turn_quiet_port(string what);
    int waited;
    waited = 0;
    while ((req_queue.size() != 0 || req_credits != 8) && waited < 2000) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (req_credits != 8) fail($sformatf("%s: the request buffer did not empty", what));
  endtask

  // A response that enters its queue at edge sent + 6 can find at most four
  // responses in the output queue and one in the merge register. After
  // that, at most 15 grants to other slices may pass it.
  int turn_bound = 15;
  int turn_ahead = 5;

  task automatic turn_case(int period, int phase);
    int     single;
    int     pair [2];
    int     index;
    int     index_b;
    int     passed;
    string  what;

    what = $sformatf("response turn, period %0d phase %0d, slice %0d", period, phase, turn_slice);
    turn_log.delete();
    for (int s = 0; s < slice_count; s++) begin
      turn_sent[s].delete();
      turn_answered[s].delete();
    end
    turn_watch  = 1'b1;
    turn_period = period;
    turn_phase  = phase;
    turn_load   = 1'b1;

    fork
      turn_loader();
      begin
        // One response
        wait_cycles(300);
        turn_load = 1'b0;
        turn_quiet_port(what);
        single = send(OP_SNOOP_SHARED, line_address(turn_slice, 10, fresh_tag()), 1);
        turn_sent[turn_slice].push_back(single);
        wait_cycles(2);
        fork turn_loader(); join_none
        turn_load = 1'b1;
        wait_txn(single, 600);
        index = turn_index(single);
        if (index < 0) begin
          fail($sformatf("%s: the lone response never left", what));
        end else begin
          passed = turn_passed(sent_at[single] + 6, index);
          note($sformatf("%s: lone response passed by %0d responses of other slices, latency %0d",
                         what, passed, latency_of(single)));
          if (passed > turn_bound + turn_ahead) begin
            fail($sformatf("%s: lone response passed by %0d responses of other slices, bound %0d",
                           what, passed, turn_bound + turn_ahead));
          end
        end

        // Two responses
        wait_cycles(100);
        turn_load = 1'b0;
        turn_quiet_port(what);
        pair[0] = send(OP_SNOOP_SHARED, line_address(turn_slice, 11, fresh_tag()), 2);
        pair[1] = send(OP_SNOOP_SHARED, line_address(turn_slice, 12, fresh_tag()), 3);
        turn_sent[turn_slice].push_back(pair[0]);
        turn_sent[turn_slice].push_back(pair[1]);
        wait_cycles(2);
        fork turn_loader(); join_none
        turn_load = 1'b1;
        wait_txn(pair[0], 600);
        wait_txn(pair[1], 600);
        index   = turn_index(pair[0]);
        index_b = turn_index(pair[1]);
        if (index < 0 || index_b < 0) begin
          fail($sformatf("%s: a response of the pair never left", what));
        end else begin
          passed = turn_passed(sent_at[pair[0]] + 6, index);
          note($sformatf("%s: pair passed by %0d and then %0d responses of other slices", what,
                         passed, turn_passed(turn_log[index].launch, index_b)));
          if (passed > turn_bound + turn_ahead) begin
            fail($sformatf("%s: first of two responses passed by %0d responses of other slices, bound %0d",
                           what, passed, turn_bound + turn_ahead));
          end
          passed = turn_passed(turn_log[index].launch, index_b);
          if (passed > turn_bound) begin
            fail($sformatf("%s: second of two responses passed by %0d responses of other slices, bound %0d",
                           what, passed, turn_bound));
          end
        end
        wait_cycles(50);
        turn_load = 1'b0;
      end
    join

    turn_period  = 0;
    rsp_withhold = 1'b0;
    drain();
    turn_watch = 1'b0;

    // Order per slice
    for (int s = 0; s < slice_count; s++) begin
      if (turn_answered[s].size() != turn_sent[s].size()) begin
        fail($sformatf("%s: slice %0d answered %0d of %0d lookups", what, s, turn_answered[s].size(), turn_sent[s].size()));
      end
      for (int i = 0; i < turn_answered[s].size() && i < turn_sent[s].size(); i++) begin
        if (turn_answered[s][i] != turn_sent[s][i]) begin
          fail($sformatf("%s: slice %0d response %0d is TXN %0d, expected TXN %0d in arrival order",
                         what, s, i, turn_answered[s][i], turn_sent[s][i]));
          break;
        end
      end
    end
  endtask

  task automatic test_response_turn();
    int period;
    wait_ready();
    for (int p = 0; p < turn_period_count; p++) begin
      period = turn_periods[p];
      for (int phase = 0; phase < period; phase++) begin
        turn_slice = (3 * (2 * p + phase) + 1) % slice_count;
        turn_case(period, phase);
      end
    end
    check_drained("response turn");
  endtask
