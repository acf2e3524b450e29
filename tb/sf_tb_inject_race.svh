// ============================================================================
// sf_tb_inject_race.svh  INJECT writes racing an armed tag write
// ============================================================================

  // ==========================================================================
  // Test: INJECT written while an earlier arm is applied
  // ==========================================================================

  // Loop bounds in variables, so that the loops are not unrolled
  int        rearm_first_offset = -9;
  int        rearm_last_offset  = 8;
  int        rearm_slice        = 5;
  int        rearm_other_slice  = 2;
  int        rearm_first_set    = 16;
  int        rearm_link_latency = 10;
  bit [23:0] rearm_tag          = 24'h032000;
  int        rearm_next_set [8];
  bit        rearm_left_armed   = 1'b0;

  // Arm that the lookup at each offset took in the pass whose second write
  // changes the kind: 1 the first, 2 the second, 0 neither
  int        rearm_order [int];

  function automatic bit [31:0] rearm_value(int slice, int kind);
    return 32'h100 | 32'(kind << 3) | 32'(slice);
  endfunction

  function automatic string rearm_arm_name(int order);
    if (order == 1) return "first";
    return "second";
  endfunction

  function automatic string rearm_kind_name(int kind);
    case (kind)
      1:       return "a tag error";
      2:       return "a state error";
      0:       return "no error";
      default: return "no known outcome";
    endcase
  endfunction

  // Every writing lookup allocates into an empty set of its own, so that
  // its probe meets no other entry
  function automatic bit [34:0] rearm_line(int slice);
    bit [34:0] la;
    la = line_address(slice, rearm_next_set[slice], rearm_tag + 24'(rearm_next_set[slice]));
    rearm_next_set[slice]++;
    return la;
  endfunction

  // The order of a lookup and an INJECT write is free, so the model is told
  // afterwards which arm the lookup's write took
  function automatic void rearm_corrupt(bit [34:0] la, int kind);
    int slice;
    int set;
    int way;
    slice = int'(hash_slice(la));
    set   = set_of(la);
    way   = model.hit_way(slice, set, tag_of(la));
    if (way < 0) return;
    if (kind == 1) model.ways[slice][set][way].tag_bad = 1'b1;
    if (kind == 2) model.ways[slice][set][way].state_bad = 1'b1;
  endfunction

  // A probe of a written line. A tag error poisons the way, a state error
  // back-invalidates the line at every agent before a miss, and a clean
  // write hits. Found is the kind that the answer shows, -1 for none.
  task automatic rearm_probe(string what, bit [34:0] la, int kind, output int found);
    int        txn;
    int        first;
    bit        invalidated;
    bit [31:0] data;

    found = -1;
    first = binv_order.size();
    txn = send(OP_SNOOP_SHARED, la, 0);
    wait_txn(txn, 400);
    if (!done_data.exists(txn)) return;
    data = done_data[txn];
    invalidated = 1'b0;
    for (int i = first; i < binv_order.size(); i++) begin
      if (binv_table[binv_order[i]].la == la && binv_table[binv_order[i]].agents == 4'b1111) invalidated = 1'b1;
    end
    if (data[23] && data[19:16] == 4'b1111 && !data[22] && !invalidated) found = 1;
    if (!data[23] && !data[22] && invalidated) found = 2;
    if (!data[23] && data[22] && !invalidated) found = 0;
    if (found != kind && invalidated) begin
      fail($sformatf("%s: probe of %h answered %h after a back-invalidation to 1111, the write should carry %s",
                     what, la, data, rearm_kind_name(kind)));
    end else if (found != kind) begin
      fail($sformatf("%s: probe of %h answered %h, the write should carry %s", what, la, data, rearm_kind_name(kind)));
    end
  endtask

  // Slice rearm_slice is armed with first_kind. INJECT is then written to
  // arm second_slice with second_kind, and a lookup that allocates a line
  // in rearm_slice is sampled offset cycles after the mesh edge that
  // performs the write, the third after the register edge that takes it.
  task automatic rearm_round(string pass, int offset, int first_kind, int second_slice, int second_kind,
                             bit calibrate, ref string taken);
    string     what;
    bit [34:0] la;
    bit [34:0] next_line;
    bit [34:0] further_line;
    bit [31:0] value;
    int        lookup;
    int        txn;
    int        lookup_kind;
    int        found;
    int        next_found;
    int        further_found;
    bit        armed;
    longint    start;
    longint    target;
    longint    performed;

    what = $sformatf("%s, lookup at %0d", pass, offset);
    la   = rearm_line(rearm_slice);

    // A round that failed can leave INJECT armed with the same value, which
    // the slice would not see again
    if (rearm_left_armed) reg_write32(REG_INJECT, 32'h0);
    reg_write32(REG_INJECT, rearm_value(rearm_slice, first_kind));

    // Both branches start at one register edge, and the write is taken two
    // register edges later. The lookup is queued at a falling edge, so the
    // mesh stop sends it at the next rising edge and the block samples it
    // at the one after.
    fork
      reg_write32(REG_INJECT, rearm_value(second_slice, second_kind));
      begin
        @(posedge clk_reg);
        start = cycle;
        @(posedge clk_reg);
        target = cycle + (cycle - start) + offset;
        while (cycle < target + 1) @(negedge clk_mesh);
        lookup = send(OP_RD_SHARED, la, 1);
      end
    join
    wait_txn(lookup, 200);
    performed = reg_taken_at + 2;
    if (!sent_at.exists(lookup) || sent_at[lookup] - performed != offset || latency_of(lookup) != 8) begin
      fail($sformatf("%s: not reached, the lookup was sampled at cycle %0d and answered %0d cycles later, the write was performed at %0d",
                     what, sent_at.exists(lookup) ? sent_at[lookup] : -1, latency_of(lookup), performed));
    end

    reg_read32(REG_INJECT, value);
    if (value[4:0] != {2'(second_kind), 3'(second_slice)} || value[7:5] != 0 || value[31:9] != 0) begin
      fail($sformatf("%s: INJECT reads %h after %h was written", what, value, rearm_value(second_slice, second_kind)));
    end
    armed = value[8];

    // Which arm the lookup's write took. On one slice, a second arm still
    // in effect means the lookup took the first. A lookup answered before
    // the write is performed has updated its entry by then.
    if (second_slice == rearm_slice) begin
      lookup_kind = armed ? first_kind : second_kind;
      if (!armed && offset + 8 < 0) begin
        fail($sformatf("%s: the lookup was answered before the write was performed, but the second arm is gone (INJECT %h)", what, value));
      end
      if (!calibrate) begin
        if (!rearm_order.exists(offset) || rearm_order[offset] == 0) begin
          fail($sformatf("%s: no order known at this offset from the pass with a change of kind", what));
        end else if (armed != (rearm_order[offset] == 1)) begin
          fail($sformatf("%s: INJECT reads %h, but with a change of kind the lookup at this offset took the %s arm",
                         what, value, rearm_arm_name(rearm_order[offset])));
        end
      end
    end else begin
      // On two slices the write withdraws the first arm, so the lookup
      // takes it only where the lookup with a change of kind took the first
      lookup_kind = (rearm_order.exists(offset) && rearm_order[offset] == 1) ? first_kind : 0;
      if (!rearm_order.exists(offset)) fail($sformatf("%s: no order known at this offset from the pass with a change of kind", what));
      if (!armed) fail($sformatf("%s: INJECT reads %h, the arm of slice %0d is gone", what, value, second_slice));
    end
    rearm_corrupt(la, lookup_kind);

    // The second arm stays in effect until a write in its slice takes it
    if (armed) begin
      model.arm(second_slice, second_kind);
      next_line = rearm_line(second_slice);
      txn = send(OP_RD_SHARED, next_line, 2);
      wait_txn(txn);
    end

    // Exactly one write for each arm. The probes come after every write,
    // because a repair write takes an arm too. The lookup's own probe goes
    // first, so that ERR_LOG and the model log the same repair first.
    rearm_left_armed = 1'b0;
    fork
      if (armed) begin
        reg_read32(REG_INJECT, value);
        if (value[8]) fail($sformatf("%s: INJECT reads %h after the second arm's write", what, value));
        rearm_left_armed = value[8];
      end
      begin
        further_line = rearm_line(second_slice);
        txn = send(OP_RD_SHARED, further_line, 3);
        wait_txn(txn);
        rearm_probe({what, ", its own write"}, la, lookup_kind, found);
        fork
          if (armed) rearm_probe({what, ", the next write"}, next_line, second_kind, next_found);
          rearm_probe({what, ", a further write"}, further_line, 0, further_found);
        join
      end
    join

    // With a change of kind the probe shows which arm the lookup took
    if (calibrate) begin
      if (found == first_kind && !armed) note($sformatf("%s: the lookup took the first arm, so the second write was cleared", what));
      if (found == 0) note($sformatf("%s: the lookup's write took neither arm", what));
      if (found == first_kind && rearm_order.exists(offset - 1) && rearm_order[offset - 1] != 1) begin
        fail($sformatf("%s: the lookup took the first arm, but the one sampled a cycle earlier did not", what));
      end
      if (found == first_kind) rearm_order[offset] = 1;
      if (found == second_kind) rearm_order[offset] = 2;
      if (found == 0) rearm_order[offset] = 0;
    end
    taken = {taken, found != lookup_kind ? "x" : lookup_kind == 0 ? "-" : lookup_kind == first_kind && armed ? "f" : "s"};
  endtask

  task automatic rearm_pass(string pass, int first_kind, int second_slice, int second_kind, bit calibrate);
    string  taken;
    longint repairs;
    bit     first_seen;
    bit     second_seen;

    reg_write32(REG_ERR_LOG, 32'h1);
    model.clear_log();
    reg_write32(REG_ERR_COUNT, 32'h0);
    repairs = model.error_count;
    taken   = "";
    for (int offset = rearm_first_offset; offset <= rearm_last_offset; offset++) begin
      rearm_round(pass, offset, first_kind, second_slice, second_kind, calibrate, taken);
    end
    note($sformatf("%s: lookups at %0d to %0d took %s (f first arm, s second, - none, x not the arm expected)",
                   pass, rearm_first_offset, rearm_last_offset, taken));

    // The sweep must order lookups on both sides of the write
    if (calibrate) begin
      first_seen  = 1'b0;
      second_seen = 1'b0;
      foreach (rearm_order[offset]) begin
        if (rearm_order[offset] == 1) first_seen = 1'b1;
        if (rearm_order[offset] == 2) second_seen = 1'b1;
      end
      if (!first_seen || !second_seen) begin
        fail($sformatf("%s: not reached, no lookup took the %s arm", pass, rearm_arm_name(first_seen ? 2 : 1)));
      end
    end

    expect_log(model.log_valid, model.log_state_kind, model.log_slice, model.log_set, model.log_way, pass);
    reg_expect(REG_ERR_COUNT, 32'(model.error_count - repairs), 32'hFFFFFFFF, pass);
  endtask

  task automatic test_inject_rearm();
    longint started;

    drain();
    partner_skewed = 1'b0;
    mesh_reset(16);
    wait_ready();
    started = cycle;
    link_latency = rearm_link_latency;
    for (int s = 0; s < slice_count; s++) rearm_next_set[s] = rearm_first_set;
    rearm_order.delete();
    rearm_left_armed = 1'b0;

    rearm_pass("rearm, kind 1 then kind 2", 1, rearm_slice, 2, 1'b1);
    rearm_pass("rearm, kind 1 twice", 1, rearm_slice, 1, 1'b0);
    rearm_pass($sformatf("rearm, kind 2 then slice %0d kind 1", rearm_other_slice), 2, rearm_other_slice, 1, 1'b0);

    drain();
    link_latency = 200;
    check_drained("inject rearm");
    note($sformatf("inject rearm: %0d cycles", cycle - started));
  endtask
