// ============================================================================
// snoop_filter_tb.sv  Self-checking top-level testbench of the snoop filter
// ============================================================================

`timescale 1ns/1ps

module snoop_filter_tb;

  import sf_tb_pkg::*;
  import sf_ref_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  string  test_list [$];
  int     seed;
  real    period_ns;
  int     link_depth;
  int     mesh_depth;
  int     partner_wait;
  int     partner_late;
  int     partner_early;
  int     binv_windows;
  longint watchdog_cycles;

  // A run may chain several tests, named with commas between them
  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Watchdogs of the measuring runs. A directed test gives its own.
  task automatic watchdog_of(input string name, output longint cycles);
    case (name)
      "latency":   cycles = 10000;
      "workload":  cycles = 25000;
      "binv_rate": begin
        int window;
        if (!$value$plusargs("binv_window=%d", window)) window = 5000;
        cycles = 35000 + longint'(binv_windows) * window;
      end
      "binv_peak": cycles = 40000;
      default: begin
        directed_test(name, 1'b0, cycles);
        if (cycles == 0) cycles = 35000;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("link_credits=%d", link_depth)) link_depth = 8;
    if (!$value$plusargs("rsp_credits=%d", mesh_depth)) mesh_depth = 16;
    if (!$value$plusargs("partner_late=%d", partner_late)) partner_late = 12;
    if (!$value$plusargs("partner_early=%d", partner_early)) partner_early = 40;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 20;
    if (!$value$plusargs("binv_windows=%d", binv_windows)) binv_windows = 4;
    seed_streams(test_running);
    split_tests(test_name);
    watchdog_cycles = 0;
    foreach (test_list[i]) begin
      longint cycles;
      watchdog_of(test_list[i], cycles);
      watchdog_cycles += cycles;
    end
    if (!$value$plusargs("partner_wait=%d", partner_wait)) begin
      partner_wait = 0;
    end
  end

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Stimulus, don't-care input bits, the link's jitter, the agents' delivery
  // delays, register write data and the pass-through words each draw from a
  // stream of their own. Every test reseeds them from +seed and its name, so
  // that a test's draws do not depend on the tests before it, and the
  // start-up poll or an idle cycle does not move the stimulus.
  sf_random stimulus_random = new();
  sf_random filler_random   = new();
  sf_random link_random     = new();
  sf_random delivery_random = new();
  sf_random register_random = new();
  sf_random pass_random     = new();
  string    test_running    = "start";

  function automatic void seed_streams(string test);
    stimulus_random.seed(seed, test, "stimulus");
    filler_random.seed(seed, test, "filler");
    link_random.seed(seed, test, "link");
    delivery_random.seed(seed, test, "delivery");
    register_random.seed(seed, test, "register");
    pass_random.seed(seed, test, "pass-through");
  endfunction

  // ==========================================================================
  // Loop bounds
  // ==========================================================================

  // A loop whose bound is a constant, a local variable or an argument is
  // unrolled when the bench is compiled, and every task and function call in
  // each copy is inlined into the one test process. Loops over slices, ways
  // and the like therefore run to module variables, which keeps the build
  // time in hand.
  int slice_count   = 8;
  int way_count     = 4;
  int set_bits      = 8;
  int tracker_count = 24;
  int retry_slots   = 64;
  int late_slot     = 23;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_mesh = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk_mesh = ~clk_mesh;
  end

  // The register clock starts off the mesh clock's grid to keep the two apart
  initial begin
    #0.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  longint cycle = 0;
  always @(posedge clk_mesh) cycle <= cycle + 1;

  // The mesh stop and the link share the mesh reset. In the reset_skew run
  // they leave it some cycles before or after the block.
  bit   partner_skewed = 1'b0;
  logic partner_rst_own = 1'b0;
  wire  partner_rst_n = partner_skewed ? partner_rst_own : rst_mesh_n;

  // Cycles since the partners' reset ended. Each partner returns its first
  // credit only after the block's first credit pulse on its own interface,
  // and partner_wait cycles after the reset at the earliest.
  int mesh_up = 0;
  always @(posedge clk_mesh) mesh_up <= partner_rst_n ? mesh_up + 1 : 0;


  // ==========================================================================
  // Design
  // ==========================================================================

  logic         mesh_req_valid = 1'b0;
  logic [63:0]  mesh_req_data = '0;
  wire          mesh_req_credit;
  wire          mesh_rsp_valid;
  wire  [31:0]  mesh_rsp_data;
  logic         mesh_rsp_credit = 1'b0;
  wire          bi_req_valid;
  wire  [63:0]  bi_req_data;
  logic         bi_req_credit = 1'b0;
  logic         bi_rsp_valid = 1'b0;
  logic [23:0]  bi_rsp_data = '0;
  wire          bi_rsp_credit;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [271:0] pt_in_data = '0;
  wire  [271:0] pt_out_data;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  snoop_filter dut (
    .clk_mesh        (clk_mesh),
    .clk_reg         (clk_reg),
    .rst_mesh_n      (rst_mesh_n),
    .rst_reg_n       (rst_reg_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_credit (mesh_req_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .bi_req_valid    (bi_req_valid),
    .bi_req_data     (bi_req_data),
    .bi_req_credit   (bi_req_credit),
    .bi_rsp_valid    (bi_rsp_valid),
    .bi_rsp_data     (bi_rsp_data),
    .bi_rsp_credit   (bi_rsp_credit),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .pt_in_data      (pt_in_data),
    .pt_out_data     (pt_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The partners and the pass-through source set the _next copies on the
  // mesh edge, and the block's inputs take them on the falling edge. No
  // input then changes on the edge that samples it, which simulators could
  // order either way once a netlist puts cells between the port and its
  // register. Samples of the block's outputs and the bench's counts stay on
  // the rising edge. The falling edge is used rather than a delay, because
  // a time step of its own in every cycle costs simulation time.
  logic         mesh_req_valid_next = 1'b0;
  logic [63:0]  mesh_req_data_next = '0;
  logic         mesh_rsp_credit_next = 1'b0;
  logic         bi_req_credit_next = 1'b0;
  logic         bi_rsp_valid_next = 1'b0;
  logic [23:0]  bi_rsp_data_next = '0;
  logic [271:0] pt_in_data_next = '0;

  always @(negedge clk_mesh) begin
    mesh_req_valid  = mesh_req_valid_next;
    mesh_req_data   = mesh_req_data_next;
    mesh_rsp_credit = mesh_rsp_credit_next;
    bi_req_credit   = bi_req_credit_next;
    bi_rsp_valid    = bi_rsp_valid_next;
    bi_rsp_data     = bi_rsp_data_next;
    pt_in_data      = pt_in_data_next;
  end

  // Partners start after the block's first credit pulse
  bit stop_ready = 1'b0;
  bit link_ready = 1'b0;
  always @(posedge clk_mesh) begin
    if (!partner_rst_n) begin
      stop_ready <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      if (mesh_req_credit === 1'b1) stop_ready <= 1'b1;
      if (bi_rsp_credit === 1'b1) link_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0d at cycle %0d (%s): %s", errors, cycle, test_name, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // Walking one, walking zero, then random words, so every bit rises and
  // falls. The bus has no reset, so checking starts after three edges.
  logic [271:0] pt_history [1:2];
  longint       pt_checked = 0;
  longint       pt_edges = 0;

  function automatic logic [271:0] pt_pattern(longint index);
    logic [271:0] word;
    longint       phase;
    phase = index % 700;
    if (phase < 272) begin
      word = '0;
      word[phase] = 1'b1;
    end else if (phase < 544) begin
      word = '1;
      word[phase - 272] = 1'b0;
    end else begin
      for (int i = 0; i < 9; i++) word[32*i +: 32] = pass_random.next();
    end
    return word;
  endfunction

  always @(posedge clk_mesh) begin
    pt_history[2] <= pt_history[1];
    pt_history[1] <= pt_in_data;
    pt_edges <= pt_edges + 1;
    if (pt_edges >= 4) begin
      if (pt_out_data !== pt_history[2]) begin
        fail($sformatf("pass-through: bits %h differ from the word sampled two edges before", pt_out_data ^ pt_history[2]));
      end
      pt_checked <= pt_checked + 1;
    end
    pt_in_data_next <= pt_pattern(pt_edges);
  end

  // ==========================================================================
  // Reference model and scoreboard state
  // ==========================================================================

  sf_ref_model model = new();

  lookup_t outstanding [int];
  int      set_order [int][$];
  longint  done_at [int];
  bit [31:0] done_data [int];
  bit      response_mismatch [int];
  longint  sent_at [int];
  int      next_txn = 1;
  longint  next_seq = 0;
  longint  responses_total = 0;
  longint  requests_total = 0;
  bit [3:0] holdings [longint];
  bit       grant_discarded [int];
  int       open_lines [longint];

  // Back-invalidation records, made by observation or by the model
  typedef struct packed {
    int        slice;
    int        entry;
    bit [34:0] la;
    bit [3:0]  agents;
    longint    sent;
    longint    answered;
    longint    expected_at;
    bit        observed;
    bit        expected;
    bit        done;
  } binv_rec_t;

  binv_rec_t binv_table [int];
  int        binv_next_id = 0;
  int        binv_unexpected [8][$];
  int        binv_unobserved [8][$];
  int        set_binvs [int][$];
  int        entry_pending [8][32];
  longint    binvs_total = 0;
  int        pending_per_slice [8];
  int        pending_max [8];
  int        binv_order [$];

  // Mesh stop state
  lookup_t req_queue [$];
  int      req_credits = 0;
  bit      req_pause = 1'b0;
  int      rsp_credits = 0;
  int      rsp_initial = 0;
  longint  rsp_due [$];
  int      rsp_held = 0;
  bit      rsp_withhold = 1'b0;
  int      rsp_delay = 2;
  longint  req_first_credit = -1;
  longint  rsp_idle_total = 0;
  longint  req_refused_total = 0;

  // Link state
  typedef struct packed {
    longint due;
    int     slice;
    int     entry;
    int     id;
  } bresp_t;

  int      link_credits_out = 0;
  int      link_initial = 0;
  longint  link_due [$];
  int      link_held = 0;
  bit      link_withhold = 1'b0;
  int      link_burst = 0;
  int      link_credit_delay = 4;
  int      link_latency = 200;
  int      link_jitter = 0;
  bresp_t  bresp_queue [$];
  int      bresp_credits = 0;
  bit      bresp_hold = 1'b0;
  int      bresp_release = 0;
  longint  link_pulses = 0;

  longint  bresp_total = 0;
  longint  bresp_last = -1;

  // Agent caches, kept by the coherence and protocol runs. A grant or a snoop
  // reaches the agents when the mesh delivers its response, in the order in
  // which the responses left the block. A back-invalidation reaches them when
  // the link answers it.
  typedef struct packed {
    longint    due;
    int        txn;
    int        op;
    int        agent;
    bit [34:0] la;
    bit [3:0]  snoop;
  } delivery_t;

  bit        agents_on = 1'b0;
  bit        agent_discard = 1'b1;
  bit        agent_flush = 1'b1;
  bit        agent_copy [longint];
  int        agent_open [longint];
  bit        agent_drop [longint];
  bit        agent_flagged [longint];
  int        snoop_cover [longint];
  delivery_t deliveries [$];
  int        delivery_delay = 0;
  bit        delivery_hold = 1'b0;
  longint    delivery_last = 0;
  int        agent_resent = -1;
  longint    agent_grants = 0;
  longint    agent_discards = 0;
  longint    agent_checks = 0;
  int        agent_most = 0;
  bit        agents_changed = 1'b0;

  // Reset tracking. The block's reset synchronizer delays the reset by a
  // few cycles, so outputs are judged only after reset_quiet_after cycles.
  int      mesh_reset_age = 0;
  int      reset_active_age = -1;
  int      reset_quiet_after = 6;
  bit      mesh_running = 1'b0;

  function automatic void clear_scoreboard();
    outstanding.delete();
    open_lines.delete();
    set_order.delete();
    holdings.delete();
    grant_discarded.delete();
    binv_table.delete();
    set_binvs.delete();
    for (int s = 0; s < slice_count; s++) begin
      binv_unexpected[s].delete();
      binv_unobserved[s].delete();
      pending_per_slice[s] = 0;
      for (int e = 0; e < 32; e++) entry_pending[s][e] = -1;
    end
    model.reset();
    sf_tb_pkg::sram_upset = 32'd0;
    sf_tb_pkg::sram_flip_mask = 32'd0;
    agents_reset();
  endfunction

  initial begin
    for (int s = 0; s < slice_count; s++) begin
      pending_per_slice[s] = 0;
      pending_max[s] = 0;
      for (int e = 0; e < 32; e++) entry_pending[s][e] = -1;
    end
  end

  // ==========================================================================
  // Back-invalidation matching
  // ==========================================================================

  bit trace_binv = $test$plusargs("trace_binv");

  function automatic int new_binv(int slice, bit [34:0] la, bit [3:0] agents);
    binv_rec_t record;
    int        id;
    record = '0;
    record.slice  = slice;
    record.entry  = -1;
    record.la     = la;
    record.agents = agents;
    id = binv_next_id;
    binv_next_id++;
    binv_table[id] = record;
    return id;
  endfunction

  // One back-invalidation seen at bi_req
  function automatic void observe_binv(bit [63:0] data, longint launch);
    bit [34:0] la;
    bit [3:0]  agents;
    int        entry;
    int        slice;
    int        id;
    int        found;
    la     = data[34:0];
    agents = data[38:35];
    entry  = int'(data[43:39]);
    slice  = int'(data[46:44]);
    binvs_total++;
    if (trace_binv) note($sformatf("bi_req slice %0d entry %0d LA %h agents %b", int'(data[46:44]), int'(data[43:39]), data[34:0], data[38:35]));
    if (data[63:47] != 0) fail($sformatf("back-invalidation reserved bits %h", data[63:47]));
    if (int'(hash_slice(la)) != slice) fail($sformatf("back-invalidation LA %h from slice %0d, hash gives %0d", la, slice, hash_slice(la)));
    if (agents == 4'b0000) fail($sformatf("back-invalidation LA %h names no agent", la));
    if (entry >= 24) fail($sformatf("back-invalidation entry %0d out of range", entry));
    if (entry_pending[slice][entry] >= 0) begin
      fail($sformatf("slice %0d entry %0d reused while pending", slice, entry));
    end

    found = -1;
    foreach (binv_unobserved[slice][i]) begin
      if (found < 0 && binv_table[binv_unobserved[slice][i]].la == la
          && binv_table[binv_unobserved[slice][i]].agents == agents) begin
        found = i;
      end
    end
    if (found >= 0) begin
      id = binv_unobserved[slice][found];
      binv_unobserved[slice].delete(found);
    end else begin
      id = new_binv(slice, la, agents);
      binv_unexpected[slice].push_back(id);
    end
    binv_table[id].observed = 1'b1;
    binv_table[id].entry    = entry;
    binv_table[id].sent     = launch;
    entry_pending[slice][entry] = id;
    pending_per_slice[slice]++;
    if (pending_per_slice[slice] > pending_max[slice]) pending_max[slice] = pending_per_slice[slice];
    binv_order.push_back(id);
  endfunction

  // One back-invalidation predicted by the model
  function automatic int expect_binv(int slice, binv_t binv, longint now);
    int found;
    int id;
    found = -1;
    foreach (binv_unexpected[slice][i]) begin
      if (found < 0 && binv_table[binv_unexpected[slice][i]].la == binv.la
          && binv_table[binv_unexpected[slice][i]].agents == binv.agents) begin
        found = i;
      end
    end
    if (found >= 0) begin
      id = binv_unexpected[slice][found];
      binv_unexpected[slice].delete(found);
    end else begin
      id = new_binv(slice, binv.la, binv.agents);
      binv_unobserved[slice].push_back(id);
    end
    binv_table[id].expected    = 1'b1;
    binv_table[id].expected_at = now;
    return id;
  endfunction

  // Agents that a pending back-invalidation still covers for a line
  function automatic bit [3:0] binv_cover(bit [34:0] la);
    int        key;
    bit [3:0]  covered;
    key   = int'(hash_slice(la)) * 256 + set_of(la);
    covered = 4'b0000;
    if (set_binvs.exists(key)) begin
      foreach (set_binvs[key][i]) begin
        if (!binv_table[set_binvs[key][i]].done && binv_table[set_binvs[key][i]].la == la) begin
          covered |= binv_table[set_binvs[key][i]].agents;
        end
      end
    end
    return covered;
  endfunction

  // An agent whose read of a line is open when a back-invalidation of that
  // line reaches it discards the grant (interface datasheet, section 3.3).
  // The agent model does this itself, so this is for runs without it.
  // A line with no open lookup in open_lines skips the search.
  function automatic void discard_grants(bit [34:0] la, bit [3:0] agents);
    if (!open_lines.exists(longint'(la))) return;
    foreach (outstanding[txn]) begin
      if (outstanding[txn].la == la && agents[outstanding[txn].agent]
          && (outstanding[txn].op == OP_RD_SHARED || outstanding[txn].op == OP_RD_OWN)) begin
        grant_discarded[txn] = 1'b1;
      end
    end
  endfunction

  // Every agent copy is in the presence vector, a pending back-invalidation
  // or a poisoned set
  function automatic void check_holding(bit [34:0] la);
    bit [3:0] held;
    bit [3:0] covered;
    if (!holdings.exists(longint'(la))) return;
    held  = holdings[longint'(la)];
    covered = model.presence_of(la) | binv_cover(la);
    if (model.set_poisoned(int'(hash_slice(la)), set_of(la))) covered = 4'b1111;
    if ((held & ~covered) != 4'b0000) begin
      fail($sformatf("line %h held by agents %b, covered only by %b", la, held, covered));
    end
  endfunction

  // ==========================================================================
  // Response scoreboard
  // ==========================================================================

  // Open lookups of each line
  function automatic void line_closed(bit [34:0] la);
    if (!open_lines.exists(longint'(la))) return;
    open_lines[longint'(la)]--;
    if (open_lines[longint'(la)] <= 0) open_lines.delete(longint'(la));
  endfunction

  function automatic void check_set_clear(int slice, int set, longint launch, string what);
    int key;
    key = slice * 256 + set;
    if (!set_binvs.exists(key)) return;
    foreach (set_binvs[key][i]) begin
      binv_rec_t record;
      record = binv_table[set_binvs[key][i]];
      if (!record.observed) begin
        fail($sformatf("%s completed on slice %0d set %0d before its back-invalidation of %h was sent", what, slice, set, record.la));
      end else if (!record.done || record.answered + 4 > launch) begin
        fail($sformatf("%s completed on slice %0d set %0d while the back-invalidation of %h (entry %0d) was pending", what, slice, set, record.la, record.entry));
      end
    end
    set_binvs.delete(key);
  endfunction

  function automatic void handle_response(bit [31:0] data, longint launch);
    int        txn;
    int        key;
    int        position;
    int        repairs_with_binv;
    lookup_t   lookup;
    response_t expect_rsp;
    string     what;

    txn = int'(data[15:0]);
    responses_total++;
    if (!outstanding.exists(txn)) begin
      fail($sformatf("response for TXN %0d that is not outstanding (data %h)", txn, data));
      return;
    end
    lookup = outstanding[txn];
    what   = $sformatf("TXN %0d %s LA %h agent %0d", txn, op_name(lookup.op), lookup.la, lookup.agent);

    if (data[31:27] != 5'd0) fail($sformatf("%s: reserved response bits %b", what, data[31:27]));
    if (int'(data[26:24]) != lookup.slice) fail($sformatf("%s: SLICE %0d, expected %0d", what, data[26:24], lookup.slice));

    // Order within the set
    key = lookup.slice * 256 + lookup.set;
    position = -1;
    foreach (set_order[key][i]) begin
      if (position < 0 && set_order[key][i] == txn) position = i;
    end
    if (position != 0) begin
      fail($sformatf("%s answered out of arrival order in slice %0d set %0d (position %0d)", what, lookup.slice, lookup.set, position));
    end
    if (position >= 0) set_order[key].delete(position);

    check_set_clear(lookup.slice, lookup.set, launch, what);

    // Model step
    model.complete(lookup);
    expect_rsp = model.last_response;
    if (data[19:16] != expect_rsp.snoop || data[21:20] != expect_rsp.prior
        || data[22] != expect_rsp.hit || data[23] != expect_rsp.error) begin
      response_mismatch[txn] = 1'b1;
      fail($sformatf("%s: SNOOP %b PRIOR %0d HIT %b ERROR %b, expected SNOOP %b PRIOR %0d HIT %b ERROR %b",
                     what, data[19:16], data[21:20], data[22], data[23],
                     expect_rsp.snoop, expect_rsp.prior, expect_rsp.hit, expect_rsp.error));
    end

    // Repairs made by earlier passes must be answered before completion
    repairs_with_binv = 0;
    foreach (model.out_repairs[i]) begin
      if (model.out_repairs[i].state_kind) repairs_with_binv++;
      note($sformatf("parity repair slice %0d set %0d way %0d (%s)", model.out_repairs[i].slice,
                     model.out_repairs[i].set, model.out_repairs[i].way,
                     model.out_repairs[i].state_kind ? "state" : "tag"));
    end
    foreach (model.out_binvs[i]) begin
      int id;
      id = expect_binv(lookup.slice, model.out_binvs[i], launch);
      set_binvs[key].push_back(id);
    end
    if (repairs_with_binv > 0) check_set_clear(lookup.slice, lookup.set, launch, what);

    // Agents' copies
    if (!holdings.exists(longint'(lookup.la))) holdings[longint'(lookup.la)] = 4'b0000;
    case (lookup.op)
      OP_RD_SHARED: begin
        if (!grant_discarded.exists(txn)) holdings[longint'(lookup.la)] = holdings[longint'(lookup.la)] | (4'b0001 << lookup.agent);
      end
      OP_RD_OWN: begin
        holdings[longint'(lookup.la)] = holdings[longint'(lookup.la)] & ~data[19:16];
        if (!grant_discarded.exists(txn)) holdings[longint'(lookup.la)] |= 4'b0001 << lookup.agent;
      end
      OP_EVICT: begin
        if (holdings.exists(longint'(lookup.la))) holdings[longint'(lookup.la)] &= ~(4'b0001 << lookup.agent);
      end
      OP_SNOOP_INV: begin
        if (holdings.exists(longint'(lookup.la))) holdings[longint'(lookup.la)] &= ~data[19:16];
      end
      default: ;
    endcase
    if (agents_on) agent_response(lookup, data);
    else check_holding(lookup.la);

    line_closed(lookup.la);
    outstanding.delete(txn);
    grant_discarded.delete(txn);
    done_at[txn]   = launch;
    done_data[txn] = data;
  endfunction

  // ==========================================================================
  // Agent caches
  // ==========================================================================

  function automatic longint copy_key(bit [34:0] la, int agent);
    return longint'(la) * 4 + longint'(agent);
  endfunction

  function automatic void agents_reset();
    agents_changed = 1'b1;
    delivery_hold = 1'b0;
    deliveries.delete();
    snoop_cover.delete();
    agent_open.delete();
    agent_drop.delete();
    delivery_last = 0;
    if (agent_flush) begin
      agent_copy.delete();
      agent_flagged.delete();
    end
  endfunction

  function automatic void drop_copy(longint key);
    agent_copy.delete(key);
    agent_flagged.delete(key);
  endfunction

  // An agent drops its copy when it sends EVICT
  function automatic void agent_sends(lookup_t lookup);
    longint key;
    if (!agents_on || lookup.op > OP_EVICT) return;
    agents_changed = 1'b1;
    key = copy_key(lookup.la, lookup.agent);
    if (lookup.op == OP_EVICT) drop_copy(key);
    else agent_open[key] = lookup.txn;
  endfunction

  // A response enters the mesh. Agents that it invalidates stay covered
  // until it is delivered.
  function automatic void agent_response(lookup_t lookup, bit [31:0] data);
    delivery_t item;
    longint    key;
    agents_changed = 1'b1;
    item.txn   = lookup.txn;
    item.op    = lookup.op;
    item.agent = lookup.agent;
    item.la    = lookup.la;
    item.snoop = 4'b0000;
    if (lookup.op == OP_RD_OWN || lookup.op == OP_SNOOP_INV) item.snoop = data[19:16];
    if (lookup.op == OP_RD_OWN) item.snoop[lookup.agent] = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (item.snoop[b]) begin
        key = copy_key(lookup.la, b);
        if (snoop_cover.exists(key)) snoop_cover[key]++;
        else snoop_cover[key] = 1;
      end
    end
    item.due = cycle + ((delivery_delay > 0) ? delivery_random.range(delivery_delay) : 0);
    if (item.due < delivery_last) item.due = delivery_last;
    delivery_last = item.due;
    deliveries.push_back(item);
  endfunction

  // The mesh delivers a response: snoops first, then the grant. A grant that
  // a back-invalidation has overtaken is discarded and the line read again.
  function automatic void deliver(delivery_t item);
    longint key;
    agents_changed = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (item.snoop[b]) begin
        key = copy_key(item.la, b);
        drop_copy(key);
        if (snoop_cover.exists(key)) begin
          snoop_cover[key]--;
          if (snoop_cover[key] <= 0) snoop_cover.delete(key);
        end
      end
    end
    if (item.op == OP_RD_SHARED || item.op == OP_RD_OWN) begin
      key = copy_key(item.la, item.agent);
      if (agent_open.exists(key) && agent_open[key] == item.txn) agent_open.delete(key);
      if (agent_drop.exists(key)) begin
        agent_drop.delete(key);
        agent_discards++;
        if (trace_binv) note($sformatf("agent %0d discards the grant of %h (TXN %0d) and reads it again", item.agent, item.la, item.txn));
        agent_resent = send(item.op, item.la, item.agent);
      end else begin
        agent_copy[key] = 1'b1;
        agent_grants++;
      end
    end
  endfunction

  // The link delivers a back-invalidation and answers for the agents. An
  // agent whose own read of the line is open marks its grant for discard.
  function automatic void agents_invalidate(bit [34:0] la, bit [3:0] agents);
    longint key;
    if (!agents_on) return;
    agents_changed = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (agents[b]) begin
        key = copy_key(la, b);
        drop_copy(key);
        if (agent_discard && agent_open.exists(key)) agent_drop[key] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_mesh) begin
    if (partner_rst_n && agents_on && !delivery_hold) begin
      while (deliveries.size() > 0 && deliveries[0].due <= cycle) deliver(deliveries.pop_front());
    end
  end

  // Every copy is covered by the agent's presence bit, an open
  // back-invalidation that names it, or an undelivered snoop that
  // invalidates it. Checked in every cycle in which a response, a
  // back-invalidation, a request or a delivery changed either side.
  function automatic void check_agents();
    bit [34:0] la;
    int        agent;
    bit [3:0]  presence;
    bit [3:0]  pending;
    int        copies;
    copies = 0;
    foreach (agent_copy[key]) begin
      copies++;
      if (!agent_flagged.exists(key) && !snoop_cover.exists(key)) begin
        la       = 35'(key >> 2);
        agent    = int'(key & 64'd3);
        presence = model.presence_of(la);
        pending  = binv_cover(la);
        if (model.set_poisoned(int'(hash_slice(la)), set_of(la))) presence = 4'b1111;
        if (!presence[agent] && !pending[agent]) begin
          agent_flagged[key] = 1'b1;
          fail($sformatf("agent %0d holds line %h (slice %0d set %0d), covered by no presence bit (%b) and no open back-invalidation (%b)",
                         agent, la, hash_slice(la), set_of(la), presence, pending));
        end
      end
    end
    agent_checks++;
    if (copies > agent_most) agent_most = copies;
  endfunction

  // With nothing in flight every copy has its presence bit
  function automatic void check_copies_present(string where);
    bit [34:0] la;
    int        agent;
    bit [3:0]  presence;
    foreach (agent_copy[key]) begin
      la       = 35'(key >> 2);
      agent    = int'(key & 64'd3);
      presence = model.presence_of(la);
      if (model.set_poisoned(int'(hash_slice(la)), set_of(la))) presence = 4'b1111;
      if (!presence[agent]) fail($sformatf("%s: agent %0d holds line %h without its presence bit (%b)", where, agent, la, presence));
    end
  endfunction

  always @(negedge clk_mesh) begin
    if (agents_on && agents_changed && rst_mesh_n && partner_rst_n && mesh_running) begin
      check_agents();
      agents_changed = 1'b0;
    end
  end

  // ==========================================================================
  // Mesh stop
  // ==========================================================================

  // Outputs of the block in its own reset. The start-up reset meets the
  // registers in whatever state the simulator gave them, which differs
  // between the RTL and a netlist, so it counts toward the limit but not
  // toward the noted age.
  bit mesh_left_reset = 1'b0;

  always @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      mesh_reset_age <= mesh_reset_age + 1;
      if (mesh_req_credit === 1'b1 || mesh_rsp_valid === 1'b1 || bi_req_valid === 1'b1 || bi_rsp_credit === 1'b1) begin
        if (mesh_left_reset && mesh_reset_age > reset_active_age) reset_active_age = mesh_reset_age;
        if (mesh_reset_age >= reset_quiet_after) begin
          fail($sformatf("an output is active %0d cycles into the mesh reset", mesh_reset_age));
        end
      end
    end else begin
      mesh_reset_age  <= 0;
      mesh_left_reset <= 1'b1;
    end
  end

  always @(posedge clk_mesh) begin
    if (!partner_rst_n) begin
      mesh_running     <= 1'b0;
      req_credits      = 0;
      rsp_credits      = 0;
      rsp_initial      = mesh_depth;
      rsp_due.delete();
      rsp_held         = 0;
      req_queue.delete();
      mesh_req_valid_next  <= 1'b0;
      mesh_rsp_credit_next <= 1'b0;
      req_first_credit = -1;
    end else begin
      mesh_running   <= 1'b1;

      // Request credits and requests
      if (mesh_req_credit === 1'b1) begin
        req_credits++;
        if (req_first_credit < 0) req_first_credit = cycle;
        if (req_credits > 8) fail($sformatf("request credits reach %0d, above the buffer depth 8", req_credits));
      end
      if (req_credits > 0 && req_queue.size() > 0 && !req_pause) begin
        lookup_t lookup;
        lookup = req_queue.pop_front();
        lookup.sent = cycle + 1;
        sent_at[lookup.txn] = cycle + 1;
        if (trace_binv) note($sformatf("send TXN %0d %s slice %0d set %0d", lookup.txn, op_name(lookup.op), lookup.slice, lookup.set));
        if (outstanding.exists(lookup.txn)) line_closed(outstanding[lookup.txn].la);
        outstanding[lookup.txn] = lookup;
        if (open_lines.exists(longint'(lookup.la))) open_lines[longint'(lookup.la)]++;
        else open_lines[longint'(lookup.la)] = 1;
        mesh_req_valid_next <= 1'b1;
        mesh_req_data_next  <= pack_request(lookup, 8'(filler_random.next()));
        req_credits--;
        requests_total++;
      end else begin
        if (req_queue.size() > 0 && !req_pause) req_refused_total++;
        mesh_req_valid_next <= 1'b0;
        mesh_req_data_next  <= {filler_random.next(), filler_random.next()};
      end

      // Responses
      if (mesh_rsp_valid === 1'b1) begin
        if (rsp_credits <= 0) fail("response sent without a response credit");
        else rsp_credits--;
        rsp_due.push_back(cycle + rsp_delay);
        handle_response(mesh_rsp_data, cycle - 1);
      end else begin
        rsp_idle_total++;
      end

      // Response credits
      while (rsp_due.size() > 0 && rsp_due[0] <= cycle) begin
        void'(rsp_due.pop_front());
        rsp_held++;
      end
      if (rsp_initial > 0 && stop_ready && mesh_up >= partner_wait) begin
        mesh_rsp_credit_next <= 1'b1;
        rsp_initial--;
        rsp_credits++;
      end else if (rsp_initial == 0 && !rsp_withhold && rsp_held > 0) begin
        mesh_rsp_credit_next <= 1'b1;
        rsp_held--;
        rsp_credits++;
      end else begin
        mesh_rsp_credit_next <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Accelerator link
  // ==========================================================================

  always @(posedge clk_mesh) begin
    if (!partner_rst_n) begin
      link_credits_out = 0;
      link_initial     = link_depth;
      link_due.delete();
      link_held        = 0;
      link_burst       = 0;
      bresp_queue.delete();
      bresp_credits    = 0;
      bresp_release    = 0;
      bi_req_credit_next <= 1'b0;
      bi_rsp_valid_next  <= 1'b0;
      if (mesh_running) clear_scoreboard();
    end else begin

      // Back-invalidations
      if (bi_req_valid === 1'b1) begin
        bresp_t answer;
        if (link_credits_out <= 0) fail("back-invalidation sent without a link credit");
        else link_credits_out--;
        link_due.push_back(cycle + link_credit_delay);
        observe_binv(bi_req_data, cycle - 1);
        answer.due   = cycle + link_latency + ((link_jitter > 0) ? link_random.range(link_jitter) : 0);
        answer.slice = int'(bi_req_data[46:44]);
        answer.entry = int'(bi_req_data[43:39]);
        answer.id    = entry_pending[answer.slice][answer.entry];
        bresp_queue.push_back(answer);
      end

      // Link credits
      while (link_due.size() > 0 && link_due[0] <= cycle) begin
        void'(link_due.pop_front());
        link_held++;
      end
      if (link_initial > 0 && link_ready && mesh_up >= partner_wait) begin
        bi_req_credit_next <= 1'b1;
        link_initial--;
        link_credits_out++;
        link_pulses++;
      end else if (link_initial == 0 && link_held > 0 && (!link_withhold || link_burst > 0)) begin
        bi_req_credit_next <= 1'b1;
        link_held--;
        link_credits_out++;
        link_pulses++;
        if (link_withhold) link_burst--;
      end else begin
        bi_req_credit_next <= 1'b0;
      end

      // Back-invalidation responses, earliest due first
      if (bi_rsp_credit === 1'b1) begin
        bresp_credits++;
        if (bresp_credits > 4) fail($sformatf("back-invalidation response credits reach %0d, above 4", bresp_credits));
      end
      begin
        int pick;
        pick = -1;
        foreach (bresp_queue[i]) begin
          if (bresp_queue[i].due <= cycle && (pick < 0 || bresp_queue[i].due < bresp_queue[pick].due)) pick = i;
        end
        if (pick >= 0 && bresp_credits > 0 && (!bresp_hold || bresp_release > 0)) begin
          bresp_t answer;
          int     id;
          if (bresp_hold) bresp_release--;
          answer = bresp_queue[pick];
          bresp_queue.delete(pick);
          bresp_credits--;
          bi_rsp_valid_next <= 1'b1;
          bi_rsp_data_next  <= {16'(filler_random.next()), 3'(answer.slice), 5'(answer.entry)};
          id = answer.id;
          if (id >= 0 && binv_table.exists(id)) begin
            binv_table[id].done     = 1'b1;
            binv_table[id].answered = cycle + 1;
            entry_pending[answer.slice][answer.entry] = -1;
            pending_per_slice[answer.slice]--;
            if (holdings.exists(longint'(binv_table[id].la))) begin
              holdings[longint'(binv_table[id].la)] &= ~binv_table[id].agents;
            end
            if (!agents_on) discard_grants(binv_table[id].la, binv_table[id].agents);
            agents_invalidate(binv_table[id].la, binv_table[id].agents);
          end
          bresp_total++;
          bresp_last = cycle + 1;
        end else begin
          bi_rsp_valid_next <= 1'b0;
          bi_rsp_data_next  <= 24'(filler_random.next());
        end
      end

      // A predicted back-invalidation must appear soon after its response
      for (int s = 0; s < slice_count; s++) begin
        foreach (binv_unobserved[s][i]) begin
          if (binv_table[binv_unobserved[s][i]].expected_at + 40 == cycle) begin
            fail($sformatf("slice %0d: back-invalidation of %h to agents %b never sent",
                           s, binv_table[binv_unobserved[s][i]].la, binv_table[binv_unobserved[s][i]].agents));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  int reg_reset_age = 0;

  // Mesh cycle at the register edge that takes an access. The block samples
  // the registers at the third mesh edge after it.
  longint reg_taken_at = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_age <= reg_reset_age + 1;
      if (reg_reset_age >= 4 && reg_ack === 1'b1) fail("reg_ack high during the register reset");
    end else begin
      reg_reset_age <= 0;
    end
  end

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    int waited;
    completed = 1'b0;
    rdata     = '0;
    // The request rises and falls away from the clock edge, so that the
    // block samples each change at the next edge in every simulator
    @(posedge clk_reg);
    if (!rst_reg_n) return;
    #1.0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited == 2) reg_taken_at = cycle;
    end while (reg_ack !== 1'b1 && rst_reg_n && waited < 400);
    if (!rst_reg_n) begin
      #1.0;
      reg_req = 1'b0;
      return;
    end
    if (waited >= 400) begin
      fail($sformatf("register access to %h never acknowledged", address));
      #1.0;
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack === 1'b1 && rst_reg_n && waited < 400);
    if (waited >= 400) fail($sformatf("reg_ack for %h never fell", address));
    completed = 1'b1;
  endtask

  task automatic reg_write32(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        completed;
    reg_access(1'b1, address, value, unused, completed);
    if (!completed) fail($sformatf("register write to %h not completed", address));
  endtask

  task automatic reg_read32(input bit [15:0] address, output bit [31:0] value);
    bit completed;
    reg_access(1'b0, address, 32'(register_random.next()), value, completed);
    if (!completed) fail($sformatf("register read of %h not completed", address));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    reg_read32(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic int alloc_txn();
    int txn;
    txn = next_txn;
    while (outstanding.exists(txn)) txn = (txn + 1) & 16'hFFFF;
    next_txn = (txn + 1) & 16'hFFFF;
    return txn;
  endfunction

  function automatic int send(int op, bit [34:0] la, int agent, int group = 0);
    lookup_t lookup;
    lookup.txn   = alloc_txn();
    lookup.la    = la;
    lookup.agent = agent;
    lookup.op    = op;
    lookup.slice = int'(hash_slice(la));
    lookup.set   = set_of(la);
    lookup.tag   = tag_of(la);
    lookup.sent  = -1;
    lookup.seq   = next_seq;
    lookup.group = group;
    next_seq++;
    req_queue.push_back(lookup);
    agent_sends(lookup);
    set_order[lookup.slice * 256 + lookup.set].push_back(lookup.txn);
    done_at.delete(lookup.txn);
    sent_at.delete(lookup.txn);
    response_mismatch.delete(lookup.txn);
    return lookup.txn;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_mesh);
  endtask

  task automatic wait_txn(int txn, int limit = 3000);
    int waited;
    waited = 0;
    while (!done_at.exists(txn) && waited < limit) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (!done_at.exists(txn)) fail($sformatf("TXN %0d not answered within %0d cycles", txn, limit));
  endtask

  function automatic longint latency_of(int txn);
    if (!done_at.exists(txn) || !sent_at.exists(txn)) return -1;
    return done_at[txn] - sent_at[txn];
  endfunction

  function automatic bit quiet();
    return req_queue.size() == 0 && outstanding.size() == 0 && bresp_queue.size() == 0 && deliveries.size() == 0;
  endfunction

  // Answer the back-invalidations open on one set at the next link cycle
  function automatic void answer_set(int slice, int set);
    foreach (bresp_queue[i]) begin
      int id;
      id = bresp_queue[i].id;
      if (id >= 0 && binv_table.exists(id) && binv_table[id].slice == slice && set_of(binv_table[id].la) == set) begin
        bresp_queue[i].due = cycle;
      end
    end
  endfunction

  // Wait until every lookup is answered and every back-invalidation closed
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk_mesh);
      waited++;
    end
    wait_cycles(30);
    if (!quiet()) begin
      fail($sformatf("not drained after %0d cycles: %0d queued, %0d outstanding, %0d back-invalidations open",
                     limit, req_queue.size(), outstanding.size(), bresp_queue.size()));
      foreach (outstanding[txn]) begin
        note($sformatf("  open TXN %0d %s LA %h slice %0d set %0d", txn, op_name(outstanding[txn].op),
                       outstanding[txn].la, outstanding[txn].slice, outstanding[txn].set));
      end
    end
  endtask

  // Checks that hold whenever the block is drained
  task automatic check_drained(string where);
    if (req_credits != 8) fail($sformatf("%s: %0d request credits held by the mesh stop, expected 8", where, req_credits));
    if (bresp_credits != 4) fail($sformatf("%s: %0d response credits held by the link, expected 4", where, bresp_credits));
    for (int s = 0; s < slice_count; s++) begin
      foreach (binv_unexpected[s][i]) begin
        fail($sformatf("%s: slice %0d sent an unexplained back-invalidation of %h to %b",
                       where, s, binv_table[binv_unexpected[s][i]].la, binv_table[binv_unexpected[s][i]].agents));
      end
      foreach (binv_unobserved[s][i]) begin
        fail($sformatf("%s: slice %0d never sent the back-invalidation of %h",
                       where, s, binv_table[binv_unobserved[s][i]].la));
      end
      binv_unexpected[s].delete();
      binv_unobserved[s].delete();
    end
  endtask

  // ==========================================================================
  // Credit registers
  // ==========================================================================

  // CREDITS [7:0] is the manager's pool and [9+2s:8+2s] the credits held
  // by slice s. STATUS [8+s] is set while slice s holds any.
  int credit_pool = 0;
  int credit_held [8];
  int credit_held_total = 0;

  function automatic void decode_credits(bit [31:0] credits);
    credit_pool = int'(credits[7:0]);
    credit_held_total = 0;
    for (int s = 0; s < slice_count; s++) begin
      credit_held[s] = int'(credits[8 + 2 * s +: 2]);
      credit_held_total += credit_held[s];
    end
  endfunction

  function automatic string held_text();
    string text;
    text = "";
    for (int s = 0; s < slice_count; s++) text = {text, $sformatf("%0d", credit_held[s])};
    return text;
  endfunction

  // Both registers at a point where nothing moves the credits
  task automatic read_credits(string where);
    bit [31:0] status;
    bit [31:0] credits;
    reg_read32(REG_STATUS, status);
    reg_read32(REG_CREDITS, credits);
    decode_credits(credits);
    if (credits[31:24] != 8'h00) fail($sformatf("%s: CREDITS %h has reserved bits set", where, credits));
    for (int s = 0; s < slice_count; s++) begin
      if (credit_held[s] > 2) fail($sformatf("%s: slice %0d holds %0d credits, two at most", where, s, credit_held[s]));
      if (status[8 + s] != (credit_held[s] != 0)) begin
        fail($sformatf("%s: STATUS %h and CREDITS %h disagree on slice %0d", where, status, credits, s));
      end
    end
  endtask

  // Pool and held counts as expected, held given one digit a slice
  task automatic expect_credits(string where, int pool, string held);
    read_credits(where);
    if (credit_pool != pool || held_text() != held) begin
      fail($sformatf("%s: pool %0d, slices 0 to 7 hold %s; expected pool %0d, held %s", where, credit_pool, held_text(), pool, held));
    end
  endtask

  // With nothing waiting the block holds what the link has given, and
  // every credit that a slice holds is its one reserve
  task automatic check_link_credits(string where);
    int reserves;
    read_credits(where);
    if (credit_pool + credit_held_total != link_credits_out) begin
      fail($sformatf("%s: CREDITS pool %0d plus %0d held by slices, but the link has given %0d",
                     where, credit_pool, credit_held_total, link_credits_out));
    end
    reserves = (link_credits_out < slice_count) ? link_credits_out : slice_count;
    for (int s = 0; s < slice_count; s++) begin
      if (credit_held[s] > 1) fail($sformatf("%s: slice %0d holds %0d credits with nothing waiting", where, s, credit_held[s]));
    end
    if (credit_held_total != reserves) begin
      fail($sformatf("%s: slices hold %s, %0d reserves where %0d credits allow %0d", where, held_text(),
                     credit_held_total, link_credits_out, reserves));
    end
  endtask

  // Wait for the walk and the reserve credits, one to each of the
  // lowest-numbered slices as far as the link's credits go
  function automatic string reserve_text(int depth);
    string text;
    text = "";
    for (int s = 0; s < slice_count; s++) text = {text, (s < depth) ? "1" : "0"};
    return text;
  endfunction

  task automatic wait_ready();
    bit [31:0] status;
    bit [31:0] credits;
    int        tries;
    int        reserves;
    int        extra;
    reserves = (link_depth < slice_count) ? link_depth : slice_count;
    tries = 0;
    do begin
      reg_read32(REG_STATUS, status);
      reg_read32(REG_CREDITS, credits);
      decode_credits(credits);
      tries++;
    end while ((status[7:0] != 8'hFF || held_text() != reserve_text(reserves) || credit_pool != link_depth - reserves) && tries < 20);
    if (status[7:0] != 8'hFF) fail($sformatf("STATUS %h: slices not initialized", status));
    if (held_text() != reserve_text(reserves) || credit_pool != link_depth - reserves) begin
      fail($sformatf("CREDITS %h: pool %0d, slices hold %s; expected pool %0d and reserves %s", credits, credit_pool,
                     held_text(), link_depth - reserves, reserve_text(reserves)));
    end

    // More reads on request, to show that the poll moves no measured figure
    if (!$value$plusargs("poll_reads=%d", extra)) extra = 0;
    repeat (extra) reg_read32(REG_STATUS, status);
  endtask

  task automatic mesh_reset(int length);
    @(posedge clk_mesh);
    #(period_ns * 0.3);
    rst_mesh_n = 1'b0;
    repeat (length) @(posedge clk_mesh);
    #(period_ns * 0.3);
    rst_mesh_n = 1'b1;
  endtask

  // Fill one set with four lines, agents 0 to 3, and wait for the answers
  task automatic fill_set(int slice, int set, bit [23:0] tag_base);
    int txn;
    for (int w = 0; w < way_count; w++) begin
      txn = send(OP_RD_SHARED, line_address(slice, set, tag_base + 24'(w)), w);
    end
    wait_txn(txn);
  endtask

  function automatic bit [23:0] fresh_tag();
    return 24'(stimulus_random.next()) | 24'h800000;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int  traffic_sets = 256;
  int  traffic_set_base = 0;
  int  traffic_hit_pct = 60;
  int  traffic_reserved_pct = 0;
  int  traffic_slice_mask = 8'hFF;
  int  traffic_tag_pool = 0;
  int  traffic_queue = 3;
  bit  traffic_stop = 1'b0;
  int  op_weights [5] = '{45, 25, 10, 10, 10};

  function automatic int pick_op();
    int total;
    int roll;
    total = 0;
    foreach (op_weights[i]) total += op_weights[i];
    if (traffic_reserved_pct > 0 && stimulus_random.range(99) < traffic_reserved_pct) return 5 + stimulus_random.range(2);
    roll = stimulus_random.range(total - 1);
    foreach (op_weights[i]) begin
      if (roll < op_weights[i]) return i;
      roll -= op_weights[i];
    end
    return 0;
  endfunction

  function automatic bit [34:0] pick_line(output int slice_out);
    int        slice;
    int        set;
    bit [23:0] tag;
    do slice = stimulus_random.range(7); while (!traffic_slice_mask[slice]);
    set = traffic_set_base + stimulus_random.range(traffic_sets - 1);
    if (stimulus_random.range(99) < traffic_hit_pct) begin
      int way;
      way = stimulus_random.range(3);
      if (model.way_valid(slice, set, way)) tag = model.ways[slice][set][way].tag;
      else tag = (traffic_tag_pool > 0) ? 24'(stimulus_random.range(traffic_tag_pool - 1)) : fresh_tag();
    end else begin
      tag = (traffic_tag_pool > 0) ? 24'(stimulus_random.range(traffic_tag_pool - 1)) : fresh_tag();
    end
    slice_out = slice;
    return line_address(slice, set, tag);
  endfunction

  task automatic traffic(longint count);
    longint sent;
    int     slice;
    sent = 0;
    while (sent < count && !traffic_stop) begin
      @(posedge clk_mesh);
      while (req_queue.size() < traffic_queue && sent < count) begin
        bit [34:0] la;
        la = pick_line(slice);
        void'(send(pick_op(), la, stimulus_random.range(3)));
        sent++;
      end
    end
  endtask

  // ==========================================================================
  // Start of a measuring run
  // ==========================================================================

  // Settings of the partners and the traffic as the bench starts
  function automatic void settings_default();
    if (!$value$plusargs("link_credits=%d", link_depth)) link_depth = 8;
    if (!$value$plusargs("rsp_credits=%d", mesh_depth)) mesh_depth = 16;
    if (!$value$plusargs("partner_wait=%d", partner_wait)) partner_wait = 0;
    partner_skewed       = 1'b0;
    req_pause            = 1'b0;
    rsp_withhold         = 1'b0;
    rsp_delay            = 2;
    link_withhold        = 1'b0;
    link_burst           = 0;
    link_credit_delay    = 4;
    link_latency         = 200;
    link_jitter          = 0;
    bresp_hold           = 1'b0;
    bresp_release        = 0;
    agents_on            = 1'b0;
    agent_discard        = 1'b1;
    agent_flush          = 1'b1;
    delivery_delay       = 0;
    delivery_hold        = 1'b0;
    traffic_sets         = 256;
    traffic_set_base     = 0;
    traffic_hit_pct      = 60;
    traffic_reserved_pct = 0;
    traffic_slice_mask   = 8'hFF;
    traffic_tag_pool     = 0;
    traffic_queue        = 3;
    traffic_stop         = 1'b0;
    op_weights           = '{45, 25, 10, 10, 10};
  endfunction

  // A measuring run starts as the bench does, from a reset of both domains
  // with every partner setting at its default, so that its figures depend on
  // its own plusargs alone and not on the tests before it. The reset starts
  // at the bench's own offset from the register clock, which keeps the two
  // clocks' phase at the run's start as it is at time 0. A link depth above
  // 0 replaces the default while the partners are in reset.
  task automatic measuring_reset(int depth = 0);
    @(posedge clk_reg);
    #5.13;
    rst_mesh_n = 1'b0;
    rst_reg_n  = 1'b0;
    settings_default();
    seed_streams(test_running);
    if (depth > 0) link_depth = depth;
    repeat (16) @(posedge clk_mesh);
    #0.3;
    rst_reg_n  = 1'b1;
    rst_mesh_n = 1'b1;
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  int worst_latency = 0;

  task automatic measure(int op, bit [34:0] la, int agent, string kind, ref int worst);
    int     txn;
    longint latency;
    wait_cycles(4);
    txn = send(op, la, agent);
    wait_txn(txn, 500);
    latency = latency_of(txn);
    if (latency != 8) fail($sformatf("%s latency %0d cycles, the datasheet gives 8", kind, latency));
    if (latency > worst) worst = int'(latency);
    wait_cycles(4);
  endtask

  task automatic test_latency();
    int worst_hit;
    int worst_cold;
    int worst_replace;
    int first_txn;
    int txn;
    worst_hit = 0;
    worst_cold = 0;
    worst_replace = 0;
    measuring_reset();

    // First access after reset waits for the walk
    first_txn = send(OP_RD_SHARED, line_address(0, 1, 24'h000123), 0);
    wait_ready();
    wait_txn(first_txn);
    note($sformatf("first lookup after reset answered after %0d cycles", latency_of(first_txn)));

    // Cold misses, then hits of each opcode
    for (int s = 0; s < slice_count; s++) begin
      measure(OP_RD_SHARED, line_address(s, 20 + s, 24'h000100), s % 4, "cold miss", worst_cold);
      measure(OP_RD_OWN, line_address(s, 40 + s, 24'h000200), (s + 1) % 4, "cold miss", worst_cold);
    end
    for (int s = 0; s < slice_count; s++) begin
      measure(OP_RD_SHARED, line_address(s, 20 + s, 24'h000100), (s + 1) % 4, "hit", worst_hit);
      measure(OP_RD_OWN, line_address(s, 20 + s, 24'h000100), (s + 2) % 4, "hit", worst_hit);
      measure(OP_SNOOP_SHARED, line_address(s, 40 + s, 24'h000200), 0, "hit", worst_hit);
      measure(OP_EVICT, line_address(s, 40 + s, 24'h000200), (s + 1) % 4, "hit", worst_hit);
      measure(OP_SNOOP_INV, line_address(s, 20 + s, 24'h000100), 0, "hit", worst_hit);
      measure(OP_SNOOP_SHARED, line_address(s, 60 + s, 24'h000300), 0, "miss", worst_cold);
    end

    // Replacement misses in a warm filter
    for (int s = 0; s < slice_count; s++) begin
      fill_set(s, 80 + s, 24'h000400);
      fill_set(s, 100 + s, 24'h000500);
    end
    wait_cycles(50);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < slice_count; s++) begin
        longint binv_before;
        binv_before = binvs_total;
        measure(round == 0 ? OP_RD_SHARED : OP_RD_OWN, line_address(s, 80 + 20 * round + s, 24'h000600), s % 4,
                "replacement miss", worst_replace);
        if (binvs_total != binv_before + 1) fail("replacement miss sent no back-invalidation on its first pass");
      end
      wait_cycles(40);
    end
    drain();
    check_drained("latency");

    worst_latency = worst_hit;
    if (worst_cold > worst_latency) worst_latency = worst_cold;
    if (worst_replace > worst_latency) worst_latency = worst_replace;
    note($sformatf("worst uncontended latency: hit %0d, miss %0d, replacement miss %0d cycles",
                   worst_hit, worst_cold, worst_replace));
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);
    if (worst_latency > 10) fail($sformatf("uncontended latency %0d above the limit of 10 cycles", worst_latency));
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    longint warm;
    longint window;
    longint start_cycle;
    longint end_cycle;
    longint start_rsp;
    longint start_req;
    longint start_binv;
    longint start_open;
    longint start_idle;
    real    answered_per_ns;
    real    accepted_per_ns;
    real    binv_rate;

    measuring_reset();
    wait_ready();
    if (!$value$plusargs("sets=%d", traffic_sets)) traffic_sets = 128;
    if (!$value$plusargs("hit_pct=%d", traffic_hit_pct)) traffic_hit_pct = 40;
    traffic_queue = 4;
    op_weights = '{50, 20, 10, 10, 10};

    if (!$value$plusargs("warm=%d", warm)) warm = 5000;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (window <= 0) begin
      fail($sformatf("workload: a window of %0d cycles measures nothing", window));
      return;
    end

    // Warm-up fills every set in use
    fork
      traffic(400000);
    join_none
    wait_cycles(int'(warm));

    start_cycle = cycle;
    start_rsp   = responses_total;
    start_req   = requests_total;
    start_binv  = binvs_total;
    start_open  = outstanding.size();
    start_idle  = rsp_idle_total;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(int'(window) / 10);
      note($sformatf("open %0d, answered %0d, back-invalidations %0d", outstanding.size(),
                     responses_total - start_rsp, binvs_total - start_binv));
    end
    end_cycle = cycle;
    accepted_per_ns = real'(requests_total - start_req) / (real'(end_cycle - start_cycle) * period_ns);
    answered_per_ns = real'(responses_total - start_rsp) / (real'(end_cycle - start_cycle) * period_ns);
    binv_rate       = real'(binvs_total - start_binv) / real'(end_cycle - start_cycle);
    traffic_stop = 1'b1;

    note($sformatf("window of %0d cycles: %0d lookups accepted, %0d answered, %0d back-invalidations, %0d idle response cycles, %0d open at start and %0d at end",
                   end_cycle - start_cycle, requests_total - start_req, responses_total - start_rsp,
                   binvs_total - start_binv, rsp_idle_total - start_idle, start_open, outstanding.size()));
    $display("FIGURE lookups_per_ns %.3f", accepted_per_ns);
    $display("FIGURE answered_per_ns %.3f", answered_per_ns);
    $display("FIGURE binv_per_cycle %.3f", binv_rate);
    if (requests_total - start_req < end_cycle - start_cycle) begin
      fail($sformatf("the request port accepted %0d lookups in %0d cycles", requests_total - start_req, end_cycle - start_cycle));
    end
    if (outstanding.size() > start_open + 64) fail($sformatf("%0d lookups open after the window, the block is falling behind", outstanding.size()));
    drain();
    check_drained("workload");
  endtask

  // ==========================================================================
  // Test: sustained back-invalidation rate
  // ==========================================================================

  // Credits of the link loop, summed over the measuring window. The link
  // and the block's total are exact from the ports. The block's pool and
  // the slices' held credits come from CREDITS and STATUS samples.
  real    binv_demand = 0.64;
  longint binv_offered = 0;
  bit     binv_window = 1'b0;
  longint binv_window_cycles = 0;
  longint link_returning_sum = 0;
  longint block_credit_sum = 0;
  longint pool_sample_sum = 0;
  longint held_sample_sum = 0;
  real    block_sample_sum = 0.0;
  int     credit_samples = 0;

  // Credit pulses as the block samples them, matched in order to the
  // back-invalidations that spend them
  longint pulse_times [$];
  longint pulse_to_binv_sum = 0;
  longint pulse_to_binv_count = 0;
  longint pulse_to_binv_min = -1;

  always @(posedge clk_mesh) begin
    if (!partner_rst_n) begin
      pulse_times.delete();
    end else begin
      if (bi_req_valid === 1'b1 && pulse_times.size() > 0) begin
        longint spent;
        spent = cycle - pulse_times.pop_front();
        if (binv_window) begin
          pulse_to_binv_sum += spent;
          pulse_to_binv_count++;
          if (pulse_to_binv_min < 0 || spent < pulse_to_binv_min) pulse_to_binv_min = spent;
        end
      end
      if (bi_req_credit === 1'b1) pulse_times.push_back(cycle);
    end
    if (binv_window) begin
      binv_window_cycles++;
      link_returning_sum += link_initial + link_held + link_due.size();
      block_credit_sum   += link_credits_out;
    end
  end

  bit sampling = 1'b0;

  // Link credit pulses sampled by the block and back-invalidations it
  // launched, counted since the last reset, by mesh cycle
  longint pulses_through [longint];
  longint launched_through [longint];
  longint pulses_sampled = 0;
  longint binvs_launched = 0;
  int     balance_checks = 0;
  int     balance_most = 0;

  always @(posedge clk_mesh) begin
    if (!partner_rst_n) begin
      pulses_sampled = 0;
      binvs_launched = 0;
    end else begin
      if (bi_req_credit === 1'b1) pulses_sampled++;
      if (bi_req_valid === 1'b1) binvs_launched++;
    end
    if (sampling) begin
      pulses_through[cycle] = pulses_sampled;
      launched_through[cycle - 1] = binvs_launched;
    end
  end

  // The datasheet's balance of one CREDITS read taken at mesh cycle taken:
  // pulses up to two edges before the sampling edge, less back-invalidations
  // launched up to the edge before it, less the credits that the read
  // counts, lies in 0 to 16, and is 0 when nothing is launched in the 16
  // cycles from the sampling edge on
  function automatic void check_balance(longint taken, bit [31:0] credits);
    longint sample;
    longint rest;
    sample = taken + 2;
    if (!pulses_through.exists(sample - 2) || !launched_through.exists(sample - 1) || !launched_through.exists(sample + 15)) begin
      fail($sformatf("CREDITS read sampled at cycle %0d: the counts around it were not recorded", sample));
      return;
    end
    decode_credits(credits);
    rest = pulses_through[sample - 2] - launched_through[sample - 1] - credit_pool - credit_held_total;
    balance_checks++;
    if (rest > balance_most) balance_most = int'(rest);
    if (rest < 0 || rest > 16) begin
      fail($sformatf("CREDITS %h sampled at cycle %0d: %0d pulses less %0d back-invalidations leaves %0d for the merge",
                     credits, sample, pulses_through[sample - 2], launched_through[sample - 1], rest));
    end else if (rest != 0 && launched_through[sample + 15] == launched_through[sample - 1]) begin
      fail($sformatf("CREDITS %h sampled at cycle %0d: %0d credits unaccounted with no back-invalidation launched after it",
                     credits, sample, rest));
    end
  endfunction

  task automatic sample_credits();
    bit [31:0] pool;
    int        in_block;
    sampling = 1'b1;
    pulses_through.delete();
    launched_through.delete();
    while (binv_window) begin
      in_block = link_credits_out;
      reg_read32(REG_CREDITS, pool);
      if (!binv_window) break;
      check_balance(reg_taken_at, pool);
      decode_credits(pool);
      pool_sample_sum  += credit_pool;
      held_sample_sum  += credit_held_total;
      block_sample_sum += real'(in_block + link_credits_out) / 2.0;
      credit_samples++;
    end
    sampling = 1'b0;
  endtask

  // Judged to two decimals, because the counts at the window's edges move
  // by the few lookups and back-invalidations in flight
  function automatic bit below(real rate, real bar);
    return $rtoi(rate * 100.0 + 0.5) < $rtoi(bar * 100.0 + 0.5);
  endfunction

  // One lookup offered in every cycle over all 256 sets of every slice.
  // A share of them, binv_demand, reads a line that the full set does not
  // hold and so replaces a valid way. The rest hit lines that the set holds.
  task automatic binv_load();
    real       share;
    int        slice;
    int        set;
    int        way;
    int        agent;
    bit [34:0] la;
    share = 0.0;
    while (!traffic_stop) begin
      @(posedge clk_mesh);
      while (req_queue.size() < 4) begin
        slice = stimulus_random.range(7);
        set   = stimulus_random.range(255);
        agent = stimulus_random.range(3);
        share += binv_demand;
        if (share >= 1.0) begin
          share -= 1.0;
          la = line_address(slice, set, fresh_tag());
          void'(send(stimulus_random.range(1) ? OP_RD_OWN : OP_RD_SHARED, la, agent, 1));
          if (binv_window) binv_offered++;
        end else begin
          way = stimulus_random.range(3);
          la  = model.line_of_way(slice, set, way);
          void'(send(stimulus_random.range(1) ? OP_SNOOP_SHARED : OP_RD_SHARED, la, agent));
        end
      end
    end
  endtask

  // Judged to three decimals, as lookups accepted over lookups offered
  function automatic bit below_exact(real ratio, real bar);
    return $rtoi(ratio * 1000.0 + 0.5) < $rtoi(bar * 1000.0 + 0.5);
  endfunction

  // Counts at the edges of the measuring windows, edge 0 first
  int     windows_counted = 1;
  longint edge_cycle [$];
  longint edge_req [$];
  longint edge_refused [$];
  longint edge_rsp [$];
  longint edge_binv [$];
  longint edge_open [$];

  function automatic void take_edge();
    edge_cycle.push_back(cycle);
    edge_req.push_back(requests_total);
    edge_refused.push_back(req_refused_total);
    edge_rsp.push_back(responses_total);
    edge_binv.push_back(binvs_total);
    edge_open.push_back(outstanding.size());
  endfunction

  // Figures of one window and its verdict
  typedef struct {
    longint cycles;
    longint offered;
    longint accepted;
    longint refused;
    longint answered;
    longint sent;
    real    accepted_per_ns;
    real    answered_per_ns;
    real    binv_rate;
    bit     failed;
  } window_t;

  // The bars of one window, each failed with a message when report is set.
  // The load keeps a lookup waiting at the port in every cycle.
  function automatic bit window_misses(window_t figures, real demand, bit exact, string where, bit report);
    bit missed;
    missed = 1'b0;
    if (figures.offered < figures.cycles - 1 || figures.offered > figures.cycles + 1) begin
      missed = 1'b1;
      if (report) fail($sformatf("%s: %0d lookups offered in %0d cycles, the load must offer one in every cycle", where, figures.offered, figures.cycles));
    end
    if (exact ? below_exact(figures.accepted_per_ns, 1.0) : below(figures.accepted_per_ns, 1.0)) begin
      missed = 1'b1;
      if (report) begin
        fail($sformatf("%s: %0d of %0d lookups accepted (%.3f per ns), %0d request cycles refused",
                       where, figures.accepted, figures.offered, figures.accepted_per_ns, figures.refused));
      end
    end
    if (below(figures.answered_per_ns, 1.0)) begin
      missed = 1'b1;
      if (report) fail($sformatf("%s: %.3f lookups answered per ns, below 1.00", where, figures.answered_per_ns));
    end
    if (below(figures.binv_rate, demand) || below(demand, figures.binv_rate)) begin
      missed = 1'b1;
      if (report) fail($sformatf("%s: %.3f back-invalidations per cycle left the block, %.2f were demanded", where, figures.binv_rate, demand));
    end
    return missed;
  endfunction

  function automatic window_t window_figures(int index, real demand, bit exact);
    window_t figures;
    figures.cycles          = edge_cycle[index + 1] - edge_cycle[index];
    figures.accepted        = edge_req[index + 1] - edge_req[index];
    figures.refused         = edge_refused[index + 1] - edge_refused[index];
    figures.answered        = edge_rsp[index + 1] - edge_rsp[index];
    figures.sent            = edge_binv[index + 1] - edge_binv[index];
    figures.offered         = figures.accepted + figures.refused;
    figures.accepted_per_ns = real'(figures.accepted) / (real'(figures.offered) * period_ns);
    figures.answered_per_ns = real'(figures.answered) / (real'(figures.cycles) * period_ns);
    figures.binv_rate       = real'(figures.sent) / real'(figures.cycles);
    figures.failed          = window_misses(figures, demand, exact, "", 1'b0);
    return figures;
  endfunction

  // The worst window fails first, then refuses most, then answers least,
  // then strays furthest from the demand
  function automatic bit worse(window_t a, window_t b, real demand);
    real stray_a;
    real stray_b;
    stray_a = a.binv_rate > demand ? a.binv_rate - demand : demand - a.binv_rate;
    stray_b = b.binv_rate > demand ? b.binv_rate - demand : demand - b.binv_rate;
    if (a.failed != b.failed) return a.failed;
    if (a.refused != b.refused) return a.refused > b.refused;
    if (a.answered_per_ns != b.answered_per_ns) return a.answered_per_ns < b.answered_per_ns;
    return stray_a > stray_b;
  endfunction

  // One measuring run from its own reset, over windows consecutive windows
  // that are each held to the bars. With exact set, acceptance is judged at
  // three decimals, otherwise at two.
  task automatic binv_measure(string name, real demand, int depth, bit exact, int windows);
    int      warm;
    int      window;
    int      worst;
    longint  cycles;
    string   where;
    string   refused_list;
    window_t figures;
    window_t worst_figures;
    real     link_credits;
    real     block_credits;
    real     pool_credits;
    real     held_credits;
    real     flight_credits;

    if (!$value$plusargs("binv_warm=%d", warm)) warm = 2000;
    if (!$value$plusargs("binv_window=%d", window)) window = 5000;
    if (window <= 0) begin
      fail($sformatf("%s: a window of %0d cycles measures nothing", name, window));
      return;
    end
    if (windows <= 0) begin
      fail($sformatf("%s: %0d windows measure nothing", name, windows));
      return;
    end
    windows_counted = windows;

    // Every set full and the link at the run's depth
    measuring_reset(depth);
    binv_demand = demand;
    link_latency = 200;
    link_jitter = 0;
    link_credit_delay = 4;
    rsp_delay = 2;
    wait_ready();

    // Four lines in every set of every slice
    for (int w = 0; w < way_count; w++) begin
      for (int set = 0; set < (1 << set_bits); set++) begin
        for (int s = 0; s < slice_count; s++) void'(send(OP_RD_SHARED, line_address(s, set, 24'h030000 + 24'(w)), w));
      end
    end
    drain();
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 0; set < (1 << set_bits); set++) begin
        if (!model.set_full(s, set)) fail($sformatf("%s: slice %0d set %0d not full after the fill", name, s, set));
      end
    end

    // Window sums of this run alone
    binv_offered        = 0;
    binv_window_cycles  = 0;
    link_returning_sum  = 0;
    block_credit_sum    = 0;
    pool_sample_sum     = 0;
    held_sample_sum     = 0;
    block_sample_sum    = 0.0;
    credit_samples      = 0;
    balance_checks      = 0;
    balance_most        = 0;
    pulse_to_binv_sum   = 0;
    pulse_to_binv_count = 0;
    pulse_to_binv_min   = -1;

    // Load, warm-up, then the measuring windows back to back
    traffic_stop = 1'b0;
    fork
      binv_load();
    join_none
    wait_cycles(warm);
    edge_cycle.delete();
    edge_req.delete();
    edge_refused.delete();
    edge_rsp.delete();
    edge_binv.delete();
    edge_open.delete();
    take_edge();
    binv_window = 1'b1;
    fork
      sample_credits();
    join_none
    for (int w = 0; w < windows_counted; w++) begin
      wait_cycles(window);
      take_edge();
    end
    binv_window = 1'b0;
    traffic_stop = 1'b1;
    wait (!sampling);

    cycles         = edge_cycle[windows_counted] - edge_cycle[0];
    link_credits   = real'(link_returning_sum) / real'(binv_window_cycles);
    block_credits  = real'(block_credit_sum) / real'(binv_window_cycles);
    pool_credits   = credit_samples > 0 ? real'(pool_sample_sum) / credit_samples : 0.0;
    held_credits   = credit_samples > 0 ? real'(held_sample_sum) / credit_samples : 0.0;
    flight_credits = credit_samples > 0 ? block_sample_sum / credit_samples - pool_credits - held_credits : 0.0;

    note($sformatf("%s: link depth %0d, round trip %0d cycles, %.2f of the lookups and %.3f per cycle replace a valid way",
                   name, link_depth, link_latency, demand, real'(binv_offered) / real'(cycles)));
    worst = 0;
    refused_list = "";
    for (int w = 0; w < windows_counted; w++) begin
      figures = window_figures(w, demand, exact);
      if (w > 0 && worse(figures, worst_figures, demand)) worst = w;
      if (w == 0 || w == worst) worst_figures = figures;
      refused_list = {refused_list, w > 0 ? ", " : "", $sformatf("%0d", figures.refused)};
      where = windows_counted > 1 ? $sformatf("window %0d of %0d, %0d cycles", w + 1, windows_counted, figures.cycles)
                                  : $sformatf("window of %0d cycles", figures.cycles);
      note($sformatf("%s: %s: %0d lookups offered, %0d accepted, %0d refused, %0d answered, %0d back-invalidations, %0d open at start and %0d at end",
                     name, where, figures.offered, figures.accepted, figures.refused, figures.answered, figures.sent,
                     edge_open[w], edge_open[w + 1]));
    end
    note($sformatf("%s: credits on average: link %.2f returning, block %.2f (pool %.2f, slices %.2f, in flight %.2f from %0d register samples)",
                   name, link_credits, block_credits, pool_credits, held_credits, flight_credits, credit_samples));
    note($sformatf("%s: %0d CREDITS reads balanced, at most %0d back-invalidations in the merge", name, balance_checks, balance_most));
    if (pulse_to_binv_count > 0) begin
      real rate;
      rate = real'(edge_binv[windows_counted] - edge_binv[0]) / real'(cycles);
      note($sformatf("%s: credit pulse sampled to back-invalidation sampled, in order: mean %.1f, least %0d cycles; whole loop %.1f cycles",
                     name, real'(pulse_to_binv_sum) / pulse_to_binv_count, pulse_to_binv_min,
                     rate > 0.0 ? real'(link_depth) / rate : 0.0));
    end
    if (windows_counted > 1) begin
      note($sformatf("%s: %0d windows of %0d cycles, refused request cycles %s, figures of window %0d, the worst",
                     name, windows_counted, window, refused_list, worst + 1));
    end
    $display("FIGURE %s_per_cycle %.3f", name, worst_figures.binv_rate);
    $display("FIGURE %s_lookups_per_ns %.3f", name, worst_figures.accepted_per_ns);
    $display("FIGURE %s_answered_per_ns %.3f", name, worst_figures.answered_per_ns);
    $display("FIGURE %s_refused_cycles %0d", name, worst_figures.refused);

    // Every window is held to the bars
    for (int w = 0; w < windows_counted; w++) begin
      figures = window_figures(w, demand, exact);
      where = windows_counted > 1 ? $sformatf("%s window %0d of %0d", name, w + 1, windows_counted) : name;
      void'(window_misses(figures, demand, exact, where, 1'b1));
    end
    drain();
    check_drained(name);
    check_link_credits(name);
  endtask

  // Defaults of the datasheet's table of plusargs
  task automatic test_binv_rate();
    real demand;
    int  depth;
    if (!$value$plusargs("binv_demand=%f", demand)) demand = 0.64;
    if (!$value$plusargs("binv_credits=%d", depth)) depth = 12;
    binv_measure("binv_rate", demand, depth, 1'b1, binv_windows);
  endtask

  // Nine tenths of the tracker bound, over one window
  task automatic test_binv_peak();
    real demand;
    int  depth;
    if (!$value$plusargs("binv_demand=%f", demand)) demand = 0.80;
    if (!$value$plusargs("binv_credits=%d", depth)) depth = 16;
    binv_measure("binv_peak", demand, depth, 1'b0, 1);
  endtask


  `include "sf_tb_port_dump.svh"
  `include "sf_tb_directed.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    $display("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.5;
    rst_mesh_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (16) @(posedge clk_mesh);
    #0.3;
    rst_reg_n = 1'b1;
    rst_mesh_n = 1'b1;

    foreach (test_list[i]) begin
      test_running = test_list[i];
      seed_streams(test_running);
      case (test_list[i])
        "latency":   test_latency();
        "workload":  test_workload();
        "binv_rate": test_binv_rate();
        "binv_peak": test_binv_peak();
        default: begin
          longint known;
          directed_test(test_list[i], 1'b1, known);
          if (known == 0) fail($sformatf("unknown test %s", test_list[i]));
        end
      endcase
    end

    note($sformatf("%0d requests, %0d responses, %0d back-invalidations, %0d pass-through words checked",
                   requests_total, responses_total, binvs_total, pt_checked));
    if (reset_active_age >= 0) note($sformatf("outputs active up to %0d cycles into a mesh reset", reset_active_age));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
