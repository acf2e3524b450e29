// ============================================================================
// sf_credit_manager.v  Link credit pool, reserve and age-ordered grants
// ============================================================================

module sf_credit_manager (
    input             clk,
    input             reset,

    input             bi_req_credit,
    input      [10:0] stamp_now,

    input      [7:0]  crd_req,
    input      [87:0] crd_stamp,
    input      [7:0]  crd_return,
    output reg [7:0]  crd_grant,
    output reg [7:0]  crd_recall,

    input      [7:0]  binv_pending,
    output reg [7:0]  credit_held,
    output reg [7:0]  credits_free
);

    integer i;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        link_credit;
    reg [7:0]  ask;
    reg [87:0] ask_stamp;
    reg [7:0]  returned;

    always @(posedge clk) begin
        if (reset) begin
            link_credit <= 1'b0;
            ask         <= 8'd0;
            returned    <= 8'd0;
        end else begin
            link_credit <= bi_req_credit;
            ask         <= crd_req;
            returned    <= crd_return;
        end
    end

    always @(posedge clk) begin
        ask_stamp <= crd_stamp;
    end

    // ------------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------------

    // The age is (now - stamp) mod 2048. Two ages compare as their stamps do
    // unless exactly one of them has wrapped past zero (stamp above now), and
    // that one is then the older. This needs no subtraction, so every pair is
    // compared at once and the pick is one level of AND-OR after it. Bit 8a+b
    // of beats says that slice a wins over slice b, ties to the lower slice.
    wire [7:0]  wrapped;
    wire [63:0] beats;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_wrap
            assign wrapped[a] = (ask_stamp[a*11 +: 11] > stamp_now);
        end

        for (a = 0; a < 8; a = a + 1) begin : g_row
            for (b = 0; b < 8; b = b + 1) begin : g_column
                if (a < b) begin : g_lower
                    wire stamp_earlier = (ask_stamp[a*11 +: 11] <= ask_stamp[b*11 +: 11]);
                    assign beats[a*8+b] = (wrapped[a] & ~wrapped[b]) | (~(wrapped[a] ^ wrapped[b]) & stamp_earlier);
                end else if (a > b) begin : g_upper
                    assign beats[a*8+b] = ~beats[b*8+a];
                end else begin : g_self
                    assign beats[a*8+b] = 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    wire       any_ask   = |ask;
    wire       pool_open = |credits_free;
    wire [7:0] free_slot = ~credit_held & ~binv_pending;
    wire [7:0] eligible  = ask & free_slot;
    wire [7:0] reserve   = free_slot & (~free_slot + 8'd1);

    reg  [7:0] oldest;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            oldest[i] = eligible[i] & (&(~eligible | beats[i*8 +: 8]));
        end
    end

    wire [7:0] grant     = pool_open ? (any_ask ? oldest : reserve) : 8'd0;
    wire       grant_any = |grant;

    always @(posedge clk) begin
        if (reset) begin
            crd_grant  <= 8'd0;
            crd_recall <= 8'd0;
        end else begin
            crd_grant  <= grant;
            crd_recall <= {8{any_ask}};
        end
    end

    // ------------------------------------------------------------------------
    // Held flags and free pool
    // ------------------------------------------------------------------------

    // A held credit ends when its back-invalidation fills the slice's merge
    // register or when the slice returns it.
    always @(posedge clk) begin
        if (reset) begin
            credit_held <= 8'd0;
        end else begin
            credit_held <= grant | (credit_held & ~binv_pending & ~returned);
        end
    end

    reg [3:0] returned_count;

    always @(*) begin
        returned_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            returned_count = returned_count + {3'd0, returned[i]};
        end
    end

    wire [7:0] pool_incoming = credits_free + {7'd0, link_credit} + {4'd0, returned_count};

    always @(posedge clk) begin
        if (reset) begin
            credits_free <= 8'd0;
        end else if (grant_any) begin
            credits_free <= pool_incoming - 8'd1;
        end else begin
            credits_free <= pool_incoming;
        end
    end

endmodule
