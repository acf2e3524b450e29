// ============================================================================
// sf_tb_waiters.svh  Tracker waits and credit asks of retry waiters
// ============================================================================

  // ==========================================================================
  // Test: a tracker wait ends only on its own entry's response
  // ==========================================================================

  int own_held_sets  = 4;
  int own_burst_sets = 8;

  // Slice 0 holds back-invalidations open on four sets until the test
  // answers them, and eight more whose responses the link holds. A lookup
  // to each of the four sets is sent as the link lets the eight responses
  // go, back to back, so the lookups reach issue and stage 4 beside
  // responses for other entries. Each lookup must enter the retry queue
  // once and replay once, after its own set is answered.
  task automatic test_tracker_wait_own();
    bit [23:0] tag;
    int        txns [$];
    int        waiters [$];
    int        burst_first;

    tag = 24'h071000;
    burst_first = 170 + own_held_sets;
    drain();
    for (int set = 170; set < burst_first + own_burst_sets; set++) begin
      for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(0, set, tag + 24'(w)), w));
    end
    drain();

    // Open back-invalidations
    link_latency = 100000;
    for (int i = 0; i < own_held_sets; i++) txns.push_back(send(OP_RD_SHARED, line_address(0, 170 + i, tag + 24'h10), i % 4));
    foreach (txns[i]) wait_txn(txns[i], 500);
    link_latency = 1;
    bresp_hold = 1'b1;
    for (int i = 0; i < own_burst_sets; i++) txns.push_back(send(OP_RD_SHARED, line_address(0, burst_first + i, tag + 24'h10), i % 4));
    foreach (txns[i]) wait_txn(txns[i], 500);
    wait_cycles(20);
    if (pending_per_slice[0] != own_held_sets + own_burst_sets) begin
      fail($sformatf("own entry: slice 0 has %0d back-invalidations open, expected %0d", pending_per_slice[0], own_held_sets + own_burst_sets));
    end
    reg_write32(REG_RETRIES, 32'h0);

    // Lookups to the open sets beside the burst of other responses
    bresp_release = own_burst_sets;
    for (int i = 0; i < own_held_sets; i++) waiters.push_back(send(OP_SNOOP_SHARED, line_address(0, 170 + i, tag + 24'(i)), i % 4));
    wait_sent(40);
    foreach (waiters[i]) if (done_at.exists(waiters[i])) fail("own entry: a lookup to a set with an open back-invalidation completed");
    bresp_hold = 1'b0;
    for (int i = 0; i < own_held_sets; i++) answer_set(0, 170 + i);
    foreach (waiters[i]) wait_txn(waiters[i], 400);
    link_latency = 200;
    drain();
    check_drained("own entry");
    reg_expect(REG_RETRIES, 32'(own_held_sets), 32'hFFFFFFFF, "RETRIES with each lookup waiting for its own response");
  endtask

  // ==========================================================================
  // Test: a lone credit waiter draws one credit
  // ==========================================================================

  int lone_slot = 41;

  // After a mesh reset, 41 lookups behind a pending set move slice 0's
  // tail to slot 41, where a replacement then waits for a credit. The
  // slice cannot issue while two credits arrive. A slice asks only while it
  // holds fewer credits than its waiters can spend, so the first credit
  // goes to the waiter and the second to slice 1 as a reserve.
  task automatic test_lone_waiter();
    bit [23:0] tag;
    int        waiter;
    int        first;

    tag = 24'h072000;
    drain();
    partner_skewed = 1'b0;
    mesh_reset(16);
    wait_ready();
    for (int set = 180; set < 182; set++) begin
      for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(0, set, tag + 24'(w)), w));
    end
    drain();

    // Tail to the slot
    link_latency = 1;
    bresp_hold = 1'b1;
    void'(send(OP_RD_SHARED, line_address(0, 180, tag + 24'h10), 0));
    for (int i = 0; i < lone_slot; i++) void'(send(OP_SNOOP_SHARED, line_address(0, 180, tag + 24'(i % 4)), i % 4));
    wait_sent(40);
    bresp_hold = 1'b0;
    drain();

    // One waiter, stalled
    link_withhold = 1'b1;
    use_every_credit();
    waiter = send(OP_RD_SHARED, line_address(0, 181, tag + 24'h10), 1);
    wait_sent(30);
    if (done_at.exists(waiter)) fail("lone waiter: the replacement completed without a link credit");
    stall_slices(8'h01, 7);
    first = binv_order.size();
    give_credits(1, 40);
    expect_credits("lone waiter, first credit", 0, "10000000");
    give_credits(1, 40);
    expect_credits("lone waiter, second credit", 0, "11000000");

    rsp_withhold = 1'b0;
    wait_txn(waiter, 400);
    expect_binvs(first, '{0}, '{181}, "lone waiter");
    link_withhold = 1'b0;
    link_latency = 200;
    drain();
    check_drained("lone waiter");
    check_link_credits("lone waiter");
  endtask

  // ==========================================================================
  // Test: credit waiters after the retry queue wraps
  // ==========================================================================

  int wrap_head  = 60;
  int wrap_chain = 51;

  // After a mesh reset slice 7's tail goes to slot 60, a lookup waits there
  // on a set held open, and a second chain takes the tail around to slot
  // 48. Replacements then wait for credits in slots 48 and 50, with a
  // lookup behind the first in slot 49, and slice 3 waits with a request
  // that arrived between them. With slices 3 and 7 stalled, single credits
  // must go in age order: slot 48, slice 3, slot 50.
  task automatic test_wrapped_waiters();
    bit [23:0] tag;
    int        txns [$];
    int        first;
    longint    reset_end;

    tag = 24'h073000;
    drain();
    partner_skewed = 1'b0;
    mesh_reset(16);
    reset_end = cycle;
    wait_ready();
    for (int set = 190; set < 195; set++) begin
      for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(7, set, tag + 24'(w)), w));
    end
    for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(3, 193, tag + 24'(w)), w));
    drain();

    // Tail to the head slot
    link_latency = 1;
    bresp_hold = 1'b1;
    void'(send(OP_RD_SHARED, line_address(7, 190, tag + 24'h10), 0));
    for (int i = 0; i < wrap_head; i++) void'(send(OP_SNOOP_SHARED, line_address(7, 190, tag + 24'(i % 4)), i % 4));
    wait_sent(40);
    bresp_hold = 1'b0;
    drain();

    // Head held, tail around to slot 48
    link_latency = 100000;
    txns.push_back(send(OP_RD_SHARED, line_address(7, 191, tag + 24'h10), 0));
    wait_txn(txns[0], 300);
    void'(send(OP_SNOOP_SHARED, line_address(7, 191, tag + 24'd1), 1));
    wait_sent(20);
    link_latency = 1;
    bresp_hold = 1'b1;
    void'(send(OP_RD_SHARED, line_address(7, 192, tag + 24'h10), 0));
    for (int i = 0; i < wrap_chain; i++) void'(send(OP_SNOOP_SHARED, line_address(7, 192, tag + 24'(i % 4)), i % 4));
    wait_sent(40);
    bresp_hold = 1'b0;
    for (int waited = 0; waited < 2000 && outstanding.size() > 1; waited++) @(posedge clk_mesh);
    if (outstanding.size() != 1) fail($sformatf("wrapped waiters: %0d lookups open behind the chains, expected 1", outstanding.size()));

    // Every link credit spent
    link_latency = 200;
    link_withhold = 1'b1;
    use_every_credit();

    // Waiters in slots 48 to 50 and in slice 3. The stamp counter starts
    // with the reset, and the waiters are sent well clear of its wrap, so
    // that their stamps rise in arrival order.
    while ((cycle - reset_end) % 2048 < 16 || (cycle - reset_end) % 2048 > 1024) @(posedge clk_mesh);
    note($sformatf("wrapped waiters sent from %0d cycles after the reset", cycle - reset_end));
    txns.delete();
    txns.push_back(send(OP_RD_SHARED, line_address(7, 193, tag + 24'h10), 0));
    wait_cycles(6);
    txns.push_back(send(OP_SNOOP_SHARED, line_address(7, 193, tag + 24'd1), 1));
    wait_cycles(6);
    txns.push_back(send(OP_RD_SHARED, line_address(3, 193, tag + 24'h10), 2));
    wait_cycles(6);
    txns.push_back(send(OP_RD_SHARED, line_address(7, 194, tag + 24'h10), 3));
    wait_sent(30);
    foreach (txns[i]) if (done_at.exists(txns[i])) fail("wrapped waiters: a waiter completed without a link credit");
    stall_slices(8'h88, 6);
    first = binv_order.size();
    give_credits(1, 40);
    expect_credits("wrapped waiters, first credit", 0, "00000001");
    give_credits(1, 40);
    expect_credits("wrapped waiters, second credit", 0, "00010001");
    give_credits(1, 40);
    expect_credits("wrapped waiters, third credit", 0, "00010002");

    rsp_withhold = 1'b0;
    foreach (txns[i]) wait_txn(txns[i], 600);
    expect_binvs_per_slice(first, '{7, 3, 7}, '{193, 193, 194}, "wrapped waiters");
    link_withhold = 1'b0;
    answer_set(7, 191);
    drain();
    check_drained("wrapped waiters");
    check_link_credits("wrapped waiters");
  endtask
