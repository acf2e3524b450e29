// ============================================================================
// sf_tb_credits.svh  Link credit tests
// ============================================================================

  // ==========================================================================
  // Credit helpers
  // ==========================================================================

  // Lines of a set, with tags that no other slice uses
  function automatic bit [34:0] own_line(int slice, int set, bit [23:0] tag_base, int index);
    return line_address(slice, set, tag_base + 24'(16 * slice + index));
  endfunction

  task automatic fill_own(int slice, int set, bit [23:0] tag_base);
    int txn;
    for (int w = 0; w < way_count; w++) txn = send(OP_RD_SHARED, own_line(slice, set, tag_base, w), w);
    wait_txn(txn);
  endtask

  // Sets first_set and up of every slice, all at once
  task automatic fill_sets(int first_set, int count, bit [23:0] tag_base);
    for (int set = first_set; set < first_set + count; set++) begin
      for (int w = 0; w < way_count; w++) begin
        for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, own_line(s, set, tag_base, w), w));
      end
    end
    drain();
  endtask

  // A replacement miss to a full set
  function automatic int replace(int slice, int set, bit [23:0] tag_base);
    return send(OP_RD_SHARED, own_line(slice, set, tag_base, 8), slice % 4);
  endfunction

  // Stops the issue of the slices in mask. The mesh stop holds back its
  // response credits, the absorbing slice's lookups fill the merge and the
  // output queue, and four lookups fill the response queue of every other
  // slice in mask. More would stop the request port.
  int stall_set = 98;

  task automatic stall_slices(bit [7:0] mask, int absorber);
    int spend [$];
    rsp_withhold = 1'b1;
    wait_cycles(20);
    for (int i = rsp_credits; i > 0; i--) begin
      spend.push_back(send(OP_SNOOP_SHARED, line_address(absorber, stall_set, 24'h0F0000 + 24'(i)), 0));
    end
    foreach (spend[i]) wait_txn(spend[i], 300);
    for (int i = 0; i < 12; i++) void'(send(OP_SNOOP_SHARED, line_address(absorber, stall_set, 24'h0F1000 + 24'(i)), 0));
    wait_sent(20);
    for (int s = 0; s < slice_count; s++) begin
      if (mask[s] && s != absorber) begin
        for (int i = 0; i < 4; i++) void'(send(OP_SNOOP_SHARED, line_address(s, stall_set, 24'h0F2000 + 24'(i)), 0));
      end
    end
    wait_sent(20);
  endtask

  // A batch of credit pulses from the link, one per cycle
  task automatic give_credits(int count, int settle);
    link_burst = count;
    wait_cycles(count + settle);
  endtask

  // Back-invalidations from first on, as slice and set in order
  task automatic expect_binvs(int first, int slices [$], int sets [$], string what);
    if (binv_order.size() - first != slices.size()) begin
      fail($sformatf("%s: %0d back-invalidations sent, expected %0d", what, binv_order.size() - first, slices.size()));
    end
    for (int i = 0; i < slices.size() && first + i < binv_order.size(); i++) begin
      if (binv_table[binv_order[first + i]].slice != slices[i] || set_of(binv_table[binv_order[first + i]].la) != sets[i]) begin
        fail($sformatf("%s: back-invalidation %0d from slice %0d set %0d, expected slice %0d set %0d", what, i,
                       binv_table[binv_order[first + i]].slice, set_of(binv_table[binv_order[first + i]].la), slices[i], sets[i]));
      end
    end
  endtask

  // Back-invalidations from first on, in the given order within each slice
  // and in any order between slices
  task automatic expect_binvs_per_slice(int first, int slices [$], int sets [$], string what);
    if (binv_order.size() - first != slices.size()) begin
      fail($sformatf("%s: %0d back-invalidations sent, expected %0d", what, binv_order.size() - first, slices.size()));
    end
    for (int s = 0; s < slice_count; s++) begin
      int expected [$];
      int seen [$];
      foreach (slices[i]) if (slices[i] == s) expected.push_back(sets[i]);
      for (int i = first; i < binv_order.size(); i++) begin
        if (binv_table[binv_order[i]].slice == s) seen.push_back(set_of(binv_table[binv_order[i]].la));
      end
      if (seen != expected) begin
        fail($sformatf("%s: slice %0d sent sets %p, expected %p", what, s, seen, expected));
      end
    end
  endtask

  // ==========================================================================
  // Test: stamps 10 and 12 in one slice, 11 in another
  // ==========================================================================

  // Slice 0 waits with the requests of stamps 10 and 12 and slice 1 with 11,
  // sent in consecutive cycles. Credits then arrive in consecutive cycles,
  // so the second and third reach the manager while the first grant is on
  // its way to slice 0.
  task automatic order_waiters(int set, ref int txns [$]);
    txns.delete();
    txns.push_back(replace(0, set, 24'h060000));
    txns.push_back(replace(1, set, 24'h060000));
    txns.push_back(replace(0, set + 1, 24'h060000));
    wait_sent(40);
    foreach (txns[i]) if (done_at.exists(txns[i])) fail("credit order: a waiter completed without a link credit");
  endtask

  task automatic test_credit_order();
    int txns [$];
    int first;

    wait_ready();
    for (int set = 40; set < 46; set++) begin
      fill_own(0, set, 24'h060000);
      fill_own(1, set, 24'h060000);
    end
    wait_cycles(30);
    link_withhold = 1'b1;
    use_every_credit();

    // Three credits: 10, then 11, then 12 once slice 0 asks for it
    order_waiters(40, txns);
    first = binv_order.size();
    give_credits(3, 60);
    expect_binvs(first, '{0, 1, 0}, '{40, 40, 41}, "three credits");
    foreach (txns[i]) wait_txn(txns[i], 200);
    expect_credits("three credits spent", 0, "00000000");

    // Two credits: stamp 10 takes one, 11 the other, 12 waits
    order_waiters(42, txns);
    first = binv_order.size();
    give_credits(2, 60);
    expect_binvs(first, '{0, 1}, '{42, 42}, "two credits");
    if (done_at.exists(txns[2])) fail("credit order: stamp 12 completed with two credits given");
    expect_credits("stamp 12 waits", 0, "00000000");
    give_credits(1, 40);
    expect_binvs(first, '{0, 1, 0}, '{42, 42, 43}, "a third credit");
    foreach (txns[i]) wait_txn(txns[i], 200);

    // Slices 0 and 1 cannot issue, so the credits stay held and the
    // registers show where each went
    order_waiters(44, txns);
    stall_slices(8'h03, 7);
    first = binv_order.size();
    give_credits(3, 40);
    expect_credits("three credits held", 0, "21000000");
    if (binv_order.size() != first) fail("credit order: a stalled slice sent a back-invalidation");
    rsp_withhold = 1'b0;
    foreach (txns[i]) wait_txn(txns[i], 400);
    // Both slices hold their credits when the stall ends, so the order
    // between them is free at the port. Only slice 0's own order is judged.
    expect_binvs_per_slice(first, '{0, 1, 0}, '{44, 44, 45}, "three credits held, then spent");
    link_withhold = 1'b0;
    drain();
    check_drained("credit order");
    check_link_credits("credit order");
  endtask

  // ==========================================================================
  // Test: two credits held while an older request elsewhere asks
  // ==========================================================================

  // Slice 1's request O waits for a tracker entry, so it does not ask.
  // Slice 0's younger requests A and B then take two credits and cannot
  // spend them. When a tracker entry of slice 1 frees, O asks. Slice 0 can
  // spend both of its credits, so it keeps them, and the next credit from
  // the link goes to O.
  task automatic test_credit_two_held();
    int     older;
    int     spare;
    int     younger [$];
    int     first;
    int     waited;

    wait_ready();
    for (int k = 0; k < tracker_count + 2; k++) fill_own(1, 100 + k, 24'h061000);
    for (int s = 0; s < slice_count; s++) if (s != 1) fill_own(s, 100, 24'h061000);
    fill_own(0, 101, 24'h061000);
    fill_own(0, 102, 24'h061000);
    wait_cycles(30);

    // Every tracker entry of slice 1 pending, responses held at the link
    link_latency = 1;
    bresp_hold = 1'b1;
    for (int k = 0; k < tracker_count; k++) void'(replace(1, 100 + k, 24'h061000));
    waited = 0;
    while (pending_per_slice[1] < tracker_count && waited < 400) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (pending_per_slice[1] != tracker_count) fail($sformatf("two held: slice 1 has %0d back-invalidations open", pending_per_slice[1]));
    wait_cycles(20);

    // Slice 1 spends its reserve on an entry freed for it, the others on
    // replacements of their own
    link_withhold = 1'b1;
    spare = replace(1, 100 + tracker_count, 24'h061000);
    wait_cycles(30);
    bresp_release = 1;
    wait_txn(spare, 300);
    for (int s = 0; s < slice_count; s++) if (s != 1) void'(replace(s, 100, 24'h061000));
    wait_sent(60);
    if (link_credits_out != 0) fail($sformatf("two held: %0d link credits left in the block", link_credits_out));

    // O, then A and B
    older = replace(1, 101 + tracker_count, 24'h061000);
    wait_sent(20);
    younger.push_back(send(OP_RD_OWN, own_line(0, 101, 24'h061000, 8), 1));
    younger.push_back(send(OP_RD_OWN, own_line(0, 101 + 1, 24'h061000, 8), 2));
    wait_sent(30);
    stall_slices(8'h41, 6);
    first = binv_order.size();
    give_credits(2, 40);
    expect_credits("two credits for the younger slice", 0, "20000000");

    // O asks once an entry frees, and slice 0 keeps both credits
    bresp_release = 1;
    wait_cycles(40);
    expect_credits("older request asks", 0, "20000000");
    if (binv_order.size() != first) fail("two held: a back-invalidation left before the older request had a credit");
    give_credits(1, 60);
    expect_binvs(first, '{1}, '{101 + tracker_count}, "older request");
    rsp_withhold = 1'b0;
    bresp_hold = 1'b0;
    foreach (younger[i]) wait_txn(younger[i], 400);
    expect_binvs(first, '{1, 0, 0}, '{101 + tracker_count, 101, 102}, "younger requests after the stall");
    link_withhold = 1'b0;
    link_latency = 200;
    drain();
    check_drained("two held");
    check_link_credits("two held");
  endtask

  // ==========================================================================
  // Test: recall of held credits
  // ==========================================================================

  task automatic test_credit_recall();
    int        waiters [$];
    int        asker;
    int        first;
    bit [31:0] word;

    wait_ready();
    fill_own(2, 110, 24'h065000);
    fill_own(2, 111, 24'h065000);
    fill_own(7, 110, 24'h065000);
    fill_own(3, 112, 24'h065000);
    fill_own(3, 113, 24'h065000);
    wait_cycles(30);

    // Slice 2 holds two credits that it can spend, six slices a reserve
    link_withhold = 1'b1;
    use_every_credit();
    waiters.push_back(replace(2, 110, 24'h065000));
    waiters.push_back(replace(2, 111, 24'h065000));
    wait_sent(30);
    stall_slices(8'h7F, 6);
    first = binv_order.size();
    give_credits(2, 40);
    expect_credits("two held", 0, "00200000");
    give_credits(6, 40);
    expect_credits("reserves beside two held", 0, "11211110");

    // Slice 7 asks: the reserves come back and one serves it, slice 2
    // keeps its two, and the rest go out again as reserves
    asker = replace(7, 110, 24'h065000);
    for (int waited = 0; waited < 300 && binv_order.size() == first; waited++) @(posedge clk_mesh);
    expect_binvs(first, '{7}, '{110}, "recalled reserve");
    wait_cycles(30);
    expect_credits("reserves after the recall", 0, "11211100");
    rsp_withhold = 1'b0;
    wait_txn(asker, 400);
    foreach (waiters[i]) wait_txn(waiters[i], 400);
    expect_binvs(first, '{7, 2, 2}, '{110, 110, 111}, "two held, then spent");
    link_withhold = 1'b0;
    drain();
    check_drained("recall");
    check_link_credits("recall");

    // Slice 3 holds two credits. A tag flip in the set of its older waiter
    // makes that waiter's replay repair the way instead of spending its
    // credit, which then goes back to the pool. Two credits still serve
    // both waiters, the older first.
    link_withhold = 1'b1;
    use_every_credit();
    waiters.delete();
    waiters.push_back(replace(3, 112, 24'h065000));
    waiters.push_back(replace(3, 113, 24'h065000));
    wait_sent(30);
    stall_slices(8'h48, 6);
    first = binv_order.size();
    give_credits(2, 40);
    expect_credits("two held before the flip", 0, "00020000");
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    word = model.stored_word(3, 112, 0);
    sf_tb_pkg::sram_flip_set  = 8'd112;
    sf_tb_pkg::sram_flip_word = word;
    sf_tb_pkg::sram_flip_mask = 32'h1;
    wait_cycles(4);
    if (sf_tb_pkg::sram_flip_mask != 32'd0) fail($sformatf("recall: no tag macro held %h at set 112", word));
    sf_tb_pkg::sram_flip_mask = 32'd0;
    model.ways[3][112][0].upset ^= 32'h1;
    rsp_withhold = 1'b0;
    foreach (waiters[i]) wait_txn(waiters[i], 400);
    expect_binvs(first, '{3, 3}, '{112, 113}, "two credits after a returned one");
    expect_log(1'b1, 1'b0, 3, 112, 0, "tag flip under a held credit");
    expect_credits("returned credit spent again", 0, "00000000");
    link_withhold = 1'b0;
    drain();
    check_drained("returned credit");
    check_link_credits("returned credit");
  endtask

  // ==========================================================================
  // Test: mesh reset with two credits held
  // ==========================================================================

  task automatic test_credit_reset();
    int        waiters [$];
    int        first_txn;
    int        first;
    longint    binv_before;
    bit [31:0] credits;

    wait_ready();
    fill_own(4, 120, 24'h066000);
    fill_own(4, 121, 24'h066000);
    wait_cycles(30);
    link_withhold = 1'b1;
    use_every_credit();
    waiters.push_back(replace(4, 120, 24'h066000));
    waiters.push_back(replace(4, 121, 24'h066000));
    wait_sent(30);
    stall_slices(8'h50, 6);
    give_credits(2, 40);
    expect_credits("two held before the reset", 0, "00002000");

    // Traffic on other slices, which stops at their full response queues
    traffic_slice_mask = 8'h2F;
    traffic_set_base   = 0;
    traffic_sets       = 16;
    traffic_hit_pct    = 40;
    traffic_stop       = 1'b0;
    fork
      traffic(100000);
    join_none
    wait_cycles(200);
    traffic_stop = 1'b1;
    note($sformatf("credit reset: mesh reset with two credits held by slice 4, %0d lookups and %0d back-invalidations open",
                   outstanding.size(), bresp_queue.size()));
    rsp_withhold  = 1'b0;
    link_withhold = 1'b0;
    mesh_reset(16);

    // A lookup and a register read in the first cycles after the reset
    fork
      first_txn = send(OP_RD_SHARED, own_line(4, 120, 24'h066000, 0), 1);
      reg_read32(REG_CREDITS, credits);
    join
    traffic_stop       = 1'b0;
    traffic_slice_mask = 8'hFF;
    decode_credits(credits);
    for (int s = 0; s < slice_count; s++) begin
      if (credit_held[s] > 1) fail($sformatf("credit reset: slice %0d holds %0d credits in the first read after the reset", s, credit_held[s]));
    end
    if (credit_pool + credit_held_total > link_depth) fail($sformatf("credit reset: CREDITS %h after the reset counts more than the link's %0d", credits, link_depth));
    wait_txn(first_txn);
    if (sent_at[first_txn] != req_first_credit + 1) begin
      fail($sformatf("credit reset: first request sent at %0d, first credit seen at %0d", sent_at[first_txn], req_first_credit));
    end
    wait_ready();
    check_link_credits("after the reset");

    // The first replacement miss after the reset finds its reserve
    fill_own(4, 122, 24'h066000);
    wait_cycles(10);
    first = binv_order.size();
    first_txn = replace(4, 122, 24'h066000);
    wait_txn(first_txn);
    if (latency_of(first_txn) != 8 || binv_order.size() != first + 1) begin
      fail($sformatf("credit reset: first replacement after the reset answered in %0d cycles with %0d back-invalidations, expected 8 and 1",
                     latency_of(first_txn), binv_order.size() - first));
    end

    // A reset while eight granted credits are spent, some of their
    // back-invalidations in the merge. None of them leaves afterwards.
    for (int s = 0; s < slice_count; s++) fill_own(s, 123, 24'h066000);
    wait_cycles(30);
    link_withhold = 1'b1;
    use_every_credit();
    for (int i = 0; i < slice_count; i++) void'(replace(slice_order[i], 123, 24'h066000));
    wait_sent(40);
    binv_before = binvs_total;
    link_burst = 8;
    wait_cycles(12);
    note($sformatf("credit reset: mesh reset %0d back-invalidations into a burst of eight", binvs_total - binv_before));
    link_withhold = 1'b0;
    mesh_reset(16);
    wait_ready();
    check_drained("reset in a burst");
    check_link_credits("after the reset in a burst");

    // Two credits again, spent at once
    fill_own(4, 120, 24'h066000);
    fill_own(4, 121, 24'h066000);
    wait_cycles(30);
    link_withhold = 1'b1;
    use_every_credit();
    waiters.delete();
    waiters.push_back(replace(4, 120, 24'h066000));
    waiters.push_back(replace(4, 121, 24'h066000));
    wait_sent(30);
    first = binv_order.size();
    give_credits(2, 60);
    expect_binvs(first, '{4, 4}, '{120, 121}, "two credits after the reset");
    link_withhold = 1'b0;
    drain();
    check_drained("credit reset");
    check_link_credits("credit reset");
  endtask

  // ==========================================================================
  // Test: links of few and of many credits
  // ==========================================================================

  // At each depth: the reserves after reset, eight waiters served in age
  // order while the link's credits circulate, and a load of replacements
  task automatic credit_depth(int depth);
    int     waiters [$];
    int     expected [$];
    int     first;
    int     slice;
    int     set;
    longint start;
    longint binv_before;
    longint sent;
    real    share;

    link_depth = depth;
    link_latency = 40;
    mesh_reset(16);
    wait_ready();
    fill_sets(130, 8, 24'h067000);

    link_withhold = 1'b1;
    use_every_credit();
    first = binv_order.size();
    for (int i = 0; i < slice_count; i++) begin
      waiters.push_back(replace(slice_order[i], 130, 24'h067000));
      wait_cycles(2);
    end
    wait_sent(40);
    foreach (waiters[i]) if (done_at.exists(waiters[i])) fail($sformatf("depth %0d: a waiter completed without a link credit", depth));
    link_withhold = 1'b0;
    foreach (waiters[i]) wait_txn(waiters[i], 2000);
    foreach (slice_order[i]) expected.push_back(slice_order[i]);
    expect_binv_slices(first, expected, $sformatf("depth %0d", depth));

    // Three replacements in four, over seven sets of every slice
    start = cycle;
    binv_before = binvs_total;
    share = 0.0;
    sent = 0;
    while (sent < 40 * depth) begin
      @(posedge clk_mesh);
      while (req_queue.size() < 4 && sent < 40 * depth) begin
        slice = stimulus_random.range(7);
        set   = 131 + stimulus_random.range(6);
        share += 0.75;
        if (share >= 1.0) begin
          share -= 1.0;
          void'(send(OP_RD_OWN, line_address(slice, set, fresh_tag()), stimulus_random.range(3)));
        end else begin
          void'(send(OP_SNOOP_SHARED, model.line_of_way(slice, set, stimulus_random.range(3)), stimulus_random.range(3)));
        end
        sent++;
      end
    end
    drain();
    note($sformatf("depth %0d: %0d back-invalidations in %0d cycles", depth, binvs_total - binv_before, cycle - start));
    check_drained($sformatf("depth %0d", depth));
    check_link_credits($sformatf("depth %0d", depth));
    link_latency = 200;
  endtask

  // The last depth stays for the runs chained after this one
  task automatic test_credit_depths();
    string list;
    int    value;
    if (!$value$plusargs("depths=%s", list)) list = "1,2,5,16,8";
    value = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        credit_depth(value);
        value = 0;
      end else begin
        value = 10 * value + int'(list[i]) - 48;
      end
    end
  endtask

  // ==========================================================================
  // Test: bursts of credits with two waiters in every slice
  // ==========================================================================

  // Each slice's two back-invalidations from first on, the older set first
  task automatic expect_pairs(int first, int set, string what);
    int sets [$];
    for (int s = 0; s < slice_count; s++) begin
      slice_binv_sets(s, first, sets);
      if (sets.size() != 2 || sets[0] != set || sets[1] != set + 1) begin
        fail($sformatf("%s: slice %0d sent back-invalidations for %0d sets, expected sets %0d then %0d", what, s, sets.size(), set, set + 1));
      end
    end
  endtask

  task automatic two_per_slice(int set, ref int txns [$]);
    txns.delete();
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(replace(slice_order[i], set, 24'h068000));
      wait_cycles(1);
    end
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(replace(slice_order_b[i], set + 1, 24'h068000));
      wait_cycles(1);
    end
    wait_sent(60);
    foreach (txns[i]) if (done_at.exists(txns[i])) fail("credit bursts: a waiter completed without a link credit");
  endtask

  // A link of 24 credits, which stays for the runs chained after this one
  task automatic test_credit_bursts();
    int txns [$];
    int expected [$];
    int first;

    link_depth = 24;
    mesh_reset(16);
    wait_ready();
    fill_sets(150, 5, 24'h068000);
    link_withhold = 1'b1;
    use_every_credit();
    foreach (slice_order[i]) expected.push_back(slice_order[i]);

    // Sixteen credits with the issue stopped: every slice holds two
    two_per_slice(150, txns);
    stall_slices(8'hFF, 0);
    first = binv_order.size();
    give_credits(16, 40);
    expect_credits("sixteen credits held", 0, "22222222");
    if (binv_order.size() != first) fail("credit bursts: a stalled slice sent a back-invalidation");
    rsp_withhold = 1'b0;
    foreach (txns[i]) wait_txn(txns[i], 500);
    expect_pairs(first, 150, "sixteen held");

    // Sixteen credits in consecutive cycles: the older waiters first, in
    // age order, and each slice's two in arrival order
    use_every_credit();
    two_per_slice(152, txns);
    first = binv_order.size();
    give_credits(16, 60);
    foreach (txns[i]) wait_txn(txns[i], 500);
    expect_binv_slices(first, expected, "older of two per slice");
    expect_pairs(first, 152, "sixteen in a burst");

    // Twenty-four credits for eight waiters: one each in age order, then
    // one reserve each and none beyond
    use_every_credit();
    txns.delete();
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(replace(slice_order[i], 154, 24'h068000));
      wait_cycles(1);
    end
    wait_sent(60);
    first = binv_order.size();
    give_credits(24, 60);
    foreach (txns[i]) wait_txn(txns[i], 500);
    expect_binv_slices(first, expected, "twenty-four credits");
    if (binv_order.size() != first + 8) fail($sformatf("credit bursts: %0d back-invalidations for eight waiters", binv_order.size() - first));
    expect_credits("reserves after twenty-four credits", 8, "11111111");
    link_withhold = 1'b0;
    drain();
    check_drained("credit bursts");
    check_link_credits("credit bursts");
  endtask

  // ==========================================================================
  // Test: entries one flip from the poisoned word
  // ==========================================================================

  // A line of tag 0xFF_FFFF held shared or exclusive by one agent, or made
  // invalid by its evict, is flipped once in the tag macro. Flips that bring
  // the word one bit from the poisoned word poison the way (interface
  // datasheet, section 4.5); the last two cases are state errors.
  int        neighbour_set = 197;
  int        neighbour_kind [8]  = '{0, 0, 1, 1, 2, 2, 0, 2};
  int        neighbour_agent [8] = '{0, 1, 2, 3, 0, 1, 0, 2};
  int        neighbour_bit [8]   = '{26, 25, 28, 24, 24, 25, 27, 29};
  bit        neighbour_poison [8] = '{1, 1, 1, 1, 1, 1, 0, 0};

  task automatic test_poison_neighbours();
    bit [34:0] line;
    bit [31:0] word;
    bit [31:0] expected_word;
    bit [31:0] flip;
    int        txn;
    int        first;
    int        agent;
    int        state;
    int        way;
    longint    errors_before;

    wait_ready();
    reg_write32(REG_ERR_COUNT, 32'h0);
    errors_before = model.error_count;
    for (int c = 0; c < slice_count; c++) begin
      line  = line_address(c, neighbour_set, 24'hFF_FFFF);
      agent = neighbour_agent[c];
      state = (neighbour_kind[c] == 1) ? STATE_E : STATE_S;
      txn = send(neighbour_kind[c] == 1 ? OP_RD_OWN : OP_RD_SHARED, line, agent);
      wait_txn(txn);
      if (neighbour_kind[c] == 2) begin
        txn = send(OP_EVICT, line, agent);
        wait_txn(txn);
        state = STATE_I;
      end
      wait_cycles(10);

      // The word as the datasheet lays it out, then one bit flipped
      expected_word = 32'h00FF_FFFF | (32'(state) << 24);
      if (state != STATE_I) expected_word |= 32'h1 << (26 + agent);
      way = -1;
      for (int w = way_count - 1; w >= 0; w--) begin
        if (model.ways[c][neighbour_set][w].tag == 24'hFF_FFFF && model.ways[c][neighbour_set][w].state == state) way = w;
      end
      if (way < 0) begin
        fail($sformatf("poison neighbours: case %0d, the reference model holds no entry of tag FFFFFF", c));
        continue;
      end
      word = model.stored_word(c, neighbour_set, way);
      if (word != expected_word) fail($sformatf("poison neighbours: case %0d stored %h, expected %h", c, word, expected_word));
      flip = 32'h1 << neighbour_bit[c];
      if (($countones((word ^ flip) ^ POISON_WORD) == 1) != neighbour_poison[c]) begin
        fail($sformatf("poison neighbours: case %0d flips %h to %h, not the planned distance from the poisoned word", c, word, word ^ flip));
      end
      sf_tb_pkg::sram_flip_set  = 8'(neighbour_set);
      sf_tb_pkg::sram_flip_word = word;
      sf_tb_pkg::sram_flip_mask = flip;
      wait_cycles(4);
      if (sf_tb_pkg::sram_flip_mask != 32'd0) fail($sformatf("poison neighbours: no tag macro held %h at set %0d", word, neighbour_set));
      sf_tb_pkg::sram_flip_mask = 32'd0;
      model.ways[c][neighbour_set][way].upset ^= flip;

      // The next lookup finds it
      reg_write32(REG_ERR_LOG, 32'h1);
      model.clear_log();
      first = binv_order.size();
      txn = send(OP_SNOOP_SHARED, line, (agent + 1) % 4);
      wait_txn(txn, 1000);
      expect_log(1'b1, !neighbour_poison[c], c, neighbour_set, way, $sformatf("poison neighbours case %0d", c));
      if (neighbour_poison[c]) begin
        if (!poison_flags(txn)) fail($sformatf("poison neighbours: case %0d answered %h, expected ERROR and SNOOP 1111", c, done_data[txn]));
        if (binv_order.size() != first) fail($sformatf("poison neighbours: case %0d sent a back-invalidation", c));
      end else begin
        wait_cycles(20);
        if (binv_order.size() != first + 1 || binv_table[binv_order[first]].la != line || binv_table[binv_order[first]].agents != 4'b1111) begin
          fail($sformatf("poison neighbours: case %0d did not back-invalidate %h at all four agents", c, line));
        end
      end

      note($sformatf("poison neighbours: case %0d, word %h flipped to %h, %s", c, word, word ^ flip,
                     neighbour_poison[c] ? "poisoned" : "state repair"));
    end

    // A read of each line afterwards. These come last, because a new entry
    // of the tag could repeat the word of a later case in another slice.
    for (int c = 0; c < slice_count; c++) begin
      txn = send(OP_RD_SHARED, line_address(c, neighbour_set, 24'hFF_FFFF), (neighbour_agent[c] + 2) % 4);
      wait_txn(txn, 1000);
    end
    drain();
    check_drained("poison neighbours");
    reg_expect(REG_ERR_COUNT, 32'(model.error_count - errors_before), 32'hFFFFFFFF, "repairs of the neighbour cases");
    if (model.error_count - errors_before != 8) fail($sformatf("poison neighbours: the reference model made %0d repairs, expected 8", model.error_count - errors_before));
    check_link_credits("poison neighbours");
  endtask
