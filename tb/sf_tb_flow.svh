// ============================================================================
// sf_tb_flow.svh  Back-pressure, reset, register and stress tests
// ============================================================================

  // ==========================================================================
  // Test: back-pressure with a full retry queue
  // ==========================================================================

  // Lookups that wait behind one pending set and never allocate
  task automatic queue_behind(int set, int count, bit [23:0] tag_base, ref int txns [$]);
    int ops [4] = '{OP_SNOOP_SHARED, OP_EVICT, OP_SNOOP_SHARED, OP_SNOOP_INV};
    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < slice_count; s++) begin
        txns.push_back(send(ops[i % 4], line_address(s, set, tag_base + 24'(1 + i % 3)), (s + i) % 4));
      end
    end
  endtask

  // Wait for the request port to take every queued request
  task automatic wait_sent(int settle);
    while (req_queue.size() > 0) @(posedge clk_mesh);
    wait_cycles(settle);
  endtask

  // Every retry queue wraps with its head held at slot 61 (counting from
  // reset). A chain behind set 110 moves the tail to 61, the head waits
  // there on set 111, a chain behind set 112 takes slots 62 to 59, and the
  // second lookup to set 111 lands in slot 60, so each successor search
  // starts from a high head and wraps.
  task automatic retry_wrap();
    int        chain [$];
    int        heads [$];
    int        seconds [$];
    bit [23:0] tag;

    tag = 24'h016000;
    link_latency = 100000;
    for (int s = 0; s < slice_count; s++) begin
      fill_set(s, 110, tag);
      fill_set(s, 111, tag);
      fill_set(s, 112, tag);
    end
    wait_cycles(30);

    // Tail to slot 61
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, 110, tag + 24'h10), 0));
    wait_cycles(30);
    queue_behind(110, 61, tag, chain);
    wait_sent(40);
    foreach (chain[i]) if (done_at.exists(chain[i])) fail("a lookup behind a pending set completed");
    for (int s = 0; s < slice_count; s++) answer_set(s, 110);
    foreach (chain[i]) wait_txn(chain[i], 2000);
    chain.delete();

    // Head at slot 61, a chain from 62 around to 59, its successor at 60
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, 111, tag + 24'h10), 0));
    wait_cycles(30);
    for (int s = 0; s < slice_count; s++) heads.push_back(send(OP_SNOOP_SHARED, line_address(s, 111, tag + 24'd1), s % 4));
    wait_cycles(20);
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, 112, tag + 24'h10), 0));
    wait_cycles(30);
    queue_behind(112, 62, tag, chain);
    for (int s = 0; s < slice_count; s++) seconds.push_back(send(OP_RD_SHARED, line_address(s, 111, tag + 24'd2), s % 4));
    wait_sent(40);
    foreach (heads[i]) if (done_at.exists(heads[i]) || done_at.exists(seconds[i])) fail("a lookup to a pending set completed");
    for (int s = 0; s < slice_count; s++) answer_set(s, 112);
    foreach (chain[i]) wait_txn(chain[i], 2000);
    for (int s = 0; s < slice_count; s++) answer_set(s, 111);
    foreach (seconds[i]) wait_txn(seconds[i], 500);
    link_latency = 200;
    drain();
    check_drained("retry queue wrap");
  endtask

  task automatic test_backpressure();
    int        txn;
    bit [31:0] retries;
    longint    binv_before;

    wait_ready();
    retry_wrap();
    for (int s = 0; s < slice_count; s++) fill_set(s, 70, 24'h008000);
    fill_set(4, 71, 24'h008000);
    wait_cycles(40);
    reg_write32(REG_RETRIES, 0);

    // Hold slice 4's set 70 pending long enough to fill its retry queue
    link_latency = 900;
    txn = send(OP_RD_SHARED, line_address(4, 70, 24'h008100), 0);
    wait_txn(txn);
    for (int i = 0; i < 100; i++) begin
      bit [23:0] tag;
      tag = (i % 4 == 0) ? 24'h008100 : 24'h008000 + 24'(i % 4);
      void'(send(i % 3 == 0 ? OP_RD_OWN : (i % 3 == 1 ? OP_RD_SHARED : OP_SNOOP_SHARED), line_address(4, 70, tag), i % 4));
    end
    wait_cycles(200);
    if (req_queue.size() == 0) fail("the request port kept accepting with the retry queue full");
    reg_read32(REG_RETRIES, retries);
    note($sformatf("RETRIES %0d with the retry queue full, %0d requests waiting at the port", retries, req_queue.size()));
    if (retries < 64) fail($sformatf("RETRIES %0d, expected at least 64", retries));

    // Response credits withheld while the other slices have work
    rsp_withhold = 1'b1;
    link_withhold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      void'(send(OP_RD_SHARED, line_address(i % 8, 72 + i / 8, 24'h008200), i % 4));
    end
    for (int s = 0; s < slice_count; s++) void'(send(OP_RD_OWN, line_address(s, 70, 24'h008300), 2));
    wait_cycles(1200);
    if (outstanding.size() == 0) fail("nothing outstanding while responses were withheld");
    rsp_withhold = 1'b0;
    wait_cycles(100);
    link_withhold = 1'b0;
    link_latency = 200;
    drain(8000);
    check_drained("full retry queue");

    // Slow response credits: the mesh stop returns one every 20 cycles
    rsp_delay = 20;
    traffic_sets = 16;
    traffic_hit_pct = 50;
    traffic(600);
    rsp_delay = 2;
    drain();
    check_drained("slow response credits");

    // Slow link credits and a held link response path
    binv_before = binvs_total;
    link_credit_delay = 60;
    bresp_hold = 1'b1;
    traffic_hit_pct = 20;
    traffic(300);
    wait_cycles(300);
    bresp_hold = 1'b0;
    link_credit_delay = 4;
    drain();
    check_drained("slow link");
    note($sformatf("%0d back-invalidations under slow link credits", binvs_total - binv_before));
    check_link_credits("back-pressure");
  endtask

  // ==========================================================================
  // Test: mesh reset alone in mid-traffic
  // ==========================================================================

  task automatic test_mesh_reset();
    int        txn;
    int        first_txn;
    int        txns [$];
    bit [31:0] value;
    bit        completed;
    bit [31:0] before_reset;

    wait_ready();
    reg_write32(REG_SCRATCH, 32'hCAFE0001);

    // Poison one set, then run traffic with back-invalidations open
    inject(2, 1);
    txn = send(OP_RD_SHARED, line_address(2, 9, 24'h00E000), 1);
    wait_txn(txn);
    traffic_sets = 16;
    traffic_hit_pct = 40;
    traffic_reserved_pct = 2;
    fork
      traffic(100000);
    join_none
    wait_cycles(900);

    // Register write in flight across the reset
    fork
      begin
        reg_access(1'b1, REG_SCRATCH, 32'h5A5A0002, value, completed);
        if (!completed) fail("register write across the mesh reset not completed");
      end
      begin
        wait_cycles(25);
        traffic_stop = 1'b1;
        note($sformatf("mesh reset with %0d lookups and %0d back-invalidations open", outstanding.size(), bresp_queue.size()));
        mesh_reset(16);

        // Request in the first cycle with a credit after the reset
        first_txn = send(OP_RD_SHARED, line_address(2, 9, 24'h00E000), 3);
      end
    join
    traffic_stop = 1'b0;
    reg_read32(REG_SCRATCH, value);
    if (value != 32'h5A5A0002 && value != 32'h0) fail($sformatf("SCRATCH %h after a write across the mesh reset", value));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after the mesh reset");
    wait_txn(first_txn);
    if (sent_at[first_txn] != req_first_credit + 1) begin
      fail($sformatf("first request sent at %0d, first credit seen at %0d", sent_at[first_txn], req_first_credit));
    end
    if (done_data[first_txn][23]) fail("poison survived the mesh reset");
    note($sformatf("first lookup after the mesh reset answered in %0d cycles", latency_of(first_txn)));
    wait_ready();
    check_link_credits("after the mesh reset");
    reg_expect(REG_INJECT, 0, 32'h1FF, "INJECT after the mesh reset");

    // Every response credit returned right after the reset arrived
    rsp_withhold = 1'b1;
    for (int i = 0; i < mesh_depth; i++) txns.push_back(send(OP_RD_SHARED, line_address(i % 8, 3, 24'h00F000), 0));
    foreach (txns[i]) wait_txn(txns[i], 600);
    rsp_withhold = 1'b0;

    // Traffic continues
    reg_write32(REG_LOOKUPS, 0);
    traffic_reserved_pct = 0;
    traffic(1500);
    drain();
    check_drained("mesh reset");
    reg_expect(REG_LOOKUPS, 32'(1500), 32'hFFFFFFFF, "LOOKUPS after the reset");
  endtask

  // ==========================================================================
  // Test: register reset alone in mid-access
  // ==========================================================================

  task automatic test_register_reset();
    bit [31:0] value;
    bit [31:0] lookups_before;
    bit        completed;
    int        txn;

    wait_ready();
    reg_write32(REG_SCRATCH, 32'h1111AAAA);
    traffic_sets = 32;
    fork
      traffic(100000);
    join_none
    wait_cycles(200);
    reg_read32(REG_LOOKUPS, lookups_before);

    // Reset while a write waits for its acknowledge
    fork
      begin
        reg_access(1'b1, REG_SCRATCH, 32'h2222BBBB, value, completed);
        if (completed) note("write finished before the register reset");
      end
      begin
        repeat (3) @(posedge clk_reg);
        #1.3;
        rst_reg_n = 1'b0;
        repeat (10) @(posedge clk_reg);
        #1.3;
        rst_reg_n = 1'b1;
      end
    join

    // Access in the first register cycle after the reset, and a lookup in
    // the first mesh cycle
    fork
      begin
        reg_read32(REG_SCRATCH, value);
        if (value != 32'h1111AAAA && value != 32'h2222BBBB) fail($sformatf("SCRATCH %h after the register reset", value));
      end
      begin
        @(posedge clk_mesh);
        txn = send(OP_RD_SHARED, line_address(3, 200, 24'h00F100), 2);
      end
    join
    wait_txn(txn);
    reg_write32(REG_SCRATCH, 32'h3333CCCC);
    reg_expect(REG_SCRATCH, 32'h3333CCCC, 32'hFFFFFFFF, "SCRATCH after a fresh write");
    reg_read32(REG_LOOKUPS, value);
    if (value <= lookups_before) fail($sformatf("LOOKUPS %0d not kept across the register reset (was %0d)", value, lookups_before));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after the register reset");

    // Reset in mid-read, with the mesh still busy
    fork
      begin
        reg_access(1'b0, REG_ID, 0, value, completed);
        if (completed && value != ID_VALUE) fail($sformatf("ID read %h across the register reset", value));
      end
      begin
        repeat (5) @(posedge clk_reg);
        #2.1;
        rst_reg_n = 1'b0;
        repeat (9) @(posedge clk_reg);
        #2.1;
        rst_reg_n = 1'b1;
      end
    join
    reg_expect(REG_SCRATCH, 32'h3333CCCC, 32'hFFFFFFFF, "SCRATCH after the second register reset");
    traffic_stop = 1'b1;
    drain();
    check_drained("register reset");
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  // CREDITS with one reserve in each of the first slices
  function automatic bit [31:0] reserve_word(int reserves, int pool);
    bit [31:0] word;
    word = 32'(pool) & 32'hFF;
    for (int s = 0; s < slice_count; s++) begin
      if (s < reserves) word[8 + 2 * s] = 1'b1;
    end
    return word;
  endfunction

  task automatic test_registers();
    bit [31:0] value;
    int        txns [$];
    longint    binv_at_clear;
    int        reserves;
    bit [15:0] unmapped [6] = '{16'h0028, 16'h002C, 16'h0040, 16'h0104, 16'h8004, 16'hFFFC};

    // STATUS during the walk
    reg_read32(REG_STATUS, value);
    if (value[7:0] != 8'h00) fail($sformatf("STATUS %h shows slices ready during the walk", value));
    wait_ready();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reserves = (link_depth < 8) ? link_depth : 8;
    reg_expect(REG_CREDITS, reserve_word(reserves, link_depth - reserves), 32'hFFFFFFFF, "CREDITS after reset");
    reg_expect(REG_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH after reset");
    reg_expect(REG_INJECT, 0, 32'h1FF, "INJECT after reset");
    reg_expect(REG_LOOKUPS, 0, 32'hFFFFFFFF, "LOOKUPS after reset");
    reg_expect(REG_BINVS, 0, 32'hFFFFFFFF, "BINVS after reset");
    reg_expect(REG_RETRIES, 0, 32'hFFFFFFFF, "RETRIES after reset");

    // SCRATCH holds every bit both ways, each against its neighbours
    reg_write32(REG_SCRATCH, 32'h5555_5555);
    reg_expect(REG_SCRATCH, 32'h5555_5555, 32'hFFFFFFFF, "SCRATCH alternating bits");
    reg_write32(REG_SCRATCH, 32'hAAAA_AAAA);
    reg_expect(REG_SCRATCH, 32'hAAAA_AAAA, 32'hFFFFFFFF, "SCRATCH alternating bits");
    reg_write32(REG_SCRATCH, 32'hFFFFFFFF);
    reg_expect(REG_SCRATCH, 32'hFFFFFFFF, 32'hFFFFFFFF, "SCRATCH ones");
    reg_write32(REG_SCRATCH, 32'h00000000);
    reg_expect(REG_SCRATCH, 32'h00000000, 32'hFFFFFFFF, "SCRATCH zeros");

    // Address bits 1:0 are ignored
    reg_write32(16'h0007, 32'hA5A5C3C3);
    reg_expect(16'h0005, 32'hA5A5C3C3, 32'hFFFFFFFF, "SCRATCH at byte offsets");

    // Read-only registers ignore writes, unmapped addresses read 0
    reg_write32(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write32(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h0000FFFF, 32'h0000FFFF, "STATUS after a write");
    reg_write32(REG_CREDITS, 32'hFF);
    reg_expect(REG_CREDITS, reserve_word(reserves, link_depth - reserves), 32'hFFFFFFFF, "CREDITS after a write");
    foreach (unmapped[i]) begin
      reg_write32(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 0, 32'hFFFFFFFF, "unmapped address");
    end
    reg_expect(REG_SCRATCH, 32'hA5A5C3C3, 32'hFFFFFFFF, "SCRATCH after unmapped writes");

    // INJECT fields read back while not armed
    reg_write32(REG_INJECT, 32'h0000000D);
    reg_expect(REG_INJECT, 32'h0000000D, 32'h000001FF, "INJECT fields");
    reg_write32(REG_INJECT, 32'h00000012);
    reg_expect(REG_INJECT, 32'h00000012, 32'h000001FF, "INJECT fields");
    reg_write32(REG_INJECT, 32'h0);

    // Counters count events of all slices and clear on a write
    fill_set(0, 90, 24'h00A000);
    for (int i = 0; i < 64; i++) begin
      txns.push_back(send(OP_RD_SHARED, line_address(i % 8, 91 + i / 8, 24'h00A100), i % 4));
    end
    foreach (txns[i]) wait_txn(txns[i]);
    wait_cycles(20);
    reg_expect(REG_LOOKUPS, 32'(responses_total), 32'hFFFFFFFF, "LOOKUPS");
    void'(send(OP_RD_SHARED, line_address(0, 90, 24'h00A200), 1));
    void'(send(OP_RD_SHARED, line_address(0, 90, 24'h00A000), 1));
    void'(send(OP_RD_SHARED, line_address(0, 90, 24'h00A001), 1));
    drain();
    reg_expect(REG_BINVS, 32'(binvs_total), 32'hFFFFFFFF, "BINVS");
    reg_read32(REG_RETRIES, value);
    if (value < 2) fail($sformatf("RETRIES %0d after two lookups behind a pending set", value));
    reg_write32(REG_LOOKUPS, 32'h0);
    reg_expect(REG_LOOKUPS, 0, 32'hFFFFFFFF, "LOOKUPS after clear");
    reg_write32(REG_BINVS, 32'hFFFFFFFF);
    binv_at_clear = binvs_total;
    reg_expect(REG_BINVS, 0, 32'hFFFFFFFF, "BINVS after clear");
    reg_write32(REG_RETRIES, 32'h1);
    reg_expect(REG_RETRIES, 0, 32'hFFFFFFFF, "RETRIES after clear");
    traffic_sets = 64;
    traffic(700);
    drain();
    reg_expect(REG_LOOKUPS, 32'd700, 32'hFFFFFFFF, "LOOKUPS after 700");
    reg_expect(REG_BINVS, 32'(binvs_total - binv_at_clear), 32'hFFFFFFFF, "BINVS after traffic");
    check_drained("registers");
    check_link_credits("registers");
  endtask

  // ==========================================================================
  // Test: random traffic with collisions and back-pressure
  // ==========================================================================

  task automatic test_stress();
    wait_ready();
    traffic_sets = 4;
    traffic_tag_pool = 10;
    traffic_hit_pct = 30;
    traffic_reserved_pct = 2;
    link_latency = 30;
    link_jitter = 250;
    op_weights = '{30, 30, 15, 10, 15};
    fork
      traffic(3000);
      begin
        for (int i = 0; i < 30; i++) begin
          wait_cycles(stimulus_random.range(150, 50));
          rsp_withhold = stimulus_random.range(2) == 0;
          link_withhold = stimulus_random.range(2) == 0;
          link_burst = stimulus_random.range(3);
          bresp_hold = stimulus_random.range(4) == 0;
          rsp_delay = stimulus_random.range(12, 1);
        end
        rsp_withhold = 1'b0;
        link_withhold = 1'b0;
        bresp_hold = 1'b0;
        rsp_delay = 2;
      end
    join
    drain(20000);
    check_drained("stress");
    check_link_credits("stress");
  endtask
