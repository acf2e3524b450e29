// ============================================================================
// sf_scan_tb.sv  Scan shift through the slice's chain
// ============================================================================

`timescale 1ns/1ps

module sf_scan_tb;

  // ==========================================================================
  // Chain settings
  // ==========================================================================

  // Length and polarity come from the trace of the same netlist. The output
  // shows each bit after exactly chain_length edges, inverted when the chain
  // holds an odd number of inversions (QN outputs and inverters).
  int chain_length;
  int chain_invert;

  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length)) $fatal(1, "+chain_length is missing");
    if (!$value$plusargs("chain_invert=%d", chain_invert)) $fatal(1, "+chain_invert is missing");
  end

  // ==========================================================================
  // Slice in shift mode
  // ==========================================================================

  logic        clk_mesh = 1'b0;
  logic        scan_in = 1'b0;
  wire         scan_out;

  always #5.0 clk_mesh = ~clk_mesh;

  sf_slice dut (
    .clk_mesh      (clk_mesh),
    .rst_mesh      (1'b0),
    .cfg_slice_id  (3'd0),
    .cfg_inject    (2'd0),
    .lkp_valid     (1'b0),
    .lkp_opcode    (3'd0),
    .lkp_agent     (2'd0),
    .lkp_txn       (16'd0),
    .lkp_tag       (24'd0),
    .lkp_set       (8'd0),
    .lkp_stamp     (11'd0),
    .lkp_credit    (),
    .rsp_valid     (),
    .rsp_data      (),
    .rsp_credit    (1'b0),
    .binv_valid    (),
    .binv_addr     (),
    .binv_agents   (),
    .binv_entry    (),
    .bresp_valid   (1'b0),
    .bresp_entry   (5'd0),
    .crd_req       (),
    .crd_stamp     (),
    .crd_return    (),
    .crd_grant     (1'b0),
    .crd_recall    (1'b0),
    .evt_ready     (),
    .evt_lookup    (),
    .evt_binv      (),
    .evt_retry     (),
    .evt_error     (),
    .evt_error_tag (),
    .evt_error_set (),
    .evt_error_way (),
    .evt_injected  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A single one in zeros, a single zero in ones, then alternating bits,
  // each part longer than the chain
  function automatic bit pattern(input int index);
    int part;
    int offset;
    part = index / (chain_length + 16);
    offset = index % (chain_length + 16);
    case (part)
      0:       return offset == 5;
      1:       return offset != 5;
      default: return offset[0];
    endcase
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int unsigned edges = 0;
  int unsigned compared = 0;
  int unsigned mismatches = 0;

  initial begin
    int total;
    #1;
    total = 3 * (chain_length + 16);

    // Bit k is driven before edge k + 1 and leaves the chain after edge
    // k + chain_length.
    scan_in = pattern(0);
    while (edges < total + chain_length) begin
      @(negedge clk_mesh);
      edges++;
      if (edges >= chain_length) begin
        compared++;
        if (scan_out !== (pattern(edges - chain_length) ^ chain_invert[0])) begin
          mismatches++;
          if (mismatches <= 10)
            $display("ERROR: bit %0d left as %b after %0d edges, %b expected", edges - chain_length,
                     scan_out, edges, pattern(edges - chain_length) ^ chain_invert[0]);
        end
      end
      scan_in = pattern(edges);
    end

    $display("scan: chain of %0d registers, %0d bits compared, %0d wrong", chain_length, compared, mismatches);
    if (mismatches == 0 && compared > 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
  end

endmodule
