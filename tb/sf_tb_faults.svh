// ============================================================================
// sf_tb_faults.svh  Parity and poisoned-way fault tests
// ============================================================================

  // ==========================================================================
  // Test: parity injection
  // ==========================================================================

  task automatic inject(int slice, int kind);
    bit [31:0] value;
    reg_write32(REG_INJECT, 32'h100 | (kind << 3) | slice);
    wait_cycles(6);
    model.arm(slice, kind);
    reg_read32(REG_INJECT, value);
    if (value[8:0] != 9'(32'h100 | (kind << 3) | slice)) fail($sformatf("INJECT reads %h while armed", value));
  endtask

  task automatic expect_log(bit valid, bit state_kind, int slice, int set, int way, string what);
    bit [31:0] value;
    reg_read32(REG_ERR_LOG, value);
    if (value[0] != valid) fail($sformatf("%s: ERR_LOG valid %b", what, value[0]));
    if (valid && (value[1] != state_kind || int'(value[4:2]) != slice || int'(value[12:5]) != set || int'(value[14:13]) != way)) begin
      fail($sformatf("%s: ERR_LOG %h, expected kind %0d slice %0d set %0d way %0d", what, value, state_kind, slice, set, way));
    end
    if (value[31:15] != 0) fail($sformatf("%s: ERR_LOG reserved bits %h", what, value));
  endtask

  // Arm one slice, then change the entry of way 1 in the set with a lookup,
  // which makes the armed write
  task automatic inject_write(int slice, int kind, int set, bit [23:0] tag_base);
    int txn;
    reg_write32(REG_INJECT, 32'h100 | (kind << 3) | slice);
    wait_cycles(6);
    model.arm(slice, kind);
    txn = send(OP_RD_OWN, line_address(slice, set, tag_base + 24'd1), 1);
    wait_txn(txn);
  endtask

  // A tag repair and a state repair in every slice
  task automatic parity_every_slice();
    int txn;

    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    reg_write32(REG_ERR_COUNT, 32'h0);
    for (int s = 0; s < slice_count; s++) begin
      for (int w = 0; w < way_count; w++) begin
        void'(send(OP_RD_SHARED, line_address(s, 190, 24'h015000 + 24'(w)), w));
        void'(send(OP_RD_SHARED, line_address(s, 191, 24'h015000 + 24'(w)), w));
      end
    end
    drain();

    // Tag errors, logged one slice at a time
    for (int s = 0; s < slice_count; s++) begin
      inject_write(s, 1, 190, 24'h015000);
      txn = send(OP_SNOOP_SHARED, line_address(s, 190, 24'h015002), 0);
      wait_txn(txn);
      expect_log(1'b1, 1'b0, s, 190, 1, $sformatf("tag error in slice %0d", s));
      reg_write32(REG_ERR_LOG, 32'h1);
      model.clear_log();
    end

    // State errors, found together in slice order
    for (int s = 0; s < slice_count; s++) inject_write(s, 2, 191, 24'h015000);
    for (int s = 0; s < slice_count; s++) void'(send(OP_SNOOP_SHARED, line_address(s, 191, 24'h015002), 0));
    drain();
    check_drained("a repair in every slice");
    expect_log(1'b1, 1'b1, 0, 191, 1, "first of eight state errors");
    reg_expect(REG_ERR_COUNT, 32'd16, 32'hFFFFFFFF, "a tag and a state error in every slice");
  endtask

  // A state error on a line held exclusive. The next reader must wait for the
  // repair's back-invalidation response, then miss.
  task automatic parity_owned_line(int slice, int set);
    bit [34:0] line;
    int        owner;
    int        reader;
    int        first;
    int        id;
    int        waited;
    longint    held_from;

    line = line_address(slice, set, 24'h017000);
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    inject(slice, 2);
    owner = send(OP_RD_OWN, line, 2);
    wait_txn(owner);
    wait_cycles(10);
    reg_expect(REG_INJECT, 32'h0, 32'h100, "armed bit after the owner's write");

    link_latency = 1;
    bresp_hold = 1'b1;
    first = binv_order.size();
    reader = send(OP_RD_SHARED, line, 0);
    waited = 0;
    while (binv_order.size() == first && waited < 100) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (binv_order.size() == first) begin
      fail("the state error of an owned line sent no back-invalidation");
      bresp_hold = 1'b0;
      link_latency = 200;
      return;
    end
    id = binv_order[first];
    if (binv_table[id].la != line || binv_table[id].agents != 4'b1111) begin
      fail($sformatf("repair back-invalidation of %h to %b, expected %h to 1111", binv_table[id].la, binv_table[id].agents, line));
    end

    // The response to the back-invalidation is held for 100 cycles
    held_from = cycle;
    wait_cycles(100);
    if (done_at.exists(reader)) fail($sformatf("the reader was answered at cycle %0d, before the repair's back-invalidation response", done_at[reader]));
    bresp_release = 1;
    wait_txn(reader, 300);
    bresp_hold = 1'b0;
    link_latency = 200;
    if (!binv_table[id].done) fail("the repair's back-invalidation is still open after the reader's response");
    else if (done_at.exists(reader) && done_at[reader] <= binv_table[id].answered) begin
      fail($sformatf("reader answered at cycle %0d, its repair's back-invalidation response came at cycle %0d",
                     done_at[reader], binv_table[id].answered));
    end
    if (!binv_table[id].expected) fail("the reference model did not predict the repair's back-invalidation");
    if (done_at.exists(reader)) begin
      if (done_data[reader][23:16] != 8'h00) fail($sformatf("reader response %h, expected a miss with HIT 0, PRIOR 0, SNOOP 0", done_data[reader]));
      else note($sformatf("owned line with a state error: back-invalidation to 1111 sent at %0d, answered at %0d (held from %0d), reader answered at %0d as a miss",
                     binv_table[id].sent, binv_table[id].answered, held_from, done_at[reader]));
    end
    expect_log(1'b1, 1'b1, slice, set, 0, "state error of an owned line");
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    drain();
  endtask

  task automatic test_parity();
    int        txn;
    bit [31:0] value;
    bit [34:0] victim_line;

    wait_ready();
    reg_expect(REG_ERR_LOG, 0, 32'hFFFFFFFF, "after reset");
    reg_expect(REG_ERR_COUNT, 0, 32'hFFFFFFFF, "after reset");

    // Tag error: the way is poisoned and the set reports every agent
    inject(3, 1);
    txn = send(OP_RD_SHARED, line_address(3, 40, 24'h004000), 1);
    wait_txn(txn);
    wait_cycles(10);
    reg_expect(REG_INJECT, 32'h0, 32'h100, "armed bit after the write");
    reg_expect(REG_ERR_COUNT, 0, 32'hFFFFFFFF, "before the error is read");
    txn = send(OP_RD_SHARED, line_address(3, 40, 24'h004000), 2);
    wait_txn(txn);
    expect_log(1'b1, 1'b0, 3, 40, 0, "tag error");
    reg_expect(REG_ERR_COUNT, 1, 32'hFFFFFFFF, "one tag error");
    for (int i = 0; i < 6; i++) begin
      txn = send(i % 2 ? OP_RD_OWN : OP_RD_SHARED, line_address(3, 40, 24'h004010 + 24'(i)), i % 4);
    end
    txn = send(OP_SNOOP_INV, line_address(3, 40, 24'h004010), 0);
    txn = send(OP_EVICT, line_address(3, 40, 24'h004011), 1);
    wait_txn(txn);

    // RW1C: a zero leaves the log, a one clears it
    reg_write32(REG_ERR_LOG, 32'hFFFFFFFE);
    expect_log(1'b1, 1'b0, 3, 40, 0, "after writing 0 to bit 0");
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    expect_log(1'b0, 1'b0, 0, 0, 0, "after writing 1 to bit 0");

    // State error: the line is invalidated at every agent
    fill_set(6, 77, 24'h005000);
    wait_cycles(20);
    inject(6, 2);
    txn = send(OP_RD_OWN, line_address(6, 77, 24'h005001), 0);
    wait_txn(txn);
    wait_cycles(10);
    reg_write32(REG_RETRIES, 32'h0);
    txn = send(OP_RD_SHARED, line_address(6, 77, 24'h005002), 3);
    wait_txn(txn, 1000);
    if (latency_of(txn) < 200) fail("a lookup completed before the state repair's back-invalidation was answered");
    expect_log(1'b1, 1'b1, 6, 77, 1, "state error");
    reg_expect(REG_ERR_COUNT, 2, 32'hFFFFFFFF, "two errors");
    reg_expect(REG_RETRIES, 2, 32'hFFFFFFFF, "retry passes of one state repair");

    // A second error made by the repair write itself is found on the next
    // pass, so the lookup completes only after both repairs
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    fill_set(1, 5, 24'h006000);
    wait_cycles(20);
    inject(1, 2);
    txn = send(OP_RD_OWN, line_address(1, 5, 24'h006001), 1);
    wait_txn(txn);
    wait_cycles(10);
    inject(1, 1);
    txn = send(OP_SNOOP_SHARED, line_address(1, 5, 24'h006000), 0);
    wait_txn(txn, 1000);
    expect_log(1'b1, 1'b1, 1, 5, 1, "two errors in one set");
    reg_expect(REG_ERR_COUNT, 4, 32'hFFFFFFFF, "four errors");
    reg_expect(REG_INJECT, 32'h0, 32'h100, "armed bit after a repair write");

    // A state error waits for a credit like a replacement
    reg_write32(REG_ERR_COUNT, 32'h12345);
    reg_expect(REG_ERR_COUNT, 0, 32'hFFFFFFFF, "cleared by a write");
    fill_set(4, 9, 24'h007000);
    wait_cycles(20);
    inject(4, 2);
    txn = send(OP_RD_SHARED, line_address(4, 9, 24'h007002), 0);
    wait_txn(txn);
    link_withhold = 1'b1;
    use_every_credit();
    txn = send(OP_RD_SHARED, line_address(4, 9, 24'h007003), 1);
    wait_cycles(100);
    if (done_at.exists(txn)) fail("a state repair went ahead without a link credit");
    link_withhold = 1'b0;
    wait_txn(txn, 1000);

    // Reserved opcodes change nothing and flag an error
    for (int op = 5; op < 8; op++) begin
      txn = send(op, line_address(6, 77, 24'h005000), 1);
      wait_txn(txn);
    end
    drain();
    check_drained("parity");

    parity_owned_line(2, 123);
    parity_every_slice();

    // Poison lasts until the next mesh reset
    mesh_reset(10);
    wait_ready();
    reg_expect(REG_ERR_LOG, 0, 32'hFFFFFFFF, "after the mesh reset");
    reg_expect(REG_ERR_COUNT, 0, 32'hFFFFFFFF, "after the mesh reset");
    txn = send(OP_RD_SHARED, line_address(3, 40, 24'h004000), 1);
    wait_txn(txn);
    if (done_data[txn][23]) fail("poison survived the mesh reset");
    drain();
    check_drained("parity after reset");
  endtask

  // ==========================================================================
  // Test: second fault in a poisoned way
  // ==========================================================================

  // Bit b of the poisoned word is flipped in slice b % 8, set 200 + b and
  // way (b / 8 + b) % 4, so the 32 bits take every slice and way once. The
  // ways below it hold lines first.
  int        upset_bits = 32;
  int        upset_lines = 13;
  int        upset_new = 5;
  int        upset_first_set = 200;
  int        upset_chain_set = 240;
  bit [23:0] upset_tag = 24'h0A0000;
  bit        upset_placed [longint];
  bit [34:0] upset_la [int];
  int        upset_op [int];
  int        upset_txns [32][$];
  int        upset_probes [32][$];
  string     upset_failed [32];

  // Flips still to come, each loaded once the tag macro model has taken the
  // one before
  bit [31:0] upset_chain [$];

  always @(posedge clk_mesh) begin
    if (sf_tb_pkg::sram_upset == 32'd0 && upset_chain.size() > 0) sf_tb_pkg::sram_upset = upset_chain.pop_front();
  end

  function automatic void arm_upset(bit [31:0] mask);
    upset_chain.push_back(mask);
    model.arm_upset(mask);
  endfunction

  // Flips that no poisoned word took
  function automatic int upsets_left();
    int left;
    left = upset_chain.size() + int'(sf_tb_pkg::sram_upset != 32'd0);
    upset_chain.delete();
    sf_tb_pkg::sram_upset = 32'd0;
    model.clear_upsets();
    return left;
  endfunction

  function automatic int upset_way(int b);
    return (b / 8 + b) % 4;
  endfunction

  function automatic bit [34:0] upset_line(int b, int index);
    return line_address(b % 8, upset_first_set + b, upset_tag + 24'(32 * b + index));
  endfunction

  function automatic int upset_send(int b, int op, int index, int agent);
    bit [34:0] la;
    int        txn;
    la = upset_line(b, index);
    if (op == OP_RD_SHARED || op == OP_RD_OWN) upset_placed[longint'(la)] = 1'b1;
    txn = send(op, la, agent);
    upset_la[txn] = la;
    upset_op[txn] = op;
    return txn;
  endfunction

  // One lookup to the set of every bit
  function automatic void upset_round(int op, int index, int agent);
    for (int b = 0; b < upset_bits; b++) upset_txns[b].push_back(upset_send(b, op, index, agent));
  endfunction

  function automatic void upset_mark(int b, string check);
    if (upset_failed[b] != "") upset_failed[b] = {upset_failed[b], ", "};
    upset_failed[b] = {upset_failed[b], check};
  endfunction

  function automatic void upset_miss(int b, string check, string message);
    upset_mark(b, check);
    fail($sformatf("second fault, bit %0d (slice %0d set %0d way %0d): %s",
                   b, b % 8, upset_first_set + b, upset_way(b), message));
  endfunction

  function automatic bit poison_flags(int txn);
    return done_data.exists(txn) && done_data[txn][23] == 1'b1 && done_data[txn][19:16] == 4'b1111;
  endfunction

  // Every flip of the state, presence and state-parity bits in turn, in
  // every way of set 240 of every slice. One lookup finds the tag error and
  // then the seven second faults, and the set ends with four poisoned ways.
  task automatic chained_faults(ref int passed);
    int        trigger;
    int        last_slice;
    int        last_way;
    int        txn;
    int        left;
    int        first_binv;
    bit [34:0] line;

    passed     = 0;
    trigger    = -1;
    first_binv = binv_next_id;
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    for (int i = 0; i <= slice_count * way_count; i++) begin
      if (i < slice_count * way_count) begin
        reg_write32(REG_INJECT, 32'h100 | (1 << 3) | (i % slice_count));
        wait_cycles(6);
      end

      // The lookup before must have taken every flip
      if (trigger >= 0) begin
        wait_txn(trigger, 2000);
        left = upsets_left();
        if (left > 0 || !poison_flags(trigger)) begin
          fail($sformatf("chained faults in slice %0d set %0d way %0d: %0d flips not taken, response %h",
                         last_slice, upset_chain_set, last_way, left, done_data.exists(trigger) ? done_data[trigger] : 32'h0));
        end else begin
          passed++;
        end
      end
      if (i == slice_count * way_count) break;

      last_slice = i % slice_count;
      last_way   = i / slice_count;
      line       = line_address(last_slice, upset_chain_set, upset_tag + 24'h1000 + 24'(last_way));
      model.arm(last_slice, 1);
      txn = send(OP_RD_SHARED, line, last_way);
      wait_txn(txn);
      for (int b = 0; b < upset_bits; b++) begin
        if (b >= 24 && b != 30) arm_upset(32'h1 << b);
      end
      trigger = send(OP_SNOOP_SHARED, line, i % 4);
    end
    expect_log(1'b1, 1'b0, 0, upset_chain_set, 0, "chained faults");

    // A set of four poisoned ways allocates nothing
    for (int s = 0; s < slice_count; s++) begin
      line = line_address(s, upset_chain_set, upset_tag + 24'h1010);
      void'(send(OP_RD_SHARED, line, s % 4));
      void'(send(OP_RD_OWN, line, (s + 1) % 4));
      txn = send(OP_RD_SHARED, line, (s + 2) % 4);
      wait_txn(txn);
      if (!poison_flags(txn) || done_data[txn][22]) begin
        fail($sformatf("slice %0d set %0d with four poisoned ways: third read of one line answered %h, expected a miss with ERROR and SNOOP 1111",
                       s, upset_chain_set, done_data[txn]));
      end
    end
    drain();
    foreach (binv_table[id]) begin
      if (id >= first_binv && binv_table[id].observed && set_of(binv_table[id].la) == upset_chain_set) begin
        fail($sformatf("slice %0d set %0d: back-invalidation of LA %h to %b from a poisoned way",
                       binv_table[id].slice, upset_chain_set, binv_table[id].la, binv_table[id].agents));
      end
    end
  endtask

  task automatic test_poison_second_fault();
    int        txn;
    int        first_binv;
    int        chained;
    longint    first_count;
    longint    started;
    bit [31:0] value;

    wait_ready();
    started     = cycle;
    first_binv  = binv_next_id;
    first_count = model.error_count;
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    reg_write32(REG_ERR_COUNT, 32'h0);

    // Lines below the way to be poisoned
    for (int b = 0; b < upset_bits; b++) begin
      upset_failed[b] = "";
      for (int k = 0; k < upset_way(b); k++) txn = upset_send(b, OP_RD_SHARED, k, k);
    end
    drain();

    // A tag error on an allocating write, found by a lookup whose repair
    // write is stored with bit b flipped. The same lookup meets the second
    // fault on its next pass.
    for (int b = 0; b < upset_bits; b++) begin
      reg_write32(REG_INJECT, 32'h100 | (1 << 3) | (b % 8));
      wait_cycles(6);
      model.arm(b % 8, 1);
      txn = upset_send(b, OP_RD_OWN, 3, upset_way(b));
      wait_txn(txn);

      arm_upset(32'h1 << b);
      txn = upset_send(b, OP_SNOOP_SHARED, 3, b % 4);
      upset_txns[b].push_back(txn);
      wait_txn(txn, 1000);
      if (upsets_left() > 0) upset_miss(b, "hook", "no poisoned word was written to take the flip");

      reg_read32(REG_ERR_LOG, value);
      if (value[14:0] != {2'(upset_way(b)), 8'(upset_first_set + b), 3'(b % 8), 1'b0, 1'b1} || value[31:15] != 0) begin
        upset_miss(b, "log", $sformatf("ERR_LOG %h, expected the tag error of slice %0d set %0d way %0d",
                                       value, b % 8, upset_first_set + b, upset_way(b)));
      end
      reg_write32(REG_ERR_LOG, 32'h1);
      model.clear_log();
    end

    // Every agent and opcode on the poisoned sets, with more new lines than
    // the sets have free ways
    link_latency = 16;
    for (int a = 0; a < way_count; a++) upset_round(OP_RD_SHARED, 3, a);
    for (int i = 0; i < upset_new; i++) upset_round(OP_RD_OWN, 4 + i, i % 4);
    upset_round(OP_EVICT, 8, 0);
    upset_round(OP_SNOOP_SHARED, 7, 1);
    upset_round(OP_SNOOP_INV, 6, 2);
    upset_round(OP_EVICT, 3, 3);
    for (int a = 0; a < way_count; a++) upset_round(OP_RD_SHARED, 9 + a, (9 + a) % 4);
    drain();

    // After four allocations in a row exactly three lines of the testbench
    // must hit
    for (int b = 0; b < upset_bits; b++) begin
      for (int i = 0; i < upset_lines; i++) begin
        if (i >= upset_way(b) && i < 3) continue;
        txn = upset_send(b, OP_SNOOP_SHARED, i, i % 4);
        upset_txns[b].push_back(txn);
        upset_probes[b].push_back(txn);
      end
    end
    drain();
    link_latency = 200;

    // Responses and ways, bit by bit
    for (int b = 0; b < upset_bits; b++) begin
      int hits;
      int unflagged;
      int first;
      hits      = 0;
      unflagged = 0;
      first     = -1;
      foreach (upset_txns[b][i]) begin
        txn = upset_txns[b][i];
        if (response_mismatch.exists(txn) && upset_failed[b].len() == 0) upset_mark(b, "model");
        if (!poison_flags(txn)) begin
          if (first < 0) first = txn;
          unflagged++;
        end
      end
      if (unflagged > 0) begin
        upset_miss(b, "response", $sformatf("%0d of %0d responses without ERROR and SNOOP 1111, the first TXN %0d %s LA %h answered %h",
                                            unflagged, upset_txns[b].size(), first, op_name(upset_op[first]), upset_la[first],
                                            done_data.exists(first) ? done_data[first] : 32'h0));
      end
      foreach (upset_probes[b][i]) hits += int'(done_data[upset_probes[b][i]][22]);
      if (hits != 3) upset_miss(b, "ways", $sformatf("%0d lines of the testbench hit after four allocations, expected 3", hits));
    end

    // No back-invalidation of a line that the testbench never placed
    foreach (binv_table[id]) begin
      int b;
      if (id < first_binv || !binv_table[id].observed) continue;
      b = set_of(binv_table[id].la) - upset_first_set;
      if (b < 0 || b >= upset_bits || binv_table[id].slice != b % 8) continue;
      if (!upset_placed.exists(longint'(binv_table[id].la))) begin
        upset_miss(b, "binv", $sformatf("back-invalidation of LA %h (tag %h) to %b, a line never placed in the set",
                                        binv_table[id].la, tag_of(binv_table[id].la), binv_table[id].agents));
      end
    end
    for (int b = 0; b < upset_bits; b++) begin
      note($sformatf("second fault bit %0d slice %0d set %0d way %0d: %s", b, b % 8, upset_first_set + b, upset_way(b),
                     upset_failed[b] == "" ? "passed" : {"failed ", upset_failed[b]}));
    end

    chained_faults(chained);
    note($sformatf("chained faults: %0d of %0d ways took all seven flips and stayed poisoned", chained, slice_count * way_count));

    // A tag error and a second fault for every bit, and a tag error and
    // seven second faults in every chained way
    if (model.error_count - first_count != longint'(2 * upset_bits + 8 * slice_count * way_count)) begin
      fail($sformatf("second fault: the reference model made %0d repairs, expected %0d",
                     model.error_count - first_count, 2 * upset_bits + 8 * slice_count * way_count));
    end
    reg_expect(REG_ERR_COUNT, 32'(2 * upset_bits + 8 * slice_count * way_count), 32'hFFFFFFFF, "repairs of the second-fault test");
    check_drained("second fault");
    note($sformatf("second fault: %0d cycles", cycle - started));
  endtask
