// ============================================================================
// sf_steering.v  Lookup credits, arrival stamp and row broadcast
// ============================================================================

module sf_steering (
    input             clk,
    input             reset,

    input             head_valid,
    input      [2:0]  head_slice,
    input      [55:3] head_request,
    output            pop,

    input      [7:0]  lkp_credit,
    output reg [10:0] stamp_now,

    output reg [3:0]  north_valid,
    output reg [2:0]  north_opcode,
    output reg [1:0]  north_agent,
    output reg [15:0] north_txn,
    output reg [23:0] north_tag,
    output reg [7:0]  north_set,
    output reg [10:0] north_stamp,

    output reg [3:0]  south_valid,
    output reg [2:0]  south_opcode,
    output reg [1:0]  south_agent,
    output reg [15:0] south_txn,
    output reg [23:0] south_tag,
    output reg [7:0]  south_set,
    output reg [10:0] south_stamp
);

    // ------------------------------------------------------------------------
    // Arrival stamp
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            stamp_now <= 11'd0;
        end else begin
            stamp_now <= stamp_now + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Lookup credits of each slice
    // ------------------------------------------------------------------------

    reg  [7:0] credit_return;
    wire [7:0] slice_has_credit;
    wire [7:0] take;

    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 8'd0;
        end else begin
            credit_return <= lkp_credit;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slice
            reg [3:0] credits;

            assign slice_has_credit[k] = (credits != 4'd0);
            assign take[k] = pop & (head_slice == k);

            always @(posedge clk) begin
                if (reset) begin
                    credits <= 4'd0;
                end else begin
                    credits <= credits + {3'd0, credit_return[k]} - {3'd0, take[k]};
                end
            end
        end
    endgenerate

    // In order: a head without a credit holds back the requests behind it
    assign pop = head_valid & slice_has_credit[head_slice];

    // ------------------------------------------------------------------------
    // Broadcast registers, one for each row
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            north_valid <= 4'd0;
            south_valid <= 4'd0;
        end else begin
            north_valid <= take[3:0];
            south_valid <= take[7:4];
        end
    end

    // The fields follow the head whether or not it leaves, which keeps the
    // pop off their enables. A slice reads them only with its valid bit.
    always @(posedge clk) begin
        if (head_valid && !head_slice[2]) begin
            north_opcode <= head_request[55:53];
            north_agent  <= head_request[52:51];
            north_txn    <= head_request[50:35];
            north_tag    <= head_request[34:11];
            north_set    <= head_request[10:3];
            north_stamp  <= stamp_now;
        end
    end

    always @(posedge clk) begin
        if (head_valid && head_slice[2]) begin
            south_opcode <= head_request[55:53];
            south_agent  <= head_request[52:51];
            south_txn    <= head_request[50:35];
            south_tag    <= head_request[34:11];
            south_set    <= head_request[10:3];
            south_stamp  <= stamp_now;
        end
    end

endmodule
