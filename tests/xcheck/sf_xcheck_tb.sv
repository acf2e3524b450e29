// ============================================================================
// sf_xcheck_tb.sv  Known control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module sf_xcheck_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_mesh = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk_mesh = ~clk_mesh;

  initial begin
    #0.23;
    forever #5.0 clk_reg = ~clk_reg;
  end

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

  // ==========================================================================
  // Reset window
  // ==========================================================================

  // A domain's logic takes its reset on the fourth edge of its clock after
  // the raw reset falls. Outputs are judged from the time both domains have
  // taken theirs.
  int mesh_edges_in_reset = 0;
  int reg_edges_in_reset = 0;

  always @(posedge clk_mesh) begin
    if (!rst_mesh_n && mesh_edges_in_reset < 4) mesh_edges_in_reset <= mesh_edges_in_reset + 1;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_edges_in_reset < 4) reg_edges_in_reset <= reg_edges_in_reset + 1;
  end

  wire armed = (mesh_edges_in_reset >= 4) && (reg_edges_in_reset >= 4);

  // ==========================================================================
  // Four-state check
  // ==========================================================================

  int unsigned checked = 0;
  int unsigned unknown = 0;

  task automatic judge(input logic value, input string name);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $error("%s is %b at %0d ns", name, value, $time);
    end
  endtask

  always @(negedge clk_mesh) begin
    if (armed) begin
      checked++;
      judge(mesh_req_credit, "mesh_req_credit");
      judge(mesh_rsp_valid, "mesh_rsp_valid");
      judge(bi_req_valid, "bi_req_valid");
      judge(bi_rsp_credit, "bi_rsp_credit");
      judge(reg_ack, "reg_ack");
    end
  end

  // ==========================================================================
  // Mesh stop and link partners
  // ==========================================================================

  // Both partners share the mesh reset, so their counters restart with it.
  int          request_credits;
  int          response_backlog;
  int          link_backlog;
  int          link_response_credits;
  int          binv_wait;
  int          sent;
  logic        block_ready;
  logic [7:0]  pending_binv [$];

  int          requests_wanted = 0;
  int          requests = 0;
  int          answered = 0;
  int          invalidations = 0;

  // Every request goes to slice 0, set 5, with a new tag each time, so the
  // set is soon full and further misses replace ways.
  function automatic logic [34:0] line_address(input int number);
    logic [35:0] line;
    logic [2:0]  fold;
    line = {13'(number), 8'h05, 3'b000};
    fold = '0;
    for (int group = 1; group < 12; group++) fold ^= line[group * 3 +: 3];
    line[2:0] = fold;
    return line[34:0];
  endfunction

  always @(posedge clk_mesh) begin
    automatic logic answer_now = (binv_wait == 0) && (pending_binv.size() > 0) && (link_response_credits > 0);

    if (mesh_req_valid === 1'b1) requests <= requests + 1;
    if (mesh_rsp_valid === 1'b1) answered <= answered + 1;
    if (bi_req_valid === 1'b1) invalidations <= invalidations + 1;

    if (!rst_mesh_n) begin
      request_credits       <= 0;
      response_backlog      <= 4;
      link_backlog          <= 2;
      link_response_credits <= 0;
      binv_wait             <= 0;
      sent                  <= 0;
      block_ready           <= 1'b0;
      pending_binv.delete();
      mesh_req_valid        <= 1'b0;
      mesh_rsp_credit       <= 1'b0;
      bi_req_credit         <= 1'b0;
      bi_rsp_valid          <= 1'b0;
    end else if (!block_ready) begin

      // Credits only once the block shows its first credit, because it
      // drops any that arrive while it is still in reset
      block_ready <= (mesh_req_credit === 1'b1);
      request_credits <= request_credits + mesh_req_credit;
    end else begin

      // Requests against the credits returned
      if (sent < requests_wanted && request_credits + mesh_req_credit > 0) begin
        mesh_req_valid        <= 1'b1;
        mesh_req_data         <= '0;
        mesh_req_data[34:0]   <= line_address(sent);
        mesh_req_data[50:35]  <= 16'(sent);
        mesh_req_data[52:51]  <= 2'(sent);
        mesh_req_data[55:53]  <= (sent % 7 == 6) ? 3'd4 : 3'(sent % 2);
        request_credits       <= request_credits + mesh_req_credit - 1;
        sent                  <= sent + 1;
      end else begin
        mesh_req_valid        <= 1'b0;
        request_credits       <= request_credits + mesh_req_credit;
      end

      // Response credits: four at start, one back for each response
      mesh_rsp_credit  <= (response_backlog + mesh_rsp_valid > 0);
      response_backlog <= response_backlog + mesh_rsp_valid - ((response_backlog + mesh_rsp_valid > 0) ? 1 : 0);

      // Link: two credits at start, each back-invalidation answered after a
      // short delay, and its credit returned with the answer
      // SLICE and ENTRY of the request, in the response's layout
      if (bi_req_valid) pending_binv.push_back(bi_req_data[46:39]);
      if (answer_now) begin
        bi_rsp_valid     <= 1'b1;
        bi_rsp_data      <= '0;
        bi_rsp_data[7:0] <= pending_binv[0];
        void'(pending_binv.pop_front());
        binv_wait        <= 12;
      end else begin
        bi_rsp_valid     <= 1'b0;
        if (binv_wait > 0) binv_wait <= binv_wait - 1;
      end
      link_response_credits <= link_response_credits + bi_rsp_credit - answer_now;
      bi_req_credit         <= (link_backlog + answer_now > 0);
      link_backlog          <= link_backlog + answer_now - ((link_backlog + answer_now > 0) ? 1 : 0);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (waited >= 100) $error("no reg_ack for address %h", address);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (waited >= 100) $error("reg_ack stuck after address %h", address);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic mesh_cycles(input int count);
    repeat (count) @(posedge clk_mesh);
  endtask

  initial begin

    // Both resets together, then idle through the initialization walk
    mesh_cycles(120);
    rst_mesh_n = 1'b1;
    rst_reg_n  = 1'b1;
    mesh_cycles(400);

    // A little traffic with two register accesses
    requests_wanted = 24;
    register_access(1'b0, 16'h0000, '0);
    register_access(1'b1, 16'h0004, 32'h5a5a_a5a5);
    mesh_cycles(300);

    // Register reset alone, during traffic
    requests_wanted = 40;
    @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (10) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b0, 16'h0008, '0);

    // Mesh reset alone, during traffic, then idle and one more request
    requests_wanted = 64;
    mesh_cycles(20);
    rst_mesh_n = 1'b0;
    mesh_cycles(20);
    rst_mesh_n = 1'b1;
    requests_wanted = 8;
    mesh_cycles(400);
    register_access(1'b0, 16'h0018, '0);
    mesh_cycles(100);

    $display("xcheck: %0d cycles judged, %0d unknown, %0d requests sent, %0d answered, %0d back-invalidations",
             checked, unknown, requests, answered, invalidations);
    if (checked == 0) $error("no cycle was judged");
    if (answered == 0) $error("no response was seen, so the traffic part tested nothing");
    if (unknown == 0 && checked > 0 && answered > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #50000;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
