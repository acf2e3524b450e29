// ============================================================================
// sf_tb_inject.svh  INJECT rewritten while an injection is armed
// ============================================================================

  // ==========================================================================
  // Test: rewrite of an armed injection
  // ==========================================================================

  // The model arms the slice that INJECT names when [8] is set with kind 1
  // or 2, and no other
  function automatic void inject_model(bit [31:0] value);
    for (int s = 0; s < slice_count; s++) model.arm(s, 0);
    if (value[8] && (value[4:3] == 2'd1 || value[4:3] == 2'd2)) model.arm(int'(value[2:0]), int'(value[4:3]));
  endfunction

  task automatic inject_set(bit [31:0] value);
    reg_write32(REG_INJECT, value);
    inject_model(value);
  endtask

  function automatic void expect_answer(int txn, bit hit, int prior, bit [3:0] snoop, bit error, string what);
    bit [31:0] data;
    if (!done_at.exists(txn)) begin
      fail($sformatf("%s: TXN %0d not answered", what, txn));
      return;
    end
    data = done_data[txn];
    if (data[22] != hit || int'(data[21:20]) != prior || data[19:16] != snoop || data[23] != error) begin
      fail($sformatf("%s: HIT %b PRIOR %0d SNOOP %b ERROR %b, expected HIT %b PRIOR %0d SNOOP %b ERROR %b",
                     what, data[22], data[21:20], data[19:16], data[23], hit, prior, snoop, error));
    end
  endfunction

  // Four lines held S by agent 0
  task automatic inject_fill(int slice, int set, bit [23:0] tag_base);
    int txn;
    for (int w = 0; w < way_count; w++) txn = send(OP_RD_SHARED, line_address(slice, set, tag_base + 24'(w)), 0);
    wait_txn(txn);
  endtask

  // A hit by agent 2 adds its presence bit, so it writes the entry. A snoop
  // of the same line then reads the written word back.
  task automatic write_and_probe(int slice, int set, bit [23:0] tag, string what);
    int txn;
    txn = send(OP_RD_SHARED, line_address(slice, set, tag), 2);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, {what, ", writing hit"});
    txn = send(OP_SNOOP_SHARED, line_address(slice, set, tag), 0);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, {what, ", snoop of the written line"});
  endtask

  // Slice 1 armed for a tag error, then INJECT rewritten so that slice 1 is
  // no longer armed. Its next write must be stored with good parity.
  task automatic disarm_case(int set, bit [31:0] rewrite, int gap, string what);
    inject_fill(1, set, 24'h000C00);
    inject_set(32'h109);
    inject_set(rewrite);
    reg_expect(REG_INJECT, rewrite, 32'h11F, {what, ", INJECT after the rewrite"});
    wait_cycles(gap);
    write_and_probe(1, set, 24'h000C00, what);
  endtask

  // The datasheet puts a register write in effect within 4 cycles of
  // reg_ack rising, so the first lookup is sampled at the fourth mesh edge
  // after it and the others follow one a cycle
  task automatic rewrite_before_lookups(bit [31:0] rewrite, bit [34:0] lines [$], ref int txns [$]);
    longint ack_cycle;
    fork
      reg_write32(REG_INJECT, rewrite);
      begin
        wait (reg_ack === 1'b1);
        ack_cycle = cycle;
        wait_cycles(2);
        #(period_ns * 0.3);
        inject_model(rewrite);
        foreach (lines[i]) txns.push_back(send(OP_RD_SHARED, lines[i], (i == 0) ? 2 : 0));
      end
    join
    foreach (txns[i]) begin
      wait_txn(txns[i]);
      if (sent_at[txns[i]] != ack_cycle + 3 + i) begin
        fail($sformatf("INJECT rewrite: lookup %0d sampled %0d cycles after reg_ack rose, planned %0d",
                       i, sent_at[txns[i]] - ack_cycle, 3 + i));
      end
    end
    note($sformatf("INJECT rewrite %h: reg_ack rose at cycle %0d, writing lookups sampled from cycle %0d",
                   rewrite, ack_cycle, ack_cycle + 3));
  endtask

  // Slice 4 set 32 stays poisoned, and ERR_LOG and ERR_COUNT keep this
  // test's repairs, so a test that expects them clear must run before it.
  task automatic test_inject_rewrite();
    int        txn;
    int        first;
    int        found;
    longint    started;
    bit [34:0] lines [$];
    int        txns [$];
    bit [34:0] repaired;
    int        way;

    wait_ready();
    started = cycle;
    link_latency = 20;
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    reg_write32(REG_ERR_COUNT, 32'h0);

    // Disarm by INJECT 0 and by [8] clear
    disarm_case(30, 32'h000, 10, "INJECT 0 after an arm of slice 1");
    disarm_case(31, 32'h009, 200, "INJECT 0x009 after an arm of slice 1");

    // Arm of slice 4 while slice 1 is armed
    inject_fill(1, 32, 24'h000C00);
    inject_set(32'h109);
    lines.push_back(line_address(1, 32, 24'h000C00));
    lines.push_back(line_address(4, 32, 24'h000C10));
    lines.push_back(line_address(4, 33, 24'h000C10));
    rewrite_before_lookups(32'h10C, lines, txns);
    expect_answer(txns[0], 1'b1, STATE_S, 4'b0000, 1'b0, "slice 1 after INJECT 0x10C, writing hit");
    expect_answer(txns[1], 1'b0, STATE_I, 4'b0000, 1'b0, "slice 4 armed by INJECT 0x10C, allocating miss");
    expect_answer(txns[2], 1'b0, STATE_I, 4'b0000, 1'b0, "slice 4, the allocating miss a cycle later");
    way = model.hit_way(4, 32, 24'h000C10);
    txn = send(OP_SNOOP_SHARED, lines[0], 0);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, "slice 1 after INJECT 0x10C, snoop of the written line");
    reg_expect(REG_INJECT, 32'h00C, 32'h11F, "INJECT after slice 4's armed write");

    // One write only in slice 4. The second miss writes a few cycles after
    // the armed one, before the cleared [8] can reach the slice.
    txn = send(OP_SNOOP_SHARED, lines[2], 1);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, "slice 4, the write after the armed one");
    reg_expect(REG_ERR_COUNT, 0, 32'hFFFFFFFF, "no repair after three disarms");
    expect_log(1'b0, 1'b0, 0, 0, 0, "no repair after three disarms");

    // The armed write of slice 4 is found as a tag error
    txn = send(OP_SNOOP_SHARED, lines[1], 1);
    wait_txn(txn);
    expect_answer(txn, 1'b0, STATE_I, 4'b1111, 1'b1, "slice 4, snoop of the line of the armed write");
    expect_log(1'b1, 1'b0, 4, 32, way, "tag error of slice 4's armed write");
    reg_expect(REG_ERR_COUNT, 1, 32'hFFFFFFFF, "one tag error of slice 4's arm");

    // Change of kind from tag to state
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    inject_fill(2, 60, 24'h000D00);
    inject_set(32'h10A);
    inject_set(32'h112);
    reg_expect(REG_INJECT, 32'h112, 32'h11F, "INJECT after the change of kind");
    wait_cycles(10);
    txn = send(OP_RD_SHARED, line_address(2, 60, 24'h000D00), 2);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, "change of kind, writing hit");
    way = model.hit_way(2, 60, 24'h000D00);
    reg_expect(REG_INJECT, 32'h012, 32'h11F, "INJECT after the armed write of kind 2");

    // The state repair invalidates the written line at every agent
    repaired = line_address(2, 60, 24'h000D00);
    first = binv_order.size();
    txn = send(OP_SNOOP_SHARED, line_address(2, 60, 24'h000D01), 1);
    wait_txn(txn);
    expect_answer(txn, 1'b1, STATE_S, 4'b0000, 1'b0, "change of kind, snoop of another line of the set");
    found = 0;
    for (int i = first; i < binv_order.size(); i++) begin
      if (binv_table[binv_order[i]].slice == 2 && binv_table[binv_order[i]].la == repaired && binv_table[binv_order[i]].agents == 4'b1111) found++;
    end
    if (found != 1) fail($sformatf("change of kind: %0d back-invalidations of %h to 1111, expected 1 for the state repair", found, repaired));
    expect_log(1'b1, 1'b1, 2, 60, way, "state error of the changed kind");
    reg_expect(REG_ERR_COUNT, 2, 32'hFFFFFFFF, "one state error after the change of kind");
    txn = send(OP_SNOOP_SHARED, repaired, 0);
    wait_txn(txn);
    expect_answer(txn, 1'b0, STATE_I, 4'b0000, 1'b0, "change of kind, snoop of the repaired line");

    // Used arm writes nothing more
    write_and_probe(2, 60, 24'h000D02, "slice 2 after its armed write");
    reg_expect(REG_ERR_COUNT, 2, 32'hFFFFFFFF, "no repair after the used arm");

    link_latency = 200;
    drain();
    check_drained("inject_rewrite");
    note($sformatf("inject_rewrite: %0d cycles", cycle - started));
  endtask
