// ============================================================================
// sf_tb_protocol.svh  Protocol cases and agent cache tests
// ============================================================================

  // ==========================================================================
  // Test: protocol counterexample cases
  // ==========================================================================

  task automatic open_case(string name);
    int    file;
    string line;
    file = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case file tests/cases/%s.txt not found", name));
      return;
    end
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() > 2 && line.substr(0, 1) == "# " && line.substr(2, 2) != "=") begin
        note($sformatf("case %s", line.substr(2, line.len() - 2)));
        break;
      end
    end
    $fclose(file);
  endtask

  // Line x fills way 0 of an empty set and its grant is held back, at the
  // top by withheld response credits or in the mesh. Three more lines fill
  // ways 1 to 3, and a fifth replaces x, whose back-invalidation the link
  // answers while the grant is still held. Agent 0 must discard the grant
  // and read x again, which misses and replaces the line in way 2.
  task automatic binv_overtakes_grant(int slice, int set, bit [23:0] tag_base, string x, bit by_credits);
    bit [34:0] lines [5];
    int        txns [5];
    int        spend [$];
    int        late [$];
    int        first;
    int        id;
    int        waited;
    longint    discards_before;
    longint    key;

    for (int i = 0; i < 5; i++) lines[i] = line_address(slice, set, tag_base + 24'(i));
    key = copy_key(lines[0], 0);
    discards_before = agent_discards;

    // Hold back the grant of x
    if (by_credits) begin
      rsp_withhold = 1'b1;
      wait_cycles(20);
      for (int i = rsp_credits; i > 0; i--) spend.push_back(send(OP_SNOOP_SHARED, line_address((slice + 1) % 8, set, tag_base + 24'h100 + 24'(i)), 0));
      foreach (spend[i]) wait_txn(spend[i], 200);
      if (rsp_credits != 0) fail($sformatf("the block still holds %0d response credits", rsp_credits));
    end else begin
      delivery_hold = 1'b1;
      link_latency = 1;
      bresp_hold = 1'b1;
    end

    // Four fills and the replacement of x
    txns[0] = send(OP_RD_SHARED, lines[0], 0);
    for (int i = 1; i < 4; i++) txns[i] = send(OP_RD_SHARED, lines[i], 1);
    if (by_credits) wait_cycles(30);
    else wait_txn(txns[3]);
    wait_cycles(20);
    first = binv_order.size();
    txns[4] = send(OP_RD_SHARED, lines[4], 1);
    waited = 0;
    while (binv_order.size() == first && waited < 100) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (binv_order.size() == first) begin
      fail($sformatf("the replacement of %s sent no back-invalidation while the grant of %s waited", x, x));
      rsp_withhold = 1'b0;
      delivery_hold = 1'b0;
      bresp_hold = 1'b0;
      return;
    end
    id = binv_order[first];
    if (binv_table[id].la != lines[0] || binv_table[id].agents != 4'b0001) begin
      fail($sformatf("back-invalidation of %h to %b, expected %s (%h) to agent 0", binv_table[id].la, binv_table[id].agents, x, lines[0]));
    end
    if (by_credits) begin
      if (done_at.exists(txns[0])) fail($sformatf("the grant of %s left the block before the case could hold it", x));
    end else begin
      wait_txn(txns[4], 100);
      for (int i = 0; i < 4; i++) if (done_data[txns[i]][22]) fail($sformatf("fill %0d of the set hit", i));
      if (latency_of(txns[4]) > 10) fail($sformatf("the replacement of %s answered in %0d cycles", x, latency_of(txns[4])));

      // Lookups to the set sent before the answer wait for it
      late.push_back(send(OP_SNOOP_SHARED, lines[1], 2));
      late.push_back(send(OP_SNOOP_SHARED, lines[3], 3));
      wait_cycles(20);
      bresp_release = 1;
    end
    note($sformatf("back-invalidation of %s (%h) to agent 0 sent at %0d, the grant of %s is held back", x, lines[0], binv_table[id].sent, x));

    // The link answers while the grant is still held
    waited = 0;
    while (!binv_table[id].done && waited < 2000) begin
      @(posedge clk_mesh);
      waited++;
    end
    bresp_hold = 1'b0;
    if (!binv_table[id].done) fail($sformatf("the back-invalidation of %s was never answered", x));
    if (by_credits && done_at.exists(txns[0])) fail($sformatf("the grant of %s left the block before the back-invalidation was answered", x));
    if (agent_copy.exists(key)) fail($sformatf("agent 0 holds %s while its grant is held back", x));
    if (agent_discard && !agent_drop.exists(key)) fail($sformatf("agent 0 did not mark its request for %s stale", x));
    foreach (late[i]) begin
      wait_txn(late[i], 300);
      if (done_at.exists(late[i]) && done_at[late[i]] <= binv_table[id].answered) begin
        fail($sformatf("TXN %0d to the set answered at %0d, before the back-invalidation response at %0d", late[i], done_at[late[i]], binv_table[id].answered));
      end
    end
    note($sformatf("back-invalidation of %s answered at %0d, the grant of %s is released now", x, binv_table[id].answered, x));

    // The grant arrives and is discarded, and agent 0 reads x again
    first = binv_order.size();
    agent_resent = -1;
    rsp_withhold = 1'b0;
    delivery_hold = 1'b0;
    link_latency = 200;
    foreach (txns[i]) wait_txn(txns[i], 500);
    waited = 0;
    while (!agent_copy.exists(key) && waited < 2000) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (!agent_discard) return;
    if (agent_discards != discards_before + 1) fail($sformatf("%0d grants discarded, expected 1", agent_discards - discards_before));
    if (!agent_copy.exists(key) || agent_resent < 0 || !done_at.exists(agent_resent)) begin
      fail($sformatf("agent 0 never read %s again", x));
      return;
    end
    if (done_data[agent_resent][22:20] != 3'b000) fail($sformatf("the second read of %s: response %h, expected a miss", x, done_data[agent_resent]));
    if (binv_order.size() != first + 1 || binv_table[binv_order[first]].la != lines[2] || binv_table[binv_order[first]].agents != 4'b0010) begin
      fail($sformatf("the second read of %s did not replace the line in way 2 (%h) with one back-invalidation to agent 1", x, lines[2]));
    end
    if (!model.presence_of(lines[0])[0]) fail($sformatf("agent 0 holds %s again, but its presence bit is not set", x));
    note($sformatf("agent 0 discarded the grant of %s, read it again (TXN %0d, a miss replacing %h) and holds it from cycle %0d",
                   x, agent_resent, lines[2], cycle));
  endtask

  task automatic case_binv_overtakes_grant();
    bit [34:0] line_a;
    int        first_read;
    int        snoop;
    int        first;
    longint    binv_before;
    longint    key;

    open_case("protocol_binv_overtakes_grant");
    binv_overtakes_grant(5, 140, 24'h010000, "A", 1'b0);
    drain();
    check_copies_present("grant overtaken");

    // Variant: the write of request 1 leaves a state error in the way of A,
    // and the repair's back-invalidation overtakes the grant of A
    line_a = line_address(5, 141, 24'h010000);
    key = copy_key(line_a, 0);
    inject(5, 2);
    delivery_hold = 1'b1;
    link_latency = 1;
    first_read = send(OP_RD_SHARED, line_a, 0);
    wait_txn(first_read);
    wait_cycles(10);
    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    binv_before = binvs_total;
    first = binv_order.size();
    snoop = send(OP_SNOOP_SHARED, line_address(5, 141, 24'h010001), 1);
    wait_txn(snoop, 1000);
    if (binvs_total != binv_before + 1 || binv_table[binv_order[first]].la != line_a || binv_table[binv_order[first]].agents != 4'b1111) begin
      fail("the state repair did not invalidate A at all four agents");
    end else if (!binv_table[binv_order[first]].done || done_at[snoop] <= binv_table[binv_order[first]].answered) begin
      fail("the snoop completed before the repair's back-invalidation response");
    end
    expect_log(1'b1, 1'b1, 5, 141, 0, "case state error");
    if (agent_discard && !agent_drop.exists(key)) fail("agent 0 did not mark its request for A stale");
    agent_resent = -1;
    delivery_hold = 1'b0;
    link_latency = 200;
    wait_txn(first_read);
    for (int waited = 0; waited < 500 && agent_resent < 0 && !agent_copy.exists(key); waited++) @(posedge clk_mesh);
    if (agent_resent >= 0) wait_txn(agent_resent, 500);
    if (agent_resent < 0 || !done_at.exists(agent_resent) || done_data[agent_resent][22:20] != 3'b000) begin
      fail("agent 0 did not read A again as a miss after the discard");
    end
    if (binvs_total != binv_before + 1) fail("the second read of A sent a back-invalidation");
    drain();
    check_copies_present("state error variant");
  endtask

  task automatic case_credit_taken_by_younger();
    int     first;
    int     older;
    int     younger;
    longint t;

    // A short round trip keeps each step's drain short
    open_case("protocol_credit_taken_by_younger");
    link_latency = 40;
    for (int k = 0; k <= 6; k++) begin
      fill_set(7, 150 + 2 * k, 24'h011000);
      fill_set(7, 151 + 2 * k, 24'h011000);
      wait_cycles(20);
      link_withhold = 1'b1;
      use_every_credit();
      older = send(OP_RD_SHARED, line_address(7, 150 + 2 * k, 24'h011100), 0);
      wait_cycles(30);
      first = binv_order.size();
      younger = send(OP_RD_SHARED, line_address(7, 151 + 2 * k, 24'h011100), 1);
      wait_cycles(1 + k);
      link_burst = 1;
      wait_cycles(60);
      if (binv_order.size() != first + 1) begin
        fail($sformatf("k=%0d: %0d back-invalidations for one credit", k, binv_order.size() - first));
      end else if (set_of(binv_table[binv_order[first]].la) != 150 + 2 * k) begin
        fail($sformatf("k=%0d: the younger lookup took the credit granted to the older ask", k));
      end
      if (done_at.exists(younger)) fail($sformatf("k=%0d: the younger lookup completed without a credit", k));
      link_burst = 1;
      wait_txn(younger, 300);
      link_withhold = 1'b0;
      drain();
    end
    link_latency = 200;
  endtask

  task automatic case_snoop_overtakes_grant();
    int        first;
    int        second;
    int        third;
    longint    binv_before;
    bit [34:0] line;

    open_case("protocol_snoop_overtakes_grant");
    line = line_address(1, 160, 24'h012000);
    binv_before = binvs_total;
    first = send(OP_RD_SHARED, line, 0);
    second = send(OP_RD_OWN, line, 1);
    wait_txn(second);
    third = send(OP_SNOOP_INV, line, 2);
    wait_txn(third);
    if (done_data[first][23:16] != 8'h00) fail($sformatf("request 1 response %h", done_data[first]));
    if (done_data[second][22] != 1'b1 || done_data[second][19:16] != 4'b0001) fail($sformatf("request 2 response %h", done_data[second]));
    if (done_data[third][22] != 1'b1 || done_data[third][19:16] != 4'b0010 || done_data[third][21:20] != 2'd2) begin
      fail($sformatf("request 3 response %h", done_data[third]));
    end
    if (binvs_total != binv_before) fail("a back-invalidation was sent");
  endtask

  task automatic case_tracker_free_same_edge();
    int     replace;
    int     evict;
    int     follow;
    int     slots;
    int     set;
    longint t;

    open_case("protocol_tracker_free_same_edge");
    link_latency = 1;
    for (int k = 0; k <= 8; k++) begin
      set = 170 + k;
      fill_set(2, set, 24'h013000);
      wait_cycles(20);
      bresp_hold = 1'b1;
      replace = send(OP_RD_SHARED, line_address(2, set, 24'h013010), 1);
      wait_txn(replace);
      evict = send(OP_EVICT, line_address(2, set, 24'h013000), 0);
      wait_cycles(1);
      t = sent_at.exists(evict) ? sent_at[evict] : cycle;
      while (cycle < t + k) @(posedge clk_mesh);
      bresp_release = 1;
      wait_txn(evict, 500);
      if (latency_of(evict) > 8 + k + 30) fail($sformatf("k=%0d: the waiting lookup took %0d cycles", k, latency_of(evict)));
      bresp_hold = 1'b0;
      drain();
      follow = send(OP_RD_SHARED, line_address(2, set, 24'h013001), 3);
      wait_txn(follow);
      if (latency_of(follow) != 8) fail($sformatf("k=%0d: the set was not idle afterwards (%0d cycles)", k, latency_of(follow)));
    end

    // Variant: every tracker entry busy, one response at each offset
    fill_range(8'h40, 100, 40, 24'h014000);
    wait_cycles(20);
    bresp_hold = 1'b1;
    slots = 0;
    for (int i = 0; i < 30; i++) begin
      longint sent_before;
      sent_before = binvs_total;
      replace = send(OP_RD_SHARED, line_address(6, 100 + i, 24'h014100), 2);
      wait_cycles(20);
      if (binvs_total == sent_before) break;
      slots++;
    end
    note($sformatf("tracker entries of slice 6: %0d", slots));
    if (slots < 8 || slots > 24) fail($sformatf("%0d tracker entries, outside 8 to 24", slots));
    for (int k = 0; k <= 8; k++) begin
      longint sent_before;
      if (k > 0) begin
        replace = send(OP_RD_SHARED, line_address(6, 100 + slots + k, 24'h014100), 2);
        wait_cycles(1);
      end
      t = sent_at.exists(replace) ? sent_at[replace] : cycle;
      while (cycle < t + k) @(posedge clk_mesh);
      sent_before = binvs_total;
      bresp_release = 1;
      wait_txn(replace, 500);
      if (binvs_total != sent_before + 1) fail($sformatf("k=%0d: the replayed miss sent %0d back-invalidations", k, binvs_total - sent_before));
    end
    bresp_hold = 1'b0;
    link_latency = 200;
    drain();
  endtask

  // Requests 1 to 3 of each round go to sets P and Q of one slice, with a
  // pair of sets for every offset k
  int older_slice        = 3;
  int older_first_set    = 190;
  int older_first_offset = -4;
  int older_last_offset  = 4;

  // Request 1 replaces the victim of set P on a credit of its own, and the
  // link holds its response. Request 2 waits on set P and request 3 for a
  // credit in set Q. One credit pulse is launched at edge launch, so that
  // the manager drives the grant to the slice from edge grant_edge (free at
  // the edge after the one that samples the pulse, the grant one edge
  // later). A CREDITS read is timed to return the counts as edge
  // grant_edge left them, which shows the grant made at that edge.
  //
  // Request 1's response is sampled at edge grant_edge + k - 7. Request 2's
  // replay then reaches edge 5 eight edges later, three before its response
  // could leave (interface datasheet, section 6.1), so it is in stage 4 and
  // starts to wait for a credit in the cycle from edge grant_edge + k.
  task automatic older_replay_round(int k, int set_p, bit [23:0] tag);
    int        set_q;
    int        first;
    int        held_id;
    int        first_request;
    int        second_request;
    int        third_request;
    int        follow [2];
    int        waited;
    longint    pulses;
    longint    sample;
    longint    grant_edge;
    longint    launch;
    longint    answer;
    bit        pulse_on_time;
    bit [31:0] credits;
    string     what;

    what  = $sformatf("older replay, k=%0d", k);
    set_q = set_p + 1;

    // Request 1
    bresp_hold = 1'b1;
    first = binv_order.size();
    first_request = send(OP_RD_SHARED, line_address(older_slice, set_p, tag + 24'd4), 1);
    wait_sent(20);
    race_give(1);
    wait_txn(first_request, 200);
    if (race_binvs(first) != 1 || race_binv_slice(first) != older_slice || race_binv_set(first) != set_p) begin
      fail($sformatf("%s: not reached, request 1 sent %0d back-invalidations, expected one for slice %0d set %0d",
                     what, race_binvs(first), older_slice, set_p));
      return;
    end
    held_id = binv_order[first];
    first = binv_order.size();

    // Requests 2 and 3
    second_request = send(OP_RD_OWN, line_address(older_slice, set_p, tag + 24'd5), 0);
    third_request  = send(OP_RD_SHARED, line_address(older_slice, set_q, tag + 24'd4), 1);
    wait_sent(30);
    if (done_at.exists(second_request) || done_at.exists(third_request) || race_binvs(first) != 0 || bresp_queue.size() != 1) begin
      fail($sformatf("%s: not reached, requests 2 and 3 do not both wait with only request 1's response held", what));
    end

    // Credit for request 3 and the response for request 1
    pulses = link_pulses;
    pulse_on_time = 1'b0;
    fork
      reg_read32(REG_CREDITS, credits);
      begin
        // The read is taken two register clock periods (20 ns) after this
        // edge and sampled at the second mesh edge after that
        @(posedge clk_reg);
        sample     = cycle + $rtoi(20.0 / period_ns + 0.5) + 2;
        grant_edge = sample - 1;
        launch     = grant_edge - 3;
        answer     = grant_edge + k - 8;
        while (cycle <= launch + 1 || cycle <= answer) begin
          if (cycle == launch && link_pulses == pulses) link_burst = 1;
          if (cycle == launch + 1) pulse_on_time = (link_pulses == pulses + 1);
          if (cycle == answer) bresp_release = 1;
          @(posedge clk_mesh);
          #(period_ns * 0.3);
        end
      end
    join

    if (reg_taken_at + 2 != sample || !pulse_on_time) begin
      fail($sformatf("%s: not reached, credit pulse %s at edge %0d, CREDITS sampled at %0d, planned %0d",
                     what, pulse_on_time ? "launched" : "not launched", launch, reg_taken_at + 2, sample));
    end
    if (credits[7:0] != 8'd0 || race_held(credits, older_slice) != 1 || race_held_sum(credits) != 1) begin
      fail($sformatf("%s: not reached, CREDITS %h as edge %0d left them, expected the one credit granted to slice %0d at that edge",
                     what, credits, grant_edge, older_slice));
    end
    if (!binv_table[held_id].done || binv_table[held_id].answered != answer + 1) begin
      fail($sformatf("%s: not reached, request 1's response sampled at edge %0d, expected %0d",
                     what, binv_table[held_id].answered, answer + 1));
    end

    // Request 2 takes the credit set aside for request 3
    waited = 0;
    while (race_binvs(first) == 0 && waited < 100) begin
      @(posedge clk_mesh);
      waited++;
    end
    wait_cycles(20);
    if (race_binvs(first) != 1) begin
      fail($sformatf("%s: %0d back-invalidations left on one credit", what, race_binvs(first)));
    end else if (race_binv_slice(first) != older_slice || race_binv_set(first) != set_p) begin
      fail($sformatf("%s: the first credit went to slice %0d set %0d, expected older request 2's set %0d ahead of request 3's set %0d",
                     what, race_binv_slice(first), race_binv_set(first), set_p, set_q));
    end
    if (!done_at.exists(second_request)) fail($sformatf("%s: request 2 was not answered on the first credit", what));
    if (done_at.exists(third_request)) fail($sformatf("%s: request 3 was answered before a second credit", what));

    // The slice asks again for request 3
    race_give(1);
    wait_txn(second_request, 200);
    wait_txn(third_request, 200);
    if (race_binvs(first) != 2) begin
      fail($sformatf("%s: %0d back-invalidations for two credits", what, race_binvs(first)));
    end else if (race_binv_slice(first + 1) != older_slice || race_binv_set(first + 1) != set_q) begin
      fail($sformatf("%s: the second back-invalidation is for set %0d, expected request 3's set %0d",
                     what, race_binv_set(first + 1), set_q));
    end else begin
      note($sformatf("%s: grant to slice %0d from edge %0d, request 1's response sampled at %0d, back-invalidations of sets %0d and %0d at %0d and %0d",
                     what, older_slice, grant_edge, binv_table[held_id].answered, race_binv_set(first), race_binv_set(first + 1),
                     binv_table[binv_order[first]].sent, binv_table[binv_order[first + 1]].sent));
    end

    // Once both responses are in, a lookup to each set at the uncontended
    // latency shows no slot left behind
    bresp_hold = 1'b0;
    waited = 0;
    while (bresp_queue.size() > 0 && waited < 100) begin
      @(posedge clk_mesh);
      waited++;
    end
    wait_cycles(10);
    follow[0] = send(OP_SNOOP_SHARED, line_address(older_slice, set_p, tag + 24'd4), 2);
    follow[1] = send(OP_SNOOP_SHARED, line_address(older_slice, set_q, tag + 24'd4), 3);
    foreach (follow[i]) begin
      wait_txn(follow[i], 100);
      if (latency_of(follow[i]) != 8) begin
        fail($sformatf("%s: a lookup to set %0d afterwards took %0d cycles, so the retry queue was not empty",
                       what, i == 0 ? set_p : set_q, latency_of(follow[i])));
      end
    end
  endtask

  task automatic case_older_replay_needs_credit();
    int        set;
    int        txn;
    bit [23:0] tag;

    open_case("protocol_older_replay_needs_credit");
    tag = 24'h028000;
    for (int k = older_first_offset; k <= older_last_offset; k++) begin
      set = older_first_set + 2 * (k - older_first_offset);
      for (int w = 0; w < way_count; w++) begin
        void'(send(OP_RD_SHARED, line_address(older_slice, set, tag + 24'(w)), w));
        txn = send(OP_RD_SHARED, line_address(older_slice, set + 1, tag + 24'(w)), w);
      end
    end
    wait_txn(txn, 500);

    // No credit in the block, and responses one cycle after the link
    // takes each back-invalidation unless held
    link_latency = 1;
    link_withhold = 1'b1;
    use_every_credit();
    wait_cycles(40);
    if (bresp_queue.size() != 0) fail($sformatf("older replay: %0d back-invalidations still open", bresp_queue.size()));

    for (int k = older_first_offset; k <= older_last_offset; k++) begin
      older_replay_round(k, older_first_set + 2 * (k - older_first_offset), tag);
    end
    race_expect_empty("older replay");
    link_withhold = 1'b0;
    bresp_hold = 1'b0;
    link_latency = 200;
    drain();
  endtask

  task automatic test_protocol();
    agents_on = 1'b1;
    wait_ready();
    case_snoop_overtakes_grant();
    case_binv_overtakes_grant();
    case_credit_taken_by_younger();
    case_tracker_free_same_edge();
    case_older_replay_needs_credit();
    check_drained("protocol");
    check_link_credits("protocol");
  endtask

  // ==========================================================================
  // Test: agent caches against the directory
  // ==========================================================================

  bit [34:0] agent_lines [$];

  // Agents read lines that they do not hold, upgrade or evict lines that
  // they hold, and never have two reads of one line open. The host snoops.
  task automatic agent_traffic(longint count);
    longint    sent;
    bit [34:0] la;
    int        agent;
    int        roll;
    longint    key;
    sent = 0;
    while (sent < count && !traffic_stop) begin
      @(posedge clk_mesh);
      for (int tries = 0; tries < 4 && req_queue.size() < traffic_queue && sent < count && mesh_running; tries++) begin
        la    = agent_lines[stimulus_random.range(agent_lines.size() - 1)];
        agent = stimulus_random.range(3);
        key   = copy_key(la, agent);
        roll  = stimulus_random.range(99);
        if (roll < 16) begin
          void'(send(roll < 8 ? OP_SNOOP_SHARED : OP_SNOOP_INV, la, agent));
          sent++;
        end else if (!agent_open.exists(key)) begin
          if (agent_copy.exists(key)) void'(send(roll < 45 ? OP_RD_OWN : OP_EVICT, la, agent));
          else void'(send(roll < 75 ? OP_RD_SHARED : OP_RD_OWN, la, agent));
          sent++;
        end
      end
    end
  endtask

  // Response credits withheld for long stretches
  task automatic withhold_stretches(int rounds);
    for (int i = 0; i < rounds; i++) begin
      wait_cycles(stimulus_random.range(250, 80));
      rsp_withhold = 1'b1;
      wait_cycles(stimulus_random.range(400, 150));
      rsp_withhold = 1'b0;
    end
  endtask

  task automatic test_coherence();
    longint binv_before;
    longint grants_before;

    agents_on     = 1'b1;
    agent_discard = !$test$plusargs("no_discard");
    agent_flush   = !$test$plusargs("no_flush");
    if (!agent_discard) note("agents keep a grant that a back-invalidation has overtaken");
    if (!agent_flush) note("agents keep their copies across a mesh reset");
    wait_ready();

    // The review case itself, from an empty set
    binv_overtakes_grant(3, 150, 24'h018000, "X", 1'b1);
    drain();
    check_drained("grant overtaken");
    check_copies_present("grant overtaken");

    // Two slices, four sets each, six lines to a set
    for (int s = 0; s < 2; s++) begin
      for (int set = 60; set < 64; set++) begin
        for (int t = 0; t < 6; t++) agent_lines.push_back(line_address(s == 0 ? 1 : 6, set, 24'h019000 + 24'(t)));
      end
    end
    traffic_queue  = 4;
    delivery_delay = 120;
    link_latency   = 8;
    link_jitter    = 120;
    binv_before    = binvs_total;
    grants_before  = agent_grants;

    // Traffic, then a mesh reset in its midst
    fork
      agent_traffic(1000000);
    join_none
    withhold_stretches(3);
    wait_cycles(150);
    traffic_stop = 1'b1;
    note($sformatf("mesh reset with %0d lookups, %0d back-invalidations and %0d mesh deliveries open, agents holding %0d copies",
                   outstanding.size(), bresp_queue.size(), deliveries.size(), agent_copy.size()));
    mesh_reset(16);
    wait_cycles(2);
    traffic_stop = 1'b0;
    if (agent_flush && agent_copy.size() != 0) fail($sformatf("agents hold %0d copies after the mesh reset", agent_copy.size()));

    // Traffic after the reset, from its first cycle
    fork
      agent_traffic(1000000);
    join_none
    withhold_stretches(3);
    wait_cycles(150);
    traffic_stop = 1'b1;
    rsp_withhold = 1'b0;
    drain();
    traffic_stop = 1'b0;
    check_drained("coherence");
    check_copies_present("coherence");
    check_link_credits("coherence");
    note($sformatf("agents: %0d grants kept, %0d discarded and read again, %0d back-invalidations, %0d invariant checks, at most %0d copies",
                   agent_grants - grants_before, agent_discards, binvs_total - binv_before, agent_checks, agent_most));
    if (agent_discard && agent_discards < 2) fail($sformatf("only %0d grants were overtaken by a back-invalidation", agent_discards));
  endtask
