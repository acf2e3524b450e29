// ============================================================================
// sf_register_port.v  Register port handshake on the register clock
// ============================================================================

module sf_register_port (
    input             clk,
    input             reset,

    input             reg_req,
    input             reg_write,
    input      [15:2] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    output reg        request_level,
    output reg        access_write,
    output reg [15:2] access_address,
    output reg [31:0] access_data,
    input             acknowledge_level,
    input      [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    reg  request_seen;
    wire acknowledge_seen;

    sf_sync u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_seen)
    );

    // A new access waits until the mesh side has dropped the acknowledge of
    // the last one, which after a reset of either side may still be high.
    wire accept   = request_seen & ~request_level & ~reg_ack & ~acknowledge_seen;
    wire complete = request_level & acknowledge_seen;

    always @(posedge clk) begin
        if (reset) begin
            request_seen  <= 1'b0;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
        end else begin
            request_seen <= reg_req;
            if (accept) begin
                request_level <= 1'b1;
            end else if (complete) begin
                request_level <= 1'b0;
            end
            if (complete) begin
                reg_ack <= 1'b1;
            end else if (!request_seen) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held access and read data
    // ------------------------------------------------------------------------

    // The host holds these inputs until reg_ack rises, so they are taken
    // straight from the ports when the access is accepted.
    always @(posedge clk) begin
        if (accept) begin
            access_write   <= reg_write;
            access_address <= reg_addr;
            access_data    <= reg_wdata;
        end
    end

    // Read data is held by the mesh side while its acknowledge is high
    always @(posedge clk) begin
        if (complete) begin
            reg_rdata <= read_data;
        end
    end

endmodule
