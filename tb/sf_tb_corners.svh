// ============================================================================
// sf_tb_corners.svh  Reset skew, issue rate and retry slot tests
// ============================================================================

  // ==========================================================================
  // Test: partners leaving reset before or after the block
  // ==========================================================================

  // Credit pulses of the block since its own reset input rose, and the
  // partners' credit pulses before they saw the block's first one
  longint block_released = 0;
  longint req_pulse_first = -1;
  longint rsp_pulse_first = -1;
  int     partner_early_pulses = 0;

  always @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      req_pulse_first = -1;
      rsp_pulse_first = -1;
    end else begin
      if (mesh_req_credit === 1'b1 && req_pulse_first < 0) req_pulse_first = cycle;
      if (bi_rsp_credit === 1'b1 && rsp_pulse_first < 0) rsp_pulse_first = cycle;
    end
    if (mesh_rsp_credit === 1'b1 && req_pulse_first < 0) partner_early_pulses++;
    if (bi_req_credit === 1'b1 && rsp_pulse_first < 0) partner_early_pulses++;
  end

  // Both resets fall together. The block leaves reset on the fourth edge
  // after rst_mesh_n rises, and the partners leave it offset cycles later
  // (earlier when negative), on the first edge after their own reset rises.
  task automatic skewed_reset(int offset);
    int partner_edge;
    partner_edge = 3 + offset;
    partner_rst_own = rst_mesh_n;
    partner_skewed = 1'b1;
    @(posedge clk_mesh);
    #(period_ns * 0.3);
    rst_mesh_n = 1'b0;
    partner_rst_own = 1'b0;
    repeat (16) @(posedge clk_mesh);
    if (partner_edge < 0) begin
      #(period_ns * 0.3);
      partner_rst_own = 1'b1;
      repeat (-partner_edge) @(posedge clk_mesh);
    end
    #(period_ns * 0.3);
    rst_mesh_n = 1'b1;
    block_released = cycle;
    if (partner_edge >= 0) begin
      repeat (partner_edge) @(posedge clk_mesh);
      #(period_ns * 0.3);
      partner_rst_own = 1'b1;
    end
    note($sformatf("rst_mesh_n rose after edge %0d; the block leaves reset on edge %0d, the partners on edge %0d",
                   block_released, block_released + 4, block_released + 4 + offset));
  endtask

  task automatic skew_case(int offset, bit [23:0] tag);
    string  what;
    int     txns [$];
    longint binv_before;
    what = (offset < 0) ? $sformatf("partners %0d cycles early", -offset) : $sformatf("partners %0d cycles late", offset);
    partner_early_pulses = 0;
    skewed_reset(offset);
    wait_cycles(80);

    // Every initial credit reached the partners
    note($sformatf("%s: first mesh_req_credit launched by edge %0d and first bi_rsp_credit by edge %0d after rst_mesh_n rose",
                   what, req_pulse_first - block_released, rsp_pulse_first - block_released));
    if (req_pulse_first - block_released != 20 || rsp_pulse_first - block_released != 20) begin
      fail($sformatf("%s: first credit pulses launched by edges %0d and %0d after the reset input rose, the datasheet gives 20",
                     what, req_pulse_first - block_released, rsp_pulse_first - block_released));
    end
    if (partner_early_pulses != 0) fail($sformatf("%s: partners sent %0d credit pulses before the block's first", what, partner_early_pulses));
    if (req_credits != 8 || bresp_credits != 4) begin
      fail($sformatf("%s: the mesh stop holds %0d of the 8 initial request credits, the link %0d of the 4 response credits",
                     what, req_credits, bresp_credits));
      note($sformatf("%s: traffic not run, because initial credits were lost", what));
      return;
    end

    // Replacements in every slice, then drained
    wait_ready();
    binv_before = binvs_total;
    for (int s = 0; s < slice_count; s++) fill_set(s, 40, tag);
    for (int s = 0; s < slice_count; s++) begin
      txns.push_back(send(OP_RD_OWN, line_address(s, 40, tag + 24'h10), s % 4));
      txns.push_back(send(OP_RD_SHARED, line_address(s, 40, tag + 24'h11), (s + 1) % 4));
    end
    drain(3000);
    check_drained(what);
    check_link_credits(what);
    note($sformatf("%s: %0d back-invalidations sent and answered", what, binvs_total - binv_before));
  endtask

  task automatic test_reset_skew();
    wait_ready();
    skew_case(-partner_early, 24'h01C000);
    skew_case(partner_late, 24'h01D000);
  endtask

  // ==========================================================================
  // Test: issue rate of lookups that write no tag
  // ==========================================================================

  int        quiet_base = 136;
  bit [23:0] quiet_tag = 24'h050000;

  // Sets quiet_base to quiet_base + 3 of every slice hold four shared ways,
  // and the next four sets four exclusive ways. Way w of slice s is held by
  // agent (w + s) % 4. The kinds are a read by a sharer, a host read of a
  // shared way, an evict by an agent without a copy, a read for ownership by
  // the owner, an evict of an owned way by another agent, and misses of the
  // opcodes that never allocate with a reserved opcode. None changes its
  // entry.
  function automatic void quiet_lookup(int slice, int kind, int index, int way,
                                       output int op, output bit [34:0] la, output int agent);
    int holder;
    int set;
    holder = (way + slice) % 4;
    set    = quiet_base + index + ((kind == 3 || kind == 4) ? 4 : 0);
    la     = line_address(slice, set, quiet_tag + 24'(way));
    agent  = holder;
    case (kind)
      0: op = OP_RD_SHARED;
      1: begin
        op    = OP_SNOOP_SHARED;
        agent = (holder + 1) % 4;
      end
      2: begin
        op    = OP_EVICT;
        agent = (holder + 1) % 4;
      end
      3: op = OP_RD_OWN;
      4: begin
        op    = OP_EVICT;
        agent = (holder + 2) % 4;
      end
      default: begin
        op = (way == 3) ? 5 + slice % 3 : OP_EVICT + way;
        if (way != 3) la = line_address(slice, set, quiet_tag + 24'h100 + 24'(way));
      end
    endcase
  endfunction

  // Four lookups to one slice in consecutive cycles. A tag write by the
  // first or second holds the third and fourth back by a cycle, so the burst
  // is judged by all four latencies.
  task automatic quiet_burst(int slice, int kind, int rotation);
    int        txns [4];
    int        ops [4];
    bit [34:0] lines [4];
    int        agents [4];
    for (int i = 0; i < way_count; i++) begin
      quiet_lookup(slice, kind, i, (i + rotation) % 4, ops[i], lines[i], agents[i]);
      txns[i] = send(ops[i], lines[i], agents[i]);
    end
    for (int i = 0; i < way_count; i++) wait_txn(txns[i], 200);
    for (int i = 0; i < way_count; i++) begin
      if (!done_at.exists(txns[i])) continue;
      if (sent_at[txns[i]] != sent_at[txns[0]] + i) begin
        fail($sformatf("quiet hits: slice %0d kind %0d sent over more than four cycles", slice, kind));
      end else if (latency_of(txns[i]) != 8) begin
        fail($sformatf("quiet hits: %s of %h by agent %0d, lookup %0d of four to slice %0d in consecutive cycles, answered after %0d cycles, expected 8",
                       op_name(ops[i]), lines[i], agents[i], i, slice, latency_of(txns[i])));
      end
    end
    wait_cycles(8);
  endtask

  task automatic test_quiet_hits();
    int       set;
    int       holder;
    bit [1:0] state;
    longint   start;

    // Empty the sets, then fill them
    drain();
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < 2 * way_count; k++) begin
        for (int w = 0; w < way_count; w++) begin
          if (model.way_valid(s, quiet_base + k, w)) void'(send(OP_SNOOP_INV, model.line_of_way(s, quiet_base + k, w), 0));
        end
      end
    end
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < 2 * way_count; k++) begin
        for (int w = 0; w < way_count; w++) begin
          void'(send(k < 4 ? OP_RD_SHARED : OP_RD_OWN, line_address(s, quiet_base + k, quiet_tag + 24'(w)), (w + s) % 4));
        end
      end
    end
    drain();
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < 2 * way_count; k++) begin
        for (int w = 0; w < way_count; w++) begin
          set    = quiet_base + k;
          holder = (w + s) % 4;
          state  = (k < 4) ? 2'(STATE_S) : 2'(STATE_E);
          if (model.ways[s][set][w].tag != quiet_tag + 24'(w) || model.ways[s][set][w].state != state
              || model.ways[s][set][w].presence != 4'(1 << holder)) begin
            fail($sformatf("quiet hits: slice %0d set %0d way %0d not filled as planned", s, set, w));
          end
        end
      end
    end

    // Hits of every kind on every way, and misses, with nothing in flight
    start = cycle;
    for (int s = 0; s < slice_count; s++) begin
      for (int kind = 0; kind < 6; kind++) begin
        for (int rotation = 0; rotation < 4; rotation += 2) quiet_burst(s, kind, rotation);
      end
    end
    note($sformatf("quiet hits: 96 bursts of four lookups that write no tag in %0d cycles", cycle - start));
    drain();
    check_drained("quiet hits");
  endtask

  // ==========================================================================
  // Test: lookups to sets next to a pending set
  // ==========================================================================

  // Sets 74 and 181 differ in every bit. In each pass both wait on a
  // back-invalidation and lookups behind them fill the retry queues, the two
  // sets taking turns, while lookups to the sixteen sets one bit from either
  // must pass as if nothing waited. A pass leaves one slot free, because a
  // new lookup issues only while it can reserve one. Over the three passes
  // every slot of every slice waits once on each set.
  task automatic test_near_sets();
    int        pending_sets [2] = '{74, 181};
    bit [23:0] tag;
    int        waiters [$];
    int        probes [$];
    int        count;
    int        number;

    tag = 24'h051000;
    drain();
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(s, pending_sets[i], tag + 24'(w)), w));
      end
    end
    drain();

    link_latency = 1;
    for (int pass = 0; pass < 3; pass++) begin
      count = (pass < 2) ? retry_slots - 1 : 2;
      waiters.delete();
      probes.delete();
      bresp_hold = 1'b1;

      // A replacement in each set, with time for the reserves to return
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, pending_sets[i], tag + 24'h10 + 24'(pass)), s % 4));
        wait_sent(30);
      end

      for (int i = 0; i < count; i++) begin
        for (int s = 0; s < slice_count; s++) begin
          waiters.push_back(send(OP_SNOOP_SHARED, line_address(s, pending_sets[(pass < 2) ? i % 2 : 1], tag + 24'h20), (s + i) % 4));
        end
      end
      wait_sent(30);

      for (int bit_index = 0; bit_index < set_bits; bit_index++) begin
        for (int i = 0; i < 2; i++) begin
          for (int s = 0; s < slice_count; s++) begin
            probes.push_back(send(bit_index % 2 ? OP_EVICT : OP_SNOOP_SHARED,
                                  line_address(s, pending_sets[i] ^ (1 << bit_index), tag + 24'h30), (s + i) % 4));
          end
        end
      end
      foreach (probes[n]) begin
        wait_txn(probes[n], 200);
        if (done_at.exists(probes[n]) && latency_of(probes[n]) != 8) begin
          fail($sformatf("near sets: pass %0d, lookup to slice %0d set %0d answered after %0d cycles beside a pending set, expected 8",
                         pass, n % 8, pending_sets[(n / 8) % 2] ^ (1 << (n / 16)), latency_of(probes[n])));
        end
      end
      number = 0;
      foreach (waiters[n]) if (done_at.exists(waiters[n])) number++;
      if (number > 0) fail($sformatf("near sets: pass %0d, %0d lookups completed while their set was pending", pass, number));
      bresp_hold = 1'b0;
      drain(3000);
    end
    link_latency = 200;
    check_drained("near sets");
  endtask

  // ==========================================================================
  // Test: every tracker entry pending on a set of its own
  // ==========================================================================

  // Twenty-four replacements in every slice, their responses held, occupy
  // every tracker entry. A lookup to each of their sets then waits, while
  // lookups to sets 0 and 255 pass.
  task automatic test_tracker_sets();
    bit [23:0] tag;
    int        waiters [$];
    int        probes [$];
    int        waited;
    bit        full;

    tag = 24'h052000;
    drain();
    for (int k = 0; k < tracker_count; k++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(s, 8 * k + 3, tag + 24'(w)), w));
      end
    end
    drain();

    link_latency = 1;
    bresp_hold = 1'b1;
    for (int k = 0; k < tracker_count; k++) begin
      for (int s = 0; s < slice_count; s++) void'(send(k % 2 ? OP_RD_OWN : OP_RD_SHARED, line_address(s, 8 * k + 3, tag + 24'h10), (s + k) % 4));
    end
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      full = 1'b1;
      for (int s = 0; s < slice_count; s++) if (pending_per_slice[s] != tracker_count) full = 1'b0;
    end while (!full && waited < 2000);
    if (!full) fail("tracker sets: not every tracker entry became pending");

    for (int k = 0; k < tracker_count; k++) begin
      for (int s = 0; s < slice_count; s++) waiters.push_back(send(OP_SNOOP_SHARED, line_address(s, 8 * k + 3, tag + 24'd1), (s + k) % 4));
    end
    wait_sent(30);
    for (int i = 0; i < 2 * slice_count; i++) begin
      probes.push_back(send(OP_SNOOP_SHARED, line_address(i % 8, 255 * (i / 8), tag + 24'h20), i % 4));
      wait_cycles(2);
    end
    foreach (probes[i]) begin
      wait_txn(probes[i], 100);
      if (done_at.exists(probes[i]) && latency_of(probes[i]) != 8) begin
        fail($sformatf("tracker sets: lookup to slice %0d set %0d answered after %0d cycles with every tracker entry pending elsewhere, expected 8",
                       i % 8, 255 * (i / 8), latency_of(probes[i])));
      end
    end
    foreach (waiters[i]) begin
      if (done_at.exists(waiters[i])) begin
        fail($sformatf("tracker sets: lookup to slice %0d set %0d completed while its tracker entry was pending", i % 8, 8 * (i / 8) + 3));
      end
    end
    bresp_hold = 1'b0;
    link_latency = 200;
    drain(3000);
    check_drained("tracker sets");
  endtask

  // ==========================================================================
  // Test: waiters in a late retry slot
  // ==========================================================================

  // After a mesh reset every retry queue fills from slot 0, so 23 lookups
  // behind a pending set move each tail to slot 23. In the even slices slot
  // 23 then takes a lookup that waits on a pending set, which must not keep
  // the slice's credit from a replacement. In the odd slices it takes a
  // credit waiter, and four credits must reach those waiters in age order.
  task automatic test_credit_slots();
    int        order [4] = '{5, 1, 7, 3};
    bit [23:0] tag;
    int        expected [$];
    int        txns [$];
    int        txn;
    int        first;
    longint    binv_before;

    tag = 24'h053000;
    drain();
    partner_skewed = 1'b0;
    mesh_reset(16);
    wait_ready();
    for (int set = 60; set < 66; set++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(s, set, tag + 24'(w)), w));
      end
    end
    drain();

    // Tails to slot 23
    link_latency = 1;
    bresp_hold = 1'b1;
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, 60, tag + 24'h10), s % 4));
    for (int i = 0; i < late_slot; i++) begin
      for (int s = 0; s < slice_count; s++) void'(send(OP_SNOOP_SHARED, line_address(s, 60, tag + 24'(i % 4)), i % 4));
    end
    wait_sent(40);
    bresp_hold = 1'b0;
    drain();

    // Even slices: a lookup waits on a pending set in slot 23, then a
    // replacement finds the slice's credit
    bresp_hold = 1'b1;
    for (int s = 0; s < slice_count; s += 2) begin
      void'(send(OP_RD_SHARED, line_address(s, 61, tag + 24'h10), 0));
      void'(send(OP_SNOOP_SHARED, line_address(s, 61, tag + 24'd1), 1));
    end
    wait_sent(40);
    for (int s = 0; s < slice_count; s += 2) begin
      binv_before = binvs_total;
      txn = send(OP_RD_OWN, line_address(s, 62, tag + 24'h10), 2);
      wait_txn(txn, 300);
      if (latency_of(txn) != 8 || binvs_total != binv_before + 1) begin
        fail($sformatf("credit slots: replacement in slice %0d with a lookup waiting in retry slot 23 answered after %0d cycles with %0d back-invalidations, expected 8 and 1",
                       s, latency_of(txn), binvs_total - binv_before));
      end
      wait_cycles(4);
    end
    bresp_hold = 1'b0;
    drain();

    // Odd slices: every credit is spent, a credit waiter enters slot 23 in
    // each, and four credits arrive together
    link_withhold = 1'b1;
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, 63, tag + 24'h10), 3));
    wait_sent(60);
    if (link_credits_out != 0) fail($sformatf("credit slots: %0d link credits left after every slice spent its own", link_credits_out));
    for (int i = 0; i < way_count; i++) begin
      txns.push_back(send(OP_RD_SHARED, line_address(order[i], 62, tag + 24'h10), i));
      wait_cycles(2);
    end
    wait_cycles(60);
    foreach (txns[i]) begin
      if (done_at.exists(txns[i])) fail("credit slots: a credit waiter completed without a link credit");
    end
    first = binv_order.size();
    link_burst = 4;
    foreach (txns[i]) wait_txn(txns[i], 300);
    foreach (order[i]) expected.push_back(order[i]);
    expect_binv_slices(first, expected, "credit waiters in retry slot 23");

    // Odd slices again: two credit waiters each, in slots 24 and 25, and
    // eight credits while they cannot issue. Each slice's ask for its
    // second waiter comes from slot 25, and every odd slice holds two.
    txns.delete();
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < way_count; i++) begin
        txns.push_back(send(OP_RD_SHARED, line_address(order[i], 64 + k, tag + 24'h10), i));
        wait_cycles(2);
      end
    end
    wait_sent(40);
    stall_slices(8'hAB, 0);
    first = binv_order.size();
    give_credits(8, 40);
    expect_credits("two credit waiters in retry slots 24 and 25", 0, "02020202");
    rsp_withhold = 1'b0;
    foreach (txns[i]) wait_txn(txns[i], 400);
    foreach (order[i]) begin
      int sets [$];
      slice_binv_sets(order[i], first, sets);
      if (sets.size() != 2 || sets[0] != 64 || sets[1] != 65) begin
        fail($sformatf("credit slots: slice %0d sent back-invalidations for %0d sets, expected sets 64 then 65", order[i], sets.size()));
      end
    end
    link_withhold = 1'b0;
    link_latency = 200;
    drain();
    check_drained("credit slots");
    check_link_credits("credit slots");
  endtask

  // ==========================================================================
  // Test: wake-up of a waiter in every retry slot
  // ==========================================================================

  int wake_cycles = 11;
  int wake_rounds = 64;

  // Each round puts one replacement and one lookup behind it into every
  // slice, so over 64 rounds a lone waiter passes through every retry slot.
  // The waiter must be answered wake_cycles after its back-invalidation
  // response is sampled, and must enter the retry queue exactly once.
  task automatic test_wake_slots();
    bit [23:0] tag;
    int        waiters [$];
    int        first;
    int        id;
    int        set;
    longint    wake;

    tag = 24'h054000;
    set = 95;
    drain();
    for (int s = 0; s < slice_count; s++) begin
      for (int w = 0; w < way_count; w++) void'(send(OP_RD_SHARED, line_address(s, set, tag + 24'(w)), w));
    end
    drain();
    reg_write32(REG_RETRIES, 32'h0);

    link_latency = 1;
    for (int round = 0; round < wake_rounds; round++) begin
      bresp_hold = 1'b1;
      first = binv_order.size();
      waiters.delete();
      for (int s = 0; s < slice_count; s++) begin
        void'(send(OP_RD_SHARED, line_address(s, set, tag + 24'h100 + 24'(round)), round % 4));
        waiters.push_back(send(OP_SNOOP_SHARED, line_address(s, set, tag + 24'h200), s % 4));
      end
      wait_sent(20);
      bresp_hold = 1'b0;
      foreach (waiters[i]) wait_txn(waiters[i], 200);
      for (int s = 0; s < slice_count; s++) begin
        id = -1;
        for (int i = first; i < binv_order.size(); i++) begin
          if (binv_table[binv_order[i]].slice == s) id = binv_order[i];
        end
        if (id < 0 || !done_at.exists(waiters[s])) continue;
        wake = done_at[waiters[s]] - binv_table[id].answered;
        if (wake != wake_cycles) begin
          fail($sformatf("wake slots: round %0d, slice %0d: waiter answered %0d cycles after its back-invalidation response, expected %0d",
                         round, s, wake, wake_cycles));
        end
      end
      wait_cycles(10);
    end
    link_latency = 200;
    drain();
    check_drained("wake slots");
    reg_expect(REG_RETRIES, 32'(wake_rounds * slice_count), 32'hFFFFFFFF, "RETRIES after one pass of each waiter");
    check_link_credits("wake slots");
  endtask
