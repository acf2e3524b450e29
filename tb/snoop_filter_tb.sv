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

  function automatic longint watchdog_of(string name);
    case (name)
      "latency":             return 10000;
      "retry_order":         return 16000;
      "register_reset":      return 8000;
      "parity":              return 23000;
      "full_trackers":       return 40000;
      "backpressure":        return 25000;
      "credit_burst":        return 25000;
      "workload":            return 25000;
      "mesh_reset":          return 25000;
      "registers":           return 25000;
      "protocol":            return 30000;
      "coherence":           return 30000;
      "reset_skew":          return 12000;
      "plru":                return 30000;
      "quiet_hits":          return 6000;
      "near_sets":           return 9000;
      "tracker_sets":        return 8000;
      "poison_second_fault": return 25000;
      "credit_slots":        return 8000;
      "wake_slots":          return 8000;
      "binv_rate":           return 40000;
      "binv_peak":           return 40000;
      "credit_order":        return 8000;
      "credit_two_held":     return 8000;
      "credit_recall":       return 10000;
      "credit_reset":        return 8000;
      "credit_depths":       return 30000;
      "credit_bursts":       return 10000;
      "poison_neighbours":   return 12000;
      "credit_back_to_back": return 15000;
      "credit_return_race":  return 12000;
      "credit_starve":       return 8000;
      "credit_replay_hit":   return 6000;
      "credit_flags":        return 8000;
      "binv_merge_pair":     return 6000;
      "response_turn":       return 12000;
      default:               return 35000;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("link_credits=%d", link_depth)) link_depth = 8;
    if (!$value$plusargs("rsp_credits=%d", mesh_depth)) mesh_depth = 16;
    if (!$value$plusargs("partner_late=%d", partner_late)) partner_late = 12;
    if (!$value$plusargs("partner_early=%d", partner_early)) partner_early = 40;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 20;
    void'($urandom(seed));
    split_tests(test_name);
    watchdog_cycles = 0;
    foreach (test_list[i]) watchdog_cycles += watchdog_of(test_list[i]);
    if (!$value$plusargs("partner_wait=%d", partner_wait)) begin
      partner_wait = 0;
    end
  end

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
      for (int i = 0; i < 9; i++) word[32*i +: 32] = $urandom;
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
    pt_in_data <= pt_pattern(pt_edges);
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
  function automatic void discard_grants(bit [34:0] la, bit [3:0] agents);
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
    item.due = cycle + ((delivery_delay > 0) ? $urandom_range(delivery_delay) : 0);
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

  // Outputs of the block in its own reset
  always @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      mesh_reset_age <= mesh_reset_age + 1;
      if (mesh_req_credit === 1'b1 || mesh_rsp_valid === 1'b1 || bi_req_valid === 1'b1 || bi_rsp_credit === 1'b1) begin
        if (mesh_reset_age > reset_active_age) reset_active_age = mesh_reset_age;
        if (mesh_reset_age >= reset_quiet_after) begin
          fail($sformatf("an output is active %0d cycles into the mesh reset", mesh_reset_age));
        end
      end
    end else begin
      mesh_reset_age <= 0;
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
      mesh_req_valid   <= 1'b0;
      mesh_rsp_credit  <= 1'b0;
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
        outstanding[lookup.txn] = lookup;
        mesh_req_valid <= 1'b1;
        mesh_req_data  <= pack_request(lookup, 8'($urandom));
        req_credits--;
        requests_total++;
      end else begin
        if (req_queue.size() > 0 && !req_pause) req_refused_total++;
        mesh_req_valid <= 1'b0;
        mesh_req_data  <= {$urandom, $urandom};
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
        mesh_rsp_credit <= 1'b1;
        rsp_initial--;
        rsp_credits++;
      end else if (rsp_initial == 0 && !rsp_withhold && rsp_held > 0) begin
        mesh_rsp_credit <= 1'b1;
        rsp_held--;
        rsp_credits++;
      end else begin
        mesh_rsp_credit <= 1'b0;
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
      bi_req_credit    <= 1'b0;
      bi_rsp_valid     <= 1'b0;
      if (mesh_running) clear_scoreboard();
    end else begin

      // Back-invalidations
      if (bi_req_valid === 1'b1) begin
        bresp_t answer;
        if (link_credits_out <= 0) fail("back-invalidation sent without a link credit");
        else link_credits_out--;
        link_due.push_back(cycle + link_credit_delay);
        observe_binv(bi_req_data, cycle - 1);
        answer.due   = cycle + link_latency + ((link_jitter > 0) ? $urandom_range(link_jitter) : 0);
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
        bi_req_credit <= 1'b1;
        link_initial--;
        link_credits_out++;
        link_pulses++;
      end else if (link_initial == 0 && link_held > 0 && (!link_withhold || link_burst > 0)) begin
        bi_req_credit <= 1'b1;
        link_held--;
        link_credits_out++;
        link_pulses++;
        if (link_withhold) link_burst--;
      end else begin
        bi_req_credit <= 1'b0;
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
          bi_rsp_valid <= 1'b1;
          bi_rsp_data  <= {16'($urandom), 3'(answer.slice), 5'(answer.entry)};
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
          bi_rsp_valid <= 1'b0;
          bi_rsp_data  <= 24'($urandom);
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
    // The request is driven away from the clock edge, so that the block
    // samples it at the next edge in every simulator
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
      reg_req <= 1'b0;
      return;
    end
    if (waited >= 400) begin
      fail($sformatf("register access to %h never acknowledged", address));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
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
    reg_access(1'b0, address, 32'($urandom), value, completed);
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
    return 24'($urandom) | 24'h800000;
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
    if (traffic_reserved_pct > 0 && $urandom_range(99) < traffic_reserved_pct) return 5 + $urandom_range(2);
    roll = $urandom_range(total - 1);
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
    do slice = $urandom_range(7); while (!traffic_slice_mask[slice]);
    set = traffic_set_base + $urandom_range(traffic_sets - 1);
    if ($urandom_range(99) < traffic_hit_pct) begin
      int way;
      way = $urandom_range(3);
      if (model.way_valid(slice, set, way)) tag = model.ways[slice][set][way].tag;
      else tag = (traffic_tag_pool > 0) ? 24'($urandom_range(traffic_tag_pool - 1)) : fresh_tag();
    end else begin
      tag = (traffic_tag_pool > 0) ? 24'($urandom_range(traffic_tag_pool - 1)) : fresh_tag();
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
        void'(send(pick_op(), la, $urandom_range(3)));
        sent++;
      end
    end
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

    wait_ready();
    if (!$value$plusargs("sets=%d", traffic_sets)) traffic_sets = 128;
    if (!$value$plusargs("hit_pct=%d", traffic_hit_pct)) traffic_hit_pct = 40;
    traffic_queue = 4;
    op_weights = '{50, 20, 10, 10, 10};

    // Warm-up fills every set in use
    fork
      traffic(400000);
    join_none
    if (!$value$plusargs("warm=%d", warm)) warm = 5000;
    if (!$value$plusargs("window=%d", window)) window = 4000;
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
    for (int s = 0; s < slice_count; s++) for (int set = 50; set < 54; set++) fill_set(s, set, 24'h002000);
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

    for (int set = first_set; set <= first_set + younger; set++) fill_set(slice, set, 24'h01A000);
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

    for (int set = first_set; set <= first_set + 24 + younger; set++) fill_set(slice, set, 24'h01B000);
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
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 200; set < 232; set++) fill_set(s, set, 24'h009000);
    end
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

  task automatic test_full_trackers();
    int      txns [$];
    int      hits [$];
    int      most;
    bit [31:0] retries;

    wait_ready();
    link_latency = 500;
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 0; set < 28; set++) fill_set(s, set, 24'h003000);
    end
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
    // link returns its credits at once to keep the eight in quick rotation.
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
    bit [31:0] pattern;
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

    // SCRATCH holds every bit both ways
    for (int bit_index = 0; bit_index < 32; bit_index += 3) begin
      pattern = 32'h1 << bit_index;
      reg_write32(REG_SCRATCH, pattern);
      reg_expect(REG_SCRATCH, pattern, 32'hFFFFFFFF, "SCRATCH walking one");
      reg_write32(REG_SCRATCH, ~pattern);
      reg_expect(REG_SCRATCH, ~pattern, 32'hFFFFFFFF, "SCRATCH walking zero");
    end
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
      traffic(6000);
      begin
        for (int i = 0; i < 30; i++) begin
          wait_cycles($urandom_range(150, 50));
          rsp_withhold = $urandom_range(2) == 0;
          link_withhold = $urandom_range(2) == 0;
          link_burst = $urandom_range(3);
          bresp_hold = $urandom_range(4) == 0;
          rsp_delay = $urandom_range(12, 1);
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
        slice = $urandom_range(7);
        set   = $urandom_range(255);
        agent = $urandom_range(3);
        share += binv_demand;
        if (share >= 1.0) begin
          share -= 1.0;
          la = line_address(slice, set, fresh_tag());
          void'(send($urandom_range(1) ? OP_RD_OWN : OP_RD_SHARED, la, agent, 1));
          if (binv_window) binv_offered++;
        end else begin
          way = $urandom_range(3);
          la  = model.line_of_way(slice, set, way);
          void'(send($urandom_range(1) ? OP_SNOOP_SHARED : OP_RD_SHARED, la, agent));
        end
      end
    end
  endtask

  // Judged to three decimals, as lookups accepted over lookups offered
  function automatic bit below_exact(real ratio, real bar);
    return $rtoi(ratio * 1000.0 + 0.5) < $rtoi(bar * 1000.0 + 0.5);
  endfunction

  // One measuring run from a mesh reset. With exact set, acceptance is
  // judged at three decimals, otherwise at two.
  task automatic binv_measure(string name, real demand, int depth, bit exact);
    bit     full;
    int     warm;
    int     window;
    longint start_cycle;
    longint start_req;
    longint start_rsp;
    longint start_binv;
    longint start_open;
    longint start_refused;
    longint cycles;
    longint accepted;
    longint refused;
    longint offered;
    longint answered;
    longint sent;
    longint end_open;
    real    accepted_per_ns;
    real    answered_per_ns;
    real    binv_rate;
    real    link_credits;
    real    block_credits;
    real    pool_credits;
    real    held_credits;
    real    flight_credits;

    if (!$value$plusargs("binv_warm=%d", warm)) warm = 2000;
    if (!$value$plusargs("binv_window=%d", window)) window = 5000;

    // Every set full and the link at the run's depth. A run chained after
    // another finds the directory full already, and a deeper link then
    // only adds its credits.
    full = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      for (int set = 0; set < (1 << set_bits); set++) full &= model.set_full(s, set);
    end
    binv_demand = demand;
    link_latency = 200;
    link_jitter = 0;
    link_credit_delay = 4;
    rsp_delay = 2;
    if (full && depth >= link_depth && quiet()) begin
      link_initial += depth - link_depth;
      link_depth = depth;
      wait_cycles(depth + 20);
      check_link_credits(name);
    end else begin
      link_depth = depth;
      mesh_reset(16);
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

    // Load, warm-up, then the measuring window
    traffic_stop = 1'b0;
    fork
      binv_load();
    join_none
    wait_cycles(warm);
    start_cycle   = cycle;
    start_req     = requests_total;
    start_refused = req_refused_total;
    start_rsp     = responses_total;
    start_binv    = binvs_total;
    start_open    = outstanding.size();
    binv_window = 1'b1;
    fork
      sample_credits();
    join_none
    wait_cycles(window);
    binv_window = 1'b0;
    cycles   = cycle - start_cycle;
    accepted = requests_total - start_req;
    refused  = req_refused_total - start_refused;
    answered = responses_total - start_rsp;
    sent     = binvs_total - start_binv;
    end_open = outstanding.size();
    traffic_stop = 1'b1;
    wait (!sampling);

    offered         = accepted + refused;
    accepted_per_ns = real'(accepted) / (real'(offered) * period_ns);
    answered_per_ns = real'(answered) / (real'(cycles) * period_ns);
    binv_rate       = real'(sent) / real'(cycles);
    link_credits    = real'(link_returning_sum) / real'(binv_window_cycles);
    block_credits   = real'(block_credit_sum) / real'(binv_window_cycles);
    pool_credits    = credit_samples > 0 ? real'(pool_sample_sum) / credit_samples : 0.0;
    held_credits    = credit_samples > 0 ? real'(held_sample_sum) / credit_samples : 0.0;
    flight_credits  = credit_samples > 0 ? block_sample_sum / credit_samples - pool_credits - held_credits : 0.0;

    note($sformatf("%s: link depth %0d, round trip %0d cycles, %.2f of the lookups and %.3f per cycle replace a valid way",
                   name, link_depth, link_latency, demand, real'(binv_offered) / real'(cycles)));
    note($sformatf("%s: window of %0d cycles: %0d lookups offered, %0d accepted, %0d refused, %0d answered, %0d back-invalidations, %0d open at start and %0d at end",
                   name, cycles, offered, accepted, refused, answered, sent, start_open, end_open));
    note($sformatf("%s: credits on average: link %.2f returning, block %.2f (pool %.2f, slices %.2f, in flight %.2f from %0d register samples)",
                   name, link_credits, block_credits, pool_credits, held_credits, flight_credits, credit_samples));
    note($sformatf("%s: %0d CREDITS reads balanced, at most %0d back-invalidations in the merge", name, balance_checks, balance_most));
    if (pulse_to_binv_count > 0) begin
      note($sformatf("%s: credit pulse sampled to back-invalidation sampled, in order: mean %.1f, least %0d cycles; whole loop %.1f cycles",
                     name, real'(pulse_to_binv_sum) / pulse_to_binv_count, pulse_to_binv_min,
                     binv_rate > 0.0 ? real'(link_depth) / binv_rate : 0.0));
    end
    $display("FIGURE %s_per_cycle %.3f", name, binv_rate);
    $display("FIGURE %s_lookups_per_ns %.3f", name, accepted_per_ns);
    $display("FIGURE %s_answered_per_ns %.3f", name, answered_per_ns);
    $display("FIGURE %s_refused_cycles %0d", name, refused);

    // The load keeps a lookup waiting at the port in every cycle
    if (offered < cycles - 1 || offered > cycles + 1) begin
      fail($sformatf("%s: %0d lookups offered in %0d cycles, the load must offer one in every cycle", name, offered, cycles));
    end
    if (exact ? below_exact(accepted_per_ns, 1.0) : below(accepted_per_ns, 1.0)) begin
      fail($sformatf("%s: %0d of %0d lookups accepted (%.3f per ns), %0d request cycles refused", name, accepted, offered, accepted_per_ns, refused));
    end
    if (below(answered_per_ns, 1.0)) fail($sformatf("%s: %.3f lookups answered per ns, below 1.00", name, answered_per_ns));
    if (below(binv_rate, demand) || below(demand, binv_rate)) begin
      fail($sformatf("%s: %.3f back-invalidations per cycle left the block, %.2f were demanded", name, binv_rate, demand));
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
    binv_measure("binv_rate", demand, depth, 1'b1);
  endtask

  // Nine tenths of the tracker bound
  task automatic test_binv_peak();
    real demand;
    int  depth;
    if (!$value$plusargs("binv_demand=%f", demand)) demand = 0.80;
    if (!$value$plusargs("binv_credits=%d", depth)) depth = 16;
    binv_measure("binv_peak", demand, depth, 1'b0);
  endtask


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

    open_case("protocol_credit_taken_by_younger");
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
    for (int i = 0; i < 40; i++) fill_set(6, 100 + i, 24'h014000);
    wait_cycles(20);
    bresp_hold = 1'b1;
    slots = 0;
    for (int i = 0; i < 30; i++) begin
      longint sent_before;
      sent_before = binvs_total;
      replace = send(OP_RD_SHARED, line_address(6, 100 + i, 24'h014100), 2);
      wait_cycles(40);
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

  task automatic test_protocol();
    agents_on = 1'b1;
    wait_ready();
    case_snoop_overtakes_grant();
    case_binv_overtakes_grant();
    case_credit_taken_by_younger();
    case_tracker_free_same_edge();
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
        la    = agent_lines[$urandom_range(agent_lines.size() - 1)];
        agent = $urandom_range(3);
        key   = copy_key(la, agent);
        roll  = $urandom_range(99);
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
      wait_cycles($urandom_range(250, 80));
      rsp_withhold = 1'b1;
      wait_cycles($urandom_range(400, 150));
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
        slice = $urandom_range(7);
        set   = 131 + $urandom_range(6);
        share += 0.75;
        if (share >= 1.0) begin
          share -= 1.0;
          void'(send(OP_RD_OWN, line_address(slice, set, fresh_tag()), $urandom_range(3)));
        end else begin
          void'(send(OP_SNOOP_SHARED, model.line_of_way(slice, set, $urandom_range(3)), $urandom_range(3)));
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

  `include "sf_tb_credit_races.svh"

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
      case (test_list[i])
        "latency":             test_latency();
        "workload":            test_workload();
        "retry_order":         test_retry_order();
        "credit_burst":        test_credit_burst();
        "full_trackers":       test_full_trackers();
        "parity":              test_parity();
        "backpressure":        test_backpressure();
        "mesh_reset":          test_mesh_reset();
        "register_reset":      test_register_reset();
        "registers":           test_registers();
        "stress":              test_stress();
        "protocol":            test_protocol();
        "coherence":           test_coherence();
        "reset_skew":          test_reset_skew();
        "plru":                test_plru();
        "quiet_hits":          test_quiet_hits();
        "near_sets":           test_near_sets();
        "tracker_sets":        test_tracker_sets();
        "poison_second_fault": test_poison_second_fault();
        "credit_slots":        test_credit_slots();
        "wake_slots":          test_wake_slots();
        "binv_rate":           test_binv_rate();
        "binv_peak":           test_binv_peak();
        "credit_order":        test_credit_order();
        "credit_two_held":     test_credit_two_held();
        "credit_recall":       test_credit_recall();
        "credit_reset":        test_credit_reset();
        "credit_depths":       test_credit_depths();
        "credit_bursts":       test_credit_bursts();
        "poison_neighbours":   test_poison_neighbours();
        "credit_back_to_back": test_credit_back_to_back();
        "credit_return_race":  test_credit_return_race();
        "credit_starve":       test_credit_starve();
        "credit_replay_hit":   test_credit_replay_hit();
        "credit_flags":        test_credit_flags();
        "binv_merge_pair":     test_binv_merge_pair();
        "response_turn":       test_response_turn();
        default:               fail($sformatf("unknown test %s", test_list[i]));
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
