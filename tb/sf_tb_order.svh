// ============================================================================
// sf_tb_order.svh  Retry order, credit burst, tracker and replacement tests
// ============================================================================

  // ==========================================================================
  // Set fills
  // ==========================================================================

  // The lines of fill_set in sets first_set and up of the slices in mask,
  // all sent at once rather than one set at a time
  task automatic fill_range(bit [7:0] mask, int first_set, int count, bit [23:0] tag_base);
    int txns [$];
    for (int set = first_set; set < first_set + count; set++) begin
      for (int w = 0; w < way_count; w++) begin
        for (int s = 0; s < slice_count; s++) begin
          if (mask[s]) txns.push_back(send(OP_RD_SHARED, line_address(s, set, tag_base + 24'(w)), w));
        end
      end
    end
    foreach (txns[i]) wait_txn(txns[i]);
  endtask

  // ==========================================================================
  // Test: retry order
  // ==========================================================================

  task automatic test_retry_order();
    int        replace_txn;
    int        blocked [$];
    int        others [$];
    bit [34:0] lines [4];
    int        order_txn [$];
    int        waiters [$];

    wait_ready();

    // Lookups behind a pending back-invalidation keep their order, and other
    // sets of the slice go past them
    fill_set(2, 30, 24'h001000);
    for (int w = 0; w < way_count; w++) lines[w] = line_address(2, 30, 24'h001000 + 24'(w));
    for (int s = 0; s < slice_count; s++) fill_set(s, 31, 24'h001100);
    wait_cycles(30);
    replace_txn = send(OP_RD_OWN, line_address(2, 30, 24'h001010), 1);
    wait_txn(replace_txn);
    for (int i = 0; i < 16; i++) begin
      case (i % 8)
        0: blocked.push_back(send(OP_RD_SHARED, lines[1], 2));
        1: blocked.push_back(send(OP_RD_OWN, lines[1], 3));
        2: blocked.push_back(send(OP_EVICT, lines[2], 2));
        3: blocked.push_back(send(OP_SNOOP_SHARED, lines[3], 0));
        4: blocked.push_back(send(OP_RD_SHARED, line_address(2, 30, 24'h001010), 0));
        5: blocked.push_back(send(OP_SNOOP_INV, lines[3], 0));
        6: blocked.push_back(send(OP_RD_SHARED, line_address(2, 30, 24'h001020 + 24'(i)), i % 4));
        default: blocked.push_back(send(OP_RD_OWN, lines[0], 1));
      endcase
      wait_cycles(3);
      others.push_back(send(OP_RD_SHARED, line_address(2, 31, 24'h001100 + 24'(i % 4)), i % 4));
      others.push_back(send(OP_RD_SHARED, line_address(i % 8, 31, 24'h001100 + 24'(i % 4)), i % 4));
      wait_cycles(3);
    end
    foreach (others[i]) begin
      wait_txn(others[i]);
      if (latency_of(others[i]) > 30) fail($sformatf("TXN %0d to another set waited %0d cycles behind the blocked set",
                                                     others[i], latency_of(others[i])));
    end
    if (done_at.exists(blocked[0])) fail("a lookup to the pending set completed before the back-invalidation response");
    drain();
    check_drained("blocked set");

    // Lookups waiting for a credit replay in arrival order
    fill_range(8'hFF, 50, 4, 24'h002000);
    wait_cycles(40);
    link_withhold = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      void'(send(OP_RD_SHARED, line_address(s, 50, 24'h002100), 0));
      wait_cycles(3);
    end
    wait_cycles(60);
    if (link_credits_out != 0) fail($sformatf("%0d link credits left after using every reserve", link_credits_out));
    order_txn.push_back(send(OP_RD_OWN, line_address(5, 51, 24'h002200), 1));
    wait_cycles(2);
    order_txn.push_back(send(OP_RD_OWN, line_address(1, 51, 24'h002200), 1));
    wait_cycles(2);
    order_txn.push_back(send(OP_RD_SHARED, line_address(5, 52, 24'h002200), 2));
    wait_cycles(2);
    order_txn.push_back(send(OP_RD_SHARED, line_address(5, 53, 24'h002200), 3));
    wait_cycles(2);
    order_txn.push_back(send(OP_RD_OWN, line_address(1, 52, 24'h002200), 0));
    wait_cycles(40);
    foreach (order_txn[i]) begin
      if (done_at.exists(order_txn[i])) fail("a lookup needing a credit completed while the link held every credit");
    end
    for (int i = 0; i < 5; i++) begin
      link_burst = 1;
      wait_cycles(40);
    end
    foreach (order_txn[i]) wait_txn(order_txn[i]);
    for (int i = 1; i < 5; i++) begin
      if (done_at[order_txn[i]] < done_at[order_txn[i - 1]]) begin
        fail($sformatf("credit waiters answered out of arrival order: TXN %0d before TXN %0d", order_txn[i], order_txn[i - 1]));
      end
    end
    link_withhold = 1'b0;
    drain();
    check_drained("credit order");
    check_link_credits("retry order");

    // Neither a credit nor a freed tracker entry goes to a younger lookup
    // of the slice while an older one waits
    oldest_waiter_credit(0, 130, 24, 5);
    oldest_waiter_credit(5, 130, 24, 3);
    oldest_waiter_tracker(6, 160, 14, 5);
    check_drained("oldest waiter");
    check_link_credits("oldest waiter");
  endtask

  // Back-invalidations of one slice from a given index on, as their sets
  function automatic void slice_binv_sets(int slice, int from, ref int sets [$]);
    sets.delete();
    for (int i = from; i < binv_order.size(); i++) begin
      if (binv_table[binv_order[i]].slice == slice) sets.push_back(set_of(binv_table[binv_order[i]].la));
    end
  endfunction

  // Replacement misses to sets first_set and up must send their
  // back-invalidations in arrival order, the oldest first
  task automatic expect_set_order(int slice, int from, int first_set, int count, string what);
    int sets [$];
    slice_binv_sets(slice, from, sets);
    if (sets.size() != count) fail($sformatf("%s: slice %0d sent %0d back-invalidations, expected %0d", what, slice, sets.size(), count));
    for (int i = 0; i < sets.size() && i < count; i++) begin
      if (sets[i] != first_set + i) begin
        fail($sformatf("%s: slice %0d back-invalidation %0d is for set %0d, the oldest waiter was set %0d",
                       what, slice, i, sets[i], first_set + i));
        return;
      end
    end
  endtask

  // Bounds for the oldest waiter R, counted from the credit pulse or the
  // back-invalidation response that lets it go
  int oldest_binv_bound = 16;
  int oldest_rsp_bound = 20;

  task automatic check_oldest(int txn, int slice, int from, longint freed_at, string what);
    int id;
    id = -1;
    for (int i = from; i < binv_order.size() && id < 0; i++) begin
      if (binv_table[binv_order[i]].slice == slice) id = binv_order[i];
    end
    if (id < 0 || !done_at.exists(txn)) begin
      fail($sformatf("%s: the oldest waiter did not complete", what));
      return;
    end
    note($sformatf("%s: let go at %0d, oldest waiter's back-invalidation at %0d (+%0d), response at %0d (+%0d)", what,
                   freed_at, binv_table[id].sent, binv_table[id].sent - freed_at, done_at[txn], done_at[txn] - freed_at));
    if (binv_table[id].sent - freed_at > oldest_binv_bound) begin
      fail($sformatf("%s: oldest waiter's back-invalidation %0d cycles after it was let go, bound %0d", what, binv_table[id].sent - freed_at, oldest_binv_bound));
    end
    if (done_at[txn] - freed_at > oldest_rsp_bound) begin
      fail($sformatf("%s: oldest waiter answered %0d cycles after it was let go, bound %0d", what, done_at[txn] - freed_at, oldest_rsp_bound));
    end
  endtask

  // A waiter R for a credit, then a stream of younger replacement misses to
  // other sets of the slice while credits return one at a time
  task automatic oldest_waiter_credit(int slice, int first_set, int younger, int spacing);
    int     oldest;
    int     first;
    longint pulses_before;
    longint freed_at;

    fill_range(8'(1 << slice), first_set, younger + 1, 24'h01A000);
    wait_cycles(30);
    link_latency = 40;
    link_withhold = 1'b1;
    use_every_credit();
    first = binv_order.size();
    oldest = send(OP_RD_SHARED, line_address(slice, first_set, 24'h01A100), 0);
    wait_cycles(30);
    if (done_at.exists(oldest)) fail("the oldest waiter completed without a link credit");
    freed_at = -1;
    fork
      for (int i = 1; i <= younger; i++) begin
        void'(send(OP_RD_SHARED, line_address(slice, first_set + i, 24'h01A100), i % 4));
        wait_cycles(2);
      end
      begin
        wait_cycles(3);
        for (int i = 0; i <= younger; i++) begin
          pulses_before = link_pulses;
          link_burst = 1;
          while (link_pulses == pulses_before) @(posedge clk_mesh);
          if (freed_at < 0) freed_at = cycle;
          wait_cycles(spacing + i % 2);
        end
      end
    join
    link_withhold = 1'b0;
    drain();
    link_latency = 200;
    expect_set_order(slice, first, first_set, younger + 1, $sformatf("credit waiter of slice %0d", slice));
    check_oldest(oldest, slice, first, freed_at, $sformatf("credit waiter of slice %0d", slice));
  endtask

  // The same with every tracker entry of the slice pending, freed one at a
  // time
  task automatic oldest_waiter_tracker(int slice, int first_set, int younger, int spacing);
    int     oldest;
    int     first;
    int     waited;
    longint answers_before;
    longint freed_at;

    fill_range(8'(1 << slice), first_set, 25 + younger, 24'h01B000);
    wait_cycles(30);
    link_latency = 1;
    bresp_hold = 1'b1;
    for (int i = 0; i < 24; i++) void'(send(OP_RD_SHARED, line_address(slice, first_set + i, 24'h01B100), i % 4));
    waited = 0;
    while (pending_per_slice[slice] < 24 && waited < 400) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (pending_per_slice[slice] != 24) fail($sformatf("slice %0d has %0d back-invalidations open, expected 24", slice, pending_per_slice[slice]));
    first = binv_order.size();
    oldest = send(OP_RD_SHARED, line_address(slice, first_set + 24, 24'h01B100), 0);
    wait_cycles(30);
    if (binv_order.size() != first || done_at.exists(oldest)) fail("a back-invalidation left with every tracker entry pending");
    freed_at = -1;
    fork
      for (int i = 1; i <= younger; i++) begin
        void'(send(OP_RD_SHARED, line_address(slice, first_set + 24 + i, 24'h01B100), i % 4));
        wait_cycles(2);
      end
      begin
        wait_cycles(3);
        for (int i = 0; i <= younger; i++) begin
          answers_before = bresp_total;
          bresp_release = 1;
          while (bresp_total == answers_before) @(posedge clk_mesh);
          if (freed_at < 0) freed_at = bresp_last;
          wait_cycles(spacing + i % 2);
        end
      end
    join
    bresp_hold = 1'b0;
    drain();
    link_latency = 200;
    expect_set_order(slice, first, first_set + 24, younger + 1, $sformatf("tracker waiter of slice %0d", slice));
    check_oldest(oldest, slice, first, freed_at, $sformatf("tracker waiter of slice %0d", slice));
  endtask

  // ==========================================================================
  // Test: all slices ask during a burst of link credits
  // ==========================================================================

  // Slices in the order in which their requests arrive
  int slice_order [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
  int slice_order_b [8] = '{3, 1, 4, 6, 0, 7, 2, 5};

  int spare_set = 232;

  // Spend the block's link credits on replacements in sets of their own
  task automatic use_every_credit();
    int slice;
    int rounds;
    rounds = 0;
    while (link_credits_out > 0 && rounds < 3) begin
      for (int s = 0; s < slice_count; s++) fill_set(s, spare_set, 24'h00A000);
      wait_cycles(20);
      slice = 0;
      while (link_credits_out > 0 && slice < 8) begin
        void'(send(OP_RD_SHARED, line_address(slice, spare_set, 24'h00A100), 0));
        wait_cycles(20);
        slice++;
      end
      spare_set = (spare_set == 255) ? 232 : spare_set + 1;
      rounds++;
    end
    wait_cycles(40);
    if (link_credits_out != 0) fail($sformatf("%0d link credits still unused", link_credits_out));
  endtask

  // Check that the back-invalidations from first on come from the expected
  // slices in that order
  task automatic expect_binv_slices(int first, int slices [$], string what);
    for (int i = 0; i < slices.size(); i++) begin
      if (first + i >= binv_order.size()) begin
        fail($sformatf("%s: only %0d of %0d back-invalidations sent", what, binv_order.size() - first, slices.size()));
        return;
      end
      if (binv_table[binv_order[first + i]].slice != slices[i]) begin
        fail($sformatf("%s: grant %0d went to slice %0d, the oldest asker was slice %0d", what, i,
                       binv_table[binv_order[first + i]].slice, slices[i]));
      end
    end
  endtask

  // Eight credit waiters in every slice, sent in eight groups of one per
  // slice. Each burst of eight credits serves the oldest waiter of every
  // slice in age order. Eight rounds put a credit waiter in every retry slot
  // of every slice.
  task automatic credit_rounds();
    int     waiters [8][$];
    int     order [8];
    int     expected [$];
    int     first;
    bit [23:0] tag;

    use_every_credit();
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < slice_count; s++) waiters[s].delete();
      tag = 24'h00E000 + 24'(round * 16);
      for (int group = 0; group < 8; group++) begin
        for (int i = 0; i < slice_count; i++) order[i] = (slice_order[i] + 3 * group + round) % 8;
        for (int i = 0; i < slice_count; i++) begin
          waiters[order[i]].push_back(send(OP_RD_SHARED, line_address(order[i], 200 + 8 * (round % 4) + group, tag + 24'(group)),
                                           (i + group) % 4));
        end
      end
      wait_sent(60);
      for (int s = 0; s < slice_count; s++) foreach (waiters[s][j]) begin
        if (done_at.exists(waiters[s][j])) fail("a credit waiter completed without a link credit");
      end
      for (int group = 0; group < 8; group++) begin
        first = binv_order.size();
        link_burst = 8;
        wait_cycles(40);
        expected.delete();
        for (int i = 0; i < slice_count; i++) expected.push_back((slice_order[i] + 3 * group + round) % 8);
        expect_binv_slices(first, expected, $sformatf("round %0d burst %0d", round, group));
        if (binv_order.size() != first + 8) fail($sformatf("round %0d: %0d grants for 8 credits", round, binv_order.size() - first));
      end
      for (int s = 0; s < slice_count; s++) begin
        foreach (waiters[s][j]) wait_txn(waiters[s][j], 300);
        for (int j = 1; j < waiters[s].size(); j++) begin
          if (done_at[waiters[s][j]] < done_at[waiters[s][j - 1]]) begin
            fail($sformatf("round %0d: credit waiters of slice %0d answered out of arrival order (TXN %0d before TXN %0d)",
                           round, s, waiters[s][j], waiters[s][j - 1]));
          end
        end
      end
    end
  endtask

  task automatic test_credit_burst();
    int txns [$];
    int expected [$];
    int first;

    wait_ready();
    fill_range(8'hFF, 200, 32, 24'h009000);
    wait_cycles(40);

    // Recall: slice 0 waits while the others hold reserves
    link_withhold = 1'b1;
    void'(send(OP_RD_SHARED, line_address(0, 200, 24'h00B000), 0));
    wait_cycles(30);
    first = binv_order.size();
    txns.push_back(send(OP_RD_SHARED, line_address(0, 201, 24'h00B000), 0));
    wait_txn(txns[0], 200);
    if (binv_order.size() != first + 1) fail("a recalled reserve did not reach the waiting slice");
    wait_cycles(40);
    check_link_credits("recall");

    // Every slice asks, then eight credits arrive in consecutive cycles
    use_every_credit();
    txns.delete();
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(send(OP_RD_OWN, line_address(slice_order[i], 220, 24'h00C000), i % 4));
      wait_cycles(2);
    end
    wait_cycles(60);
    foreach (txns[i]) if (done_at.exists(txns[i])) fail("a waiting lookup completed without a link credit");
    first = binv_order.size();
    link_burst = 8;
    foreach (txns[i]) wait_txn(txns[i], 500);
    expected.delete();
    foreach (slice_order[i]) expected.push_back(slice_order[i]);
    expect_binv_slices(first, expected, "burst of eight");
    wait_cycles(40);

    // Two waiting per slice; the first burst serves each slice's oldest
    use_every_credit();
    txns.delete();
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(send(OP_RD_SHARED, line_address(slice_order[i], 221, 24'h00D000), i % 4));
      wait_cycles(1);
    end
    for (int i = 0; i < slice_count; i++) begin
      txns.push_back(send(OP_RD_SHARED, line_address(slice_order_b[i], 222, 24'h00D000), i % 4));
      wait_cycles(1);
    end
    wait_cycles(60);
    first = binv_order.size();
    link_burst = 3;
    wait_cycles(50);
    link_burst = 5;
    wait_cycles(50);
    expected.delete();
    foreach (slice_order[i]) expected.push_back(slice_order[i]);
    expect_binv_slices(first, expected, "first of two per slice");
    if (binv_order.size() != first + 8) fail($sformatf("%0d grants for 8 credits", binv_order.size() - first));
    link_burst = 8;
    foreach (txns[i]) wait_txn(txns[i], 500);
    expected.delete();
    foreach (slice_order_b[i]) expected.push_back(slice_order_b[i]);
    expect_binv_slices(first + 8, expected, "second of two per slice");

    credit_rounds();

    // Credits return, reserves are given again, and none is lost
    link_withhold = 1'b0;
    drain();
    check_drained("credit burst");
    wait_cycles(40);
    check_link_credits("credit burst");
    expect_credits("reserves after the burst", link_credits_out - 8, "11111111");
  endtask

  // ==========================================================================
  // Test: full trackers
  // ==========================================================================

  // The link gives 24 credits from here on, and the pLRU run chained after
  // this one keeps them. With eight, the link credits rather than the
  // request port would set the pace of the sweep and the pLRU rounds.
  task automatic test_full_trackers();
    int      txns [$];
    int      hits [$];
    int      most;
    bit [31:0] retries;

    drain();
    partner_skewed = 1'b0;
    link_depth = 24;
    mesh_reset(16);
    wait_ready();
    link_latency = 500;
    fill_range(8'hFF, 0, 28, 24'h003000);
    wait_cycles(40);
    reg_write32(REG_RETRIES, 0);
    for (int s = 0; s < slice_count; s++) pending_max[s] = 0;

    // Twenty-eight replacements in every slice, then hits to other sets
    for (int set = 0; set < 28; set++) begin
      for (int s = 0; s < slice_count; s++) begin
        txns.push_back(send(set % 2 ? OP_RD_OWN : OP_RD_SHARED, line_address(s, set, 24'h003100), (s + set) % 4));
      end
    end
    wait_cycles(150);
    for (int s = 0; s < slice_count; s++) begin
      fill_set(s, 60, 24'h003200);
      hits.push_back(send(OP_RD_SHARED, line_address(s, 60, 24'h003201), 3));
    end
    foreach (hits[i]) wait_txn(hits[i]);
    drain();
    check_drained("full trackers");

    // Every slice keeps all 24 tracker entries busy
    most = 0;
    for (int s = 0; s < slice_count; s++) begin
      if (pending_max[s] > most) most = pending_max[s];
      note($sformatf("slice %0d kept %0d back-invalidations open", s, pending_max[s]));
      if (pending_max[s] != 24) fail($sformatf("slice %0d kept %0d back-invalidations open, it has 24 tracker entries", s, pending_max[s]));
    end
    note($sformatf("most back-invalidations open in one slice: %0d", most));
    $display("FIGURE tracker_entries %0d", most);
    reg_read32(REG_RETRIES, retries);
    note($sformatf("RETRIES %0d", retries));
    if (retries < 32'(8 * (28 - most))) fail($sformatf("RETRIES %0d too low for lookups that found no tracker entry", retries));
    check_link_credits("full trackers");

    replacement_sweep();
    check_link_credits("replacement sweep");
  endtask

  // Four allocations, a hit on the first line and one replacement in every
  // set of every slice, one request per cycle. The model predicts each
  // victim, so the pLRU bits of every set are checked, and the replacements
  // of other sets in a slice come between each set's hit and its own victim
  // choice.
  task automatic replacement_sweep();
    bit [23:0] base;
    longint    start;
    longint    binv_before;

    base = 24'h020000;
    link_latency = 24;
    start = cycle;
    binv_before = binvs_total;
    for (int set = 0; set < 256; set++) begin
      for (int w = 0; w < way_count; w++) begin
        for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, set, base + 24'(w)), w));
      end
    end
    // Hits that leave each of the three pLRU bits at both values over the
    // sets: the victims are ways 3, 2, 0 and 1 for sets 0, 1, 2 and 3 mod 4
    for (int set = 0; set < 256; set++) begin
      for (int s = 0; s < slice_count; s++) begin
        case (set % 4)
          0: begin
            void'(send(OP_RD_SHARED, line_address(s, set, base + 24'd2), 2));
            void'(send(OP_RD_SHARED, line_address(s, set, base), 0));
          end
          1: void'(send(OP_RD_SHARED, line_address(s, set, base), 0));
          2: begin
            void'(send(OP_RD_SHARED, line_address(s, set, base + 24'd1), 1));
            void'(send(OP_RD_SHARED, line_address(s, set, base + 24'd3), 3));
          end
          default: begin
            void'(send(OP_RD_SHARED, line_address(s, set, base), 0));
            void'(send(OP_RD_SHARED, line_address(s, set, base + 24'd2), 2));
          end
        endcase
      end
    end
    for (int i = 1; i <= 256; i++) begin
      for (int s = 0; s < slice_count; s++) void'(send(OP_RD_OWN, line_address(s, i % 256, base + 24'h10), (s + i) % 4));
    end
    drain(30000);
    check_drained("replacement sweep");
    note($sformatf("replacement sweep: %0d lookups and %0d back-invalidations in %0d cycles",
                   8 * 256 * 6 + 8 * 192, binvs_total - binv_before, cycle - start));
    link_latency = 200;
  endtask

  // ==========================================================================
  // Test: pseudo-LRU replacement
  // ==========================================================================

  // Each allocation touches its own victim, so four replacements in a row
  // take the way that one pair's bit points at, then the way that the other
  // pair's bit points at, then the other way of each pair, whatever the bits
  // were before. That reads b1 and b2 at both values and b0 in both
  // directions in every set. The replacements go out round by round over all
  // sets, so a set's next one comes some 2000 requests after its last.
  task automatic test_plru();
    bit [23:0]  base;
    bit [34:0]  lines [8][256][4];
    int         order [8][256][4];
    bit [34:0]  evicted [int][$];
    longint     start;
    longint     replace_start;
    longint     binv_before;
    int         from;
    int         checked;

    wait_ready();
    drain();
    base = 24'h040000;
    link_latency = 40;
    start = cycle;
    binv_before = binvs_total;

    // Fill the free ways
    for (int w = 0; w < way_count; w++) begin
      for (int set = 0; set < 256; set++) begin
        for (int s = 0; s < slice_count; s++) begin
          if (model.ways[s][set][w].state == STATE_I) void'(send(OP_RD_SHARED, line_address(s, set, base + 24'(w)), w));
        end
      end
    end
    drain();

    // One hit per set, to way 0 or 2 in even slices and 1 or 3 in odd ones
    // by the parity of the set. After a fill, sets one address bit apart then
    // start from states that are neither equal nor one replacement apart, so
    // a set whose bits follow the other set's touches takes a wrong victim.
    for (int set = 0; set < 256; set++) begin
      for (int s = 0; s < slice_count; s++) begin
        int way;
        way = 2 * (popcount8(8'(set)) % 2) + (s % 2);
        void'(send(OP_RD_SHARED, model.line_of_way(s, set, way), (set + way) % 4));
      end
    end
    drain();

    // Victim order from the bits that the model holds now
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 0; set < 256; set++) begin
        bit [2:0] bits;
        int       first;
        int       second;
        bits   = model.plru[s][set];
        first  = bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
        second = bits[0] ? (bits[1] ? 1 : 0) : (bits[2] ? 3 : 2);
        order[s][set] = '{first, second, first ^ 1, second ^ 1};
        for (int w = 0; w < way_count; w++) lines[s][set][w] = model.line_of_way(s, set, w);
      end
    end

    // Four replacement rounds. Every replacement needs a link credit, so the
    // link returns its credits at once to keep them in quick rotation.
    link_credit_delay = 0;
    replace_start = cycle;
    from = binv_order.size();
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 256; set++) begin
        for (int s = 0; s < slice_count; s++) begin
          void'(send(round % 2 ? OP_RD_OWN : OP_RD_SHARED, line_address(s, set, base + 24'h10 + 24'(round)),
                     (s + set + round) % 4));
        end
      end
    end
    drain(30000);
    check_drained("plru");

    // Victims as the back-invalidations name them
    for (int i = from; i < binv_order.size(); i++) begin
      binv_rec_t record;
      record = binv_table[binv_order[i]];
      evicted[record.slice * 256 + set_of(record.la)].push_back(record.la);
    end
    checked = 0;
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 0; set < 256; set++) begin
        int key;
        key = s * 256 + set;
        if (!evicted.exists(key) || evicted[key].size() != 4) begin
          fail($sformatf("plru: slice %0d set %0d sent %0d back-invalidations for four replacements",
                         s, set, evicted.exists(key) ? evicted[key].size() : 0));
        end else begin
          for (int round = 0; round < 4; round++) begin
            int want;
            int got;
            want = order[s][set][round];
            got  = -1;
            for (int w = 0; w < way_count; w++) begin
              if (lines[s][set][w] == evicted[key][round]) got = w;
            end
            if (got != want) begin
              fail($sformatf("plru: slice %0d set %0d replacement %0d evicted way %0d (LA %h), the pLRU rule gives way %0d (LA %h)",
                             s, set, round, got, evicted[key][round], want, lines[s][set][want]));
            end else begin
              checked++;
            end
          end
        end
      end
    end
    note($sformatf("plru: %0d of %0d victims as the rule gives, %0d back-invalidations, %0d cycles (%0d for the replacements)",
                   checked, 8 * 256 * 4, binvs_total - binv_before, cycle - start, cycle - replace_start));
    link_latency = 200;
    link_credit_delay = 4;
    check_link_credits("plru");
  endtask
