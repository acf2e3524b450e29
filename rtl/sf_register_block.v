// ============================================================================
// sf_register_block.v  Register port, crossing and register file
// ============================================================================

module sf_register_block (
    input         clk_reg,
    input         reset_reg,
    input         clk_mesh,
    input         reset_mesh,

    input         reg_req,
    input         reg_write,
    input  [15:2] reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,

    input  [7:0]  evt_ready,
    input  [7:0]  evt_lookup,
    input  [7:0]  evt_binv,
    input  [7:0]  evt_retry,
    input  [7:0]  evt_error,
    input  [7:0]  evt_error_tag,
    input  [63:0] evt_error_set,
    input  [15:0] evt_error_way,
    input  [7:0]  evt_injected,
    input  [7:0]  credit_held,
    input  [15:0] held_count,
    input  [7:0]  credits_free,
    output [15:0] cfg_inject
);

    // Register clock to mesh clock
    wire        request_level;
    wire        access_write;
    wire [15:2] access_address;
    wire [31:0] access_data;

    // Mesh clock to register clock
    wire        acknowledge_level;
    wire [31:0] read_data;

    sf_register_port u_register_port (
        .clk               (clk_reg),
        .reset             (reset_reg),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .request_level     (request_level),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .acknowledge_level (acknowledge_level),
        .read_data         (read_data)
    );

    sf_register_file u_register_file (
        .clk               (clk_mesh),
        .reset             (reset_mesh),
        .request_level     (request_level),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .acknowledge_level (acknowledge_level),
        .read_data         (read_data),
        .evt_ready         (evt_ready),
        .evt_lookup        (evt_lookup),
        .evt_binv          (evt_binv),
        .evt_retry         (evt_retry),
        .evt_error         (evt_error),
        .evt_error_tag     (evt_error_tag),
        .evt_error_set     (evt_error_set),
        .evt_error_way     (evt_error_way),
        .evt_injected      (evt_injected),
        .credit_held       (credit_held),
        .held_count        (held_count),
        .credits_free      (credits_free),
        .cfg_inject        (cfg_inject)
    );

endmodule
