// ============================================================================
// sf_credit_probe.sv  Link credits in the credit manager, and the report
// ============================================================================

`timescale 1ns/1ps

module sf_credit_probe (
    input clk_mesh
);

  import sf_probe_pkg::*;

  wire measuring = $root.snoop_filter_tb.binv_window;
  wire [7:0] pool = u_credit_manager.credits_free;
  wire [7:0] held = u_credit_manager.credit_held;

  always @(posedge clk_mesh) begin
    if (measuring) begin
      top_cycles++;
      top_pool  += pool;
      top_held  += $countones(held);
      top_block += $root.snoop_filter_tb.link_credits_out;
      if (!$root.snoop_filter_tb.mesh_req_valid) top_port_stalls++;
      if (!$root.snoop_filter_tb.mesh_rsp_valid) top_idle_outputs++;
    end
  end

  function automatic real per(longint value, longint base);
    return base > 0 ? real'(value) / real'(base) : 0.0;
  endfunction

  // Per cause, lookup-cycles summed over the slices, then per cycle
  final begin
    longint total [COUNTS];
    longint cycles;
    for (int c = 0; c < COUNTS; c++) begin
      total[c] = 0;
      for (int s = 0; s < 8; s++) total[c] += slice_counts[s][c];
    end
    cycles = total[CYCLES] / 8;
    $display("probe: window of %0d cycles, eight slices", cycles);
    $display("probe: %-46s %10s %10s", "waiting lookups, by cause", "cycles", "per cycle");
    for (int c = WAIT_INPUT_QUEUE; c <= PORT_STALL_ISSUING; c++) begin
      $display("probe: %-46s %10d %10.3f", count_name(count_t'(c)), total[c], per(total[c], cycles));
    end
    $display("probe: per slice, lookup-cycles waiting on a set / tracker entry / link credit / held credit, and write-port stall cycles:");
    for (int s = 0; s < 8; s++) begin
      $display("probe:   slice %0d %8d %8d %8d %8d %8d", s,
               slice_counts[s][RETRY_SET_TRACKER] + slice_counts[s][RETRY_SET_OLDER], slice_counts[s][RETRY_TRACKER_ENTRY],
               slice_counts[s][RETRY_LINK_CREDIT], slice_counts[s][RETRY_CREDIT_HELD], slice_counts[s][HOLD_WRITE_PORT]);
    end
    $display("probe: completed %0d, retried %0d (set %0d, link credit %0d, no tracker entry %0d)",
             total[COUNT_LOOKUPS], total[COUNT_RETRIES], total[COUNT_RETRY_SET], total[COUNT_RETRY_CREDIT], total[COUNT_RETRY_NO_ENTRY]);
    $display("probe: back-invalidations %0d from new lookups, %0d from replays; %0d grants, %0d returns",
             total[COUNT_BINV_NEW], total[COUNT_BINV_REPLAY], total[COUNT_GRANTS], total[COUNT_RETURNS]);
    $display("probe: ask to grant %.1f cycles (%0d asks), grant to use %.1f cycles (%0d uses), use to the next grant with waiters left %.1f cycles (%0d)",
             per(total[ASK_TO_GRANT], total[ASK_GRANTED]), total[ASK_GRANTED],
             per(total[GRANT_TO_USE], total[GRANT_USED]), total[GRANT_USED],
             per(total[USE_TO_GRANT], total[USE_REGRANTED]), total[USE_REGRANTED]);
    $display("probe: cycles without a request at the port %0d, without a response %0d", top_port_stalls, top_idle_outputs);
    $display("probe: link credits in the block %.2f: pool %.2f, held by slices %.2f, in flight %.2f",
             per(top_block, top_cycles), per(top_pool, top_cycles), per(top_held, top_cycles),
             per(top_block - top_pool - top_held, top_cycles));
  end

endmodule

bind snoop_filter sf_credit_probe u_credit_probe (
    .clk_mesh (clk_mesh)
);
