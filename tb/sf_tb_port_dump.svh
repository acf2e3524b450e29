// ============================================================================
// sf_tb_port_dump.svh  Dump of the block's functional outputs
// ============================================================================

  // ==========================================================================
  // Port dump
  // ==========================================================================

  bit   dump_ports    = $test$plusargs("dump_ports");
  bit   dump_mesh_on  = 1'b0;
  bit   dump_reg_on   = 1'b0;
  logic dump_reg_last = 1'b0;

  // A netlist starts from other random register states than the RTL, and
  // the outputs are defined only once the reset has reached the flops. The
  // mesh outputs are therefore dumped from the end of the first mesh reset,
  // and reg_ack from the host's first request, since the first register
  // edge after that request already holds the port in reset.
  always @(posedge clk_mesh) begin
    if (rst_mesh_n === 1'b1) dump_mesh_on <= 1'b1;
    if (reg_req === 1'b1) dump_reg_on <= 1'b1;
    dump_reg_last <= reg_ack;
  end

  always @(posedge clk_mesh) begin
    if (dump_ports && dump_mesh_on) begin
      if (mesh_req_credit === 1'b1) $display("DUMP %0d mesh_req_credit", cycle);
      if (mesh_rsp_valid === 1'b1)  $display("DUMP %0d mesh_rsp %h", cycle, mesh_rsp_data);
      if (bi_req_valid === 1'b1)    $display("DUMP %0d bi_req %h", cycle, bi_req_data);
      if (bi_rsp_credit === 1'b1)   $display("DUMP %0d bi_rsp_credit", cycle);
    end
    if (dump_ports && pt_edges >= 4) $display("DUMP %0d pt_out %h", cycle, pt_out_data);
    if (dump_ports && dump_reg_on && reg_ack === 1'b1 && dump_reg_last !== 1'b1) begin
      $display("DUMP %0d reg_ack %h", cycle, reg_rdata);
    end
  end
