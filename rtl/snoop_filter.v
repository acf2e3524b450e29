// ============================================================================
// snoop_filter.v  Snoop filter top level
// ============================================================================

module snoop_filter (
    input          clk_mesh,
    input          clk_reg,
    input          rst_mesh_n,
    input          rst_reg_n,

    input          mesh_req_valid,
    input  [63:0]  mesh_req_data,
    output         mesh_req_credit,

    output         mesh_rsp_valid,
    output [31:0]  mesh_rsp_data,
    input          mesh_rsp_credit,

    output         bi_req_valid,
    output [63:0]  bi_req_data,
    input          bi_req_credit,

    input          bi_rsp_valid,
    input  [23:0]  bi_rsp_data,
    output         bi_rsp_credit,

    input          reg_req,
    input          reg_write,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input  [271:0] pt_in_data,
    output [271:0] pt_out_data,

    input          scan_en,
    input  [9:0]   scan_in,
    output [9:0]   scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    // Mesh reset copies: 0 to 7 drive the slices, the rest the top units
    wire [14:0] mesh_reset;
    wire        reg_reset;

    sf_reset_sync #(
        .COPIES (15)
    ) u_mesh_reset_sync (
        .clk        (clk_mesh),
        .reset_in_n (rst_mesh_n),
        .reset_out  (mesh_reset)
    );

    sf_reset_sync #(
        .COPIES (1)
    ) u_reg_reset_sync (
        .clk        (clk_reg),
        .reset_in_n (rst_reg_n),
        .reset_out  (reg_reset)
    );

    // ========================================================================
    // Slice-facing nets
    // ========================================================================

    // Lookup broadcast, one field set for each row
    wire [3:0]   north_valid;
    wire [2:0]   north_opcode;
    wire [1:0]   north_agent;
    wire [15:0]  north_txn;
    wire [23:0]  north_tag;
    wire [7:0]   north_set;
    wire [10:0]  north_stamp;
    wire [3:0]   south_valid;
    wire [2:0]   south_opcode;
    wire [1:0]   south_agent;
    wire [15:0]  south_txn;
    wire [23:0]  south_tag;
    wire [7:0]   south_set;
    wire [10:0]  south_stamp;
    wire [7:0]   lkp_credit;

    // Responses
    wire [7:0]   rsp_valid;
    wire [255:0] rsp_data;
    wire [7:0]   rsp_credit;

    // Back-invalidations and their responses
    wire [7:0]   binv_valid;
    wire [279:0] binv_addr;
    wire [31:0]  binv_agents;
    wire [39:0]  binv_entry;
    wire [7:0]   binv_pending;
    wire [7:0]   binv_full;
    wire [3:0]   north_bresp_valid;
    wire [4:0]   north_bresp_entry;
    wire [3:0]   south_bresp_valid;
    wire [4:0]   south_bresp_entry;

    // Link credits
    wire [7:0]   crd_req;
    wire [87:0]  crd_stamp;
    wire [7:0]   crd_return;
    wire [7:0]   crd_grant;
    wire [7:0]   crd_recall;
    wire [7:0]   credit_held;
    wire [15:0]  held_count;
    wire [7:0]   credits_free;

    // Control and events
    wire [15:0]  cfg_inject;
    wire [7:0]   evt_ready;
    wire [7:0]   evt_lookup;
    wire [7:0]   evt_binv;
    wire [7:0]   evt_retry;
    wire [7:0]   evt_error;
    wire [7:0]   evt_error_tag;
    wire [63:0]  evt_error_set;
    wire [15:0]  evt_error_way;
    wire [7:0]   evt_injected;

    // ========================================================================
    // Request path
    // ========================================================================

    wire        head_valid;
    wire [2:0]  head_slice;
    wire [55:3] head_request;
    wire        head_pop;
    wire [10:0] stamp_now;

    sf_request_input u_request_input (
        .clk             (clk_mesh),
        .reset           (mesh_reset[8]),
        .mesh_req_valid  (mesh_req_valid),
        .mesh_req_data   (mesh_req_data[55:0]),
        .mesh_req_credit (mesh_req_credit),
        .head_valid      (head_valid),
        .head_slice      (head_slice),
        .head_request    (head_request),
        .pop             (head_pop)
    );

    sf_steering u_steering (
        .clk          (clk_mesh),
        .reset        (mesh_reset[9]),
        .head_valid   (head_valid),
        .head_slice   (head_slice),
        .head_request (head_request),
        .pop          (head_pop),
        .lkp_credit   (lkp_credit),
        .stamp_now    (stamp_now),
        .north_valid  (north_valid),
        .north_opcode (north_opcode),
        .north_agent  (north_agent),
        .north_txn    (north_txn),
        .north_tag    (north_tag),
        .north_set    (north_set),
        .north_stamp  (north_stamp),
        .south_valid  (south_valid),
        .south_opcode (south_opcode),
        .south_agent  (south_agent),
        .south_txn    (south_txn),
        .south_tag    (south_tag),
        .south_set    (south_set),
        .south_stamp  (south_stamp)
    );

    // ========================================================================
    // Response path
    // ========================================================================

    sf_response_merge u_response_merge (
        .clk             (clk_mesh),
        .reset           (mesh_reset[11]),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .rsp_credit      (rsp_credit),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_data   (mesh_rsp_data),
        .mesh_rsp_credit (mesh_rsp_credit)
    );

    // ========================================================================
    // Back-invalidation path
    // ========================================================================

    sf_credit_manager u_credit_manager (
        .clk           (clk_mesh),
        .reset         (mesh_reset[10]),
        .bi_req_credit (bi_req_credit),
        .stamp_now     (stamp_now),
        .crd_req       (crd_req),
        .crd_stamp     (crd_stamp),
        .crd_return    (crd_return),
        .crd_grant     (crd_grant),
        .crd_recall    (crd_recall),
        .binv_valid    (binv_valid),
        .binv_pending  (binv_pending),
        .binv_full     (binv_full),
        .held_count    (held_count),
        .credit_held   (credit_held),
        .credits_free  (credits_free)
    );

    sf_binv_merge u_binv_merge (
        .clk          (clk_mesh),
        .reset        (mesh_reset[12]),
        .binv_valid   (binv_valid),
        .binv_addr    (binv_addr),
        .binv_agents  (binv_agents),
        .binv_entry   (binv_entry),
        .binv_pending (binv_pending),
        .binv_full    (binv_full),
        .bi_req_valid (bi_req_valid),
        .bi_req_data  (bi_req_data)
    );

    sf_binv_router u_binv_router (
        .clk               (clk_mesh),
        .reset             (mesh_reset[13]),
        .bi_rsp_valid      (bi_rsp_valid),
        .bi_rsp_data       (bi_rsp_data[7:0]),
        .bi_rsp_credit     (bi_rsp_credit),
        .north_bresp_valid (north_bresp_valid),
        .north_bresp_entry (north_bresp_entry),
        .south_bresp_valid (south_bresp_valid),
        .south_bresp_entry (south_bresp_entry)
    );

    // ========================================================================
    // Register block
    // ========================================================================

    sf_register_block u_register_block (
        .clk_reg       (clk_reg),
        .reset_reg     (reg_reset),
        .clk_mesh      (clk_mesh),
        .reset_mesh    (mesh_reset[14]),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr[15:2]),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .evt_ready     (evt_ready),
        .evt_lookup    (evt_lookup),
        .evt_binv      (evt_binv),
        .evt_retry     (evt_retry),
        .evt_error     (evt_error),
        .evt_error_tag (evt_error_tag),
        .evt_error_set (evt_error_set),
        .evt_error_way (evt_error_way),
        .evt_injected  (evt_injected),
        .credit_held   (credit_held),
        .held_count    (held_count),
        .credits_free  (credits_free),
        .cfg_inject    (cfg_inject)
    );

    // ========================================================================
    // Pass-through
    // ========================================================================

    sf_pass_through u_pass_through (
        .clk         (clk_mesh),
        .pt_in_data  (pt_in_data),
        .pt_out_data (pt_out_data)
    );

    // ========================================================================
    // Slices
    // ========================================================================

    // North row u_slice_0 to u_slice_3, south row u_slice_4 to u_slice_7.
    // Scan chains 8 and 9 hold the top's own registers and are stitched
    // after synthesis.
    assign scan_out[9:8] = 2'b00;

    sf_slice u_slice_0 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[0]),
        .cfg_slice_id  (3'd0),
        .cfg_inject    (cfg_inject[1:0]),
        .lkp_valid     (north_valid[0]),
        .lkp_opcode    (north_opcode),
        .lkp_agent     (north_agent),
        .lkp_txn       (north_txn),
        .lkp_tag       (north_tag),
        .lkp_set       (north_set),
        .lkp_stamp     (north_stamp),
        .lkp_credit    (lkp_credit[0]),
        .rsp_valid     (rsp_valid[0]),
        .rsp_data      (rsp_data[31:0]),
        .rsp_credit    (rsp_credit[0]),
        .binv_valid    (binv_valid[0]),
        .binv_addr     (binv_addr[34:0]),
        .binv_agents   (binv_agents[3:0]),
        .binv_entry    (binv_entry[4:0]),
        .bresp_valid   (north_bresp_valid[0]),
        .bresp_entry   (north_bresp_entry),
        .crd_req       (crd_req[0]),
        .crd_stamp     (crd_stamp[10:0]),
        .crd_return    (crd_return[0]),
        .crd_grant     (crd_grant[0]),
        .crd_recall    (crd_recall[0]),
        .evt_ready     (evt_ready[0]),
        .evt_lookup    (evt_lookup[0]),
        .evt_binv      (evt_binv[0]),
        .evt_retry     (evt_retry[0]),
        .evt_error     (evt_error[0]),
        .evt_error_tag (evt_error_tag[0]),
        .evt_error_set (evt_error_set[7:0]),
        .evt_error_way (evt_error_way[1:0]),
        .evt_injected  (evt_injected[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0]),
        .scan_out      (scan_out[0])
    );

    sf_slice u_slice_1 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[1]),
        .cfg_slice_id  (3'd1),
        .cfg_inject    (cfg_inject[3:2]),
        .lkp_valid     (north_valid[1]),
        .lkp_opcode    (north_opcode),
        .lkp_agent     (north_agent),
        .lkp_txn       (north_txn),
        .lkp_tag       (north_tag),
        .lkp_set       (north_set),
        .lkp_stamp     (north_stamp),
        .lkp_credit    (lkp_credit[1]),
        .rsp_valid     (rsp_valid[1]),
        .rsp_data      (rsp_data[63:32]),
        .rsp_credit    (rsp_credit[1]),
        .binv_valid    (binv_valid[1]),
        .binv_addr     (binv_addr[69:35]),
        .binv_agents   (binv_agents[7:4]),
        .binv_entry    (binv_entry[9:5]),
        .bresp_valid   (north_bresp_valid[1]),
        .bresp_entry   (north_bresp_entry),
        .crd_req       (crd_req[1]),
        .crd_stamp     (crd_stamp[21:11]),
        .crd_return    (crd_return[1]),
        .crd_grant     (crd_grant[1]),
        .crd_recall    (crd_recall[1]),
        .evt_ready     (evt_ready[1]),
        .evt_lookup    (evt_lookup[1]),
        .evt_binv      (evt_binv[1]),
        .evt_retry     (evt_retry[1]),
        .evt_error     (evt_error[1]),
        .evt_error_tag (evt_error_tag[1]),
        .evt_error_set (evt_error_set[15:8]),
        .evt_error_way (evt_error_way[3:2]),
        .evt_injected  (evt_injected[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1]),
        .scan_out      (scan_out[1])
    );

    sf_slice u_slice_2 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[2]),
        .cfg_slice_id  (3'd2),
        .cfg_inject    (cfg_inject[5:4]),
        .lkp_valid     (north_valid[2]),
        .lkp_opcode    (north_opcode),
        .lkp_agent     (north_agent),
        .lkp_txn       (north_txn),
        .lkp_tag       (north_tag),
        .lkp_set       (north_set),
        .lkp_stamp     (north_stamp),
        .lkp_credit    (lkp_credit[2]),
        .rsp_valid     (rsp_valid[2]),
        .rsp_data      (rsp_data[95:64]),
        .rsp_credit    (rsp_credit[2]),
        .binv_valid    (binv_valid[2]),
        .binv_addr     (binv_addr[104:70]),
        .binv_agents   (binv_agents[11:8]),
        .binv_entry    (binv_entry[14:10]),
        .bresp_valid   (north_bresp_valid[2]),
        .bresp_entry   (north_bresp_entry),
        .crd_req       (crd_req[2]),
        .crd_stamp     (crd_stamp[32:22]),
        .crd_return    (crd_return[2]),
        .crd_grant     (crd_grant[2]),
        .crd_recall    (crd_recall[2]),
        .evt_ready     (evt_ready[2]),
        .evt_lookup    (evt_lookup[2]),
        .evt_binv      (evt_binv[2]),
        .evt_retry     (evt_retry[2]),
        .evt_error     (evt_error[2]),
        .evt_error_tag (evt_error_tag[2]),
        .evt_error_set (evt_error_set[23:16]),
        .evt_error_way (evt_error_way[5:4]),
        .evt_injected  (evt_injected[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2]),
        .scan_out      (scan_out[2])
    );

    sf_slice u_slice_3 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[3]),
        .cfg_slice_id  (3'd3),
        .cfg_inject    (cfg_inject[7:6]),
        .lkp_valid     (north_valid[3]),
        .lkp_opcode    (north_opcode),
        .lkp_agent     (north_agent),
        .lkp_txn       (north_txn),
        .lkp_tag       (north_tag),
        .lkp_set       (north_set),
        .lkp_stamp     (north_stamp),
        .lkp_credit    (lkp_credit[3]),
        .rsp_valid     (rsp_valid[3]),
        .rsp_data      (rsp_data[127:96]),
        .rsp_credit    (rsp_credit[3]),
        .binv_valid    (binv_valid[3]),
        .binv_addr     (binv_addr[139:105]),
        .binv_agents   (binv_agents[15:12]),
        .binv_entry    (binv_entry[19:15]),
        .bresp_valid   (north_bresp_valid[3]),
        .bresp_entry   (north_bresp_entry),
        .crd_req       (crd_req[3]),
        .crd_stamp     (crd_stamp[43:33]),
        .crd_return    (crd_return[3]),
        .crd_grant     (crd_grant[3]),
        .crd_recall    (crd_recall[3]),
        .evt_ready     (evt_ready[3]),
        .evt_lookup    (evt_lookup[3]),
        .evt_binv      (evt_binv[3]),
        .evt_retry     (evt_retry[3]),
        .evt_error     (evt_error[3]),
        .evt_error_tag (evt_error_tag[3]),
        .evt_error_set (evt_error_set[31:24]),
        .evt_error_way (evt_error_way[7:6]),
        .evt_injected  (evt_injected[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3]),
        .scan_out      (scan_out[3])
    );

    sf_slice u_slice_4 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[4]),
        .cfg_slice_id  (3'd4),
        .cfg_inject    (cfg_inject[9:8]),
        .lkp_valid     (south_valid[0]),
        .lkp_opcode    (south_opcode),
        .lkp_agent     (south_agent),
        .lkp_txn       (south_txn),
        .lkp_tag       (south_tag),
        .lkp_set       (south_set),
        .lkp_stamp     (south_stamp),
        .lkp_credit    (lkp_credit[4]),
        .rsp_valid     (rsp_valid[4]),
        .rsp_data      (rsp_data[159:128]),
        .rsp_credit    (rsp_credit[4]),
        .binv_valid    (binv_valid[4]),
        .binv_addr     (binv_addr[174:140]),
        .binv_agents   (binv_agents[19:16]),
        .binv_entry    (binv_entry[24:20]),
        .bresp_valid   (south_bresp_valid[0]),
        .bresp_entry   (south_bresp_entry),
        .crd_req       (crd_req[4]),
        .crd_stamp     (crd_stamp[54:44]),
        .crd_return    (crd_return[4]),
        .crd_grant     (crd_grant[4]),
        .crd_recall    (crd_recall[4]),
        .evt_ready     (evt_ready[4]),
        .evt_lookup    (evt_lookup[4]),
        .evt_binv      (evt_binv[4]),
        .evt_retry     (evt_retry[4]),
        .evt_error     (evt_error[4]),
        .evt_error_tag (evt_error_tag[4]),
        .evt_error_set (evt_error_set[39:32]),
        .evt_error_way (evt_error_way[9:8]),
        .evt_injected  (evt_injected[4]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4]),
        .scan_out      (scan_out[4])
    );

    sf_slice u_slice_5 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[5]),
        .cfg_slice_id  (3'd5),
        .cfg_inject    (cfg_inject[11:10]),
        .lkp_valid     (south_valid[1]),
        .lkp_opcode    (south_opcode),
        .lkp_agent     (south_agent),
        .lkp_txn       (south_txn),
        .lkp_tag       (south_tag),
        .lkp_set       (south_set),
        .lkp_stamp     (south_stamp),
        .lkp_credit    (lkp_credit[5]),
        .rsp_valid     (rsp_valid[5]),
        .rsp_data      (rsp_data[191:160]),
        .rsp_credit    (rsp_credit[5]),
        .binv_valid    (binv_valid[5]),
        .binv_addr     (binv_addr[209:175]),
        .binv_agents   (binv_agents[23:20]),
        .binv_entry    (binv_entry[29:25]),
        .bresp_valid   (south_bresp_valid[1]),
        .bresp_entry   (south_bresp_entry),
        .crd_req       (crd_req[5]),
        .crd_stamp     (crd_stamp[65:55]),
        .crd_return    (crd_return[5]),
        .crd_grant     (crd_grant[5]),
        .crd_recall    (crd_recall[5]),
        .evt_ready     (evt_ready[5]),
        .evt_lookup    (evt_lookup[5]),
        .evt_binv      (evt_binv[5]),
        .evt_retry     (evt_retry[5]),
        .evt_error     (evt_error[5]),
        .evt_error_tag (evt_error_tag[5]),
        .evt_error_set (evt_error_set[47:40]),
        .evt_error_way (evt_error_way[11:10]),
        .evt_injected  (evt_injected[5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5]),
        .scan_out      (scan_out[5])
    );

    sf_slice u_slice_6 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[6]),
        .cfg_slice_id  (3'd6),
        .cfg_inject    (cfg_inject[13:12]),
        .lkp_valid     (south_valid[2]),
        .lkp_opcode    (south_opcode),
        .lkp_agent     (south_agent),
        .lkp_txn       (south_txn),
        .lkp_tag       (south_tag),
        .lkp_set       (south_set),
        .lkp_stamp     (south_stamp),
        .lkp_credit    (lkp_credit[6]),
        .rsp_valid     (rsp_valid[6]),
        .rsp_data      (rsp_data[223:192]),
        .rsp_credit    (rsp_credit[6]),
        .binv_valid    (binv_valid[6]),
        .binv_addr     (binv_addr[244:210]),
        .binv_agents   (binv_agents[27:24]),
        .binv_entry    (binv_entry[34:30]),
        .bresp_valid   (south_bresp_valid[2]),
        .bresp_entry   (south_bresp_entry),
        .crd_req       (crd_req[6]),
        .crd_stamp     (crd_stamp[76:66]),
        .crd_return    (crd_return[6]),
        .crd_grant     (crd_grant[6]),
        .crd_recall    (crd_recall[6]),
        .evt_ready     (evt_ready[6]),
        .evt_lookup    (evt_lookup[6]),
        .evt_binv      (evt_binv[6]),
        .evt_retry     (evt_retry[6]),
        .evt_error     (evt_error[6]),
        .evt_error_tag (evt_error_tag[6]),
        .evt_error_set (evt_error_set[55:48]),
        .evt_error_way (evt_error_way[13:12]),
        .evt_injected  (evt_injected[6]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[6]),
        .scan_out      (scan_out[6])
    );

    sf_slice u_slice_7 (
        .clk_mesh      (clk_mesh),
        .rst_mesh      (mesh_reset[7]),
        .cfg_slice_id  (3'd7),
        .cfg_inject    (cfg_inject[15:14]),
        .lkp_valid     (south_valid[3]),
        .lkp_opcode    (south_opcode),
        .lkp_agent     (south_agent),
        .lkp_txn       (south_txn),
        .lkp_tag       (south_tag),
        .lkp_set       (south_set),
        .lkp_stamp     (south_stamp),
        .lkp_credit    (lkp_credit[7]),
        .rsp_valid     (rsp_valid[7]),
        .rsp_data      (rsp_data[255:224]),
        .rsp_credit    (rsp_credit[7]),
        .binv_valid    (binv_valid[7]),
        .binv_addr     (binv_addr[279:245]),
        .binv_agents   (binv_agents[31:28]),
        .binv_entry    (binv_entry[39:35]),
        .bresp_valid   (south_bresp_valid[3]),
        .bresp_entry   (south_bresp_entry),
        .crd_req       (crd_req[7]),
        .crd_stamp     (crd_stamp[87:77]),
        .crd_return    (crd_return[7]),
        .crd_grant     (crd_grant[7]),
        .crd_recall    (crd_recall[7]),
        .evt_ready     (evt_ready[7]),
        .evt_lookup    (evt_lookup[7]),
        .evt_binv      (evt_binv[7]),
        .evt_retry     (evt_retry[7]),
        .evt_error     (evt_error[7]),
        .evt_error_tag (evt_error_tag[7]),
        .evt_error_set (evt_error_set[63:56]),
        .evt_error_way (evt_error_way[15:14]),
        .evt_injected  (evt_injected[7]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7]),
        .scan_out      (scan_out[7])
    );

endmodule
