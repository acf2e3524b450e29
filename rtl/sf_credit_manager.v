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

    input      [7:0]  binv_valid,
    input      [7:0]  binv_pending,
    input      [7:0]  binv_full,
    output     [15:0] held_count,
    output     [7:0]  credit_held,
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
    reg [7:0]  arrived;

    always @(posedge clk) begin
        if (reset) begin
            link_credit <= 1'b0;
            ask         <= 8'd0;
            returned    <= 8'd0;
            arrived     <= 8'd0;
        end else begin
            link_credit <= bi_req_credit;
            ask         <= crd_req;
            returned    <= crd_return;
            arrived     <= binv_valid;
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

    // An ask formed after the slice saw a grant arrives here at the fifth
    // edge after the grant (grant register, the slice's pin register, its
    // held count, its ask register and the input register), so a slice's ask
    // is not live in the four cycles after a grant to it. A slice is eligible
    // while its held credits and its entries in the merge are fewer than two,
    // which keeps the merge within its two entries for each slice. A reserve
    // goes to the lowest eligible slice that holds none.
    reg  [7:0] granted_1;
    reg  [7:0] granted_2;
    reg  [7:0] granted_3;

    wire [7:0] live  = ask & ~crd_grant & ~granted_1 & ~granted_2 & ~granted_3;
    wire [7:0] room;
    wire [7:0] empty;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_room
            wire [1:0] held = held_count[2*k +: 2];

            assign room[k]  = ((held == 2'd0) & ~binv_full[k]) | ((held == 2'd1) & ~binv_pending[k]);
            assign empty[k] = (held == 2'd0) & ~binv_full[k];
        end
    endgenerate

    wire       any_ask   = |ask;
    wire       pool_open = |credits_free;
    wire [7:0] eligible  = live & room;
    wire [7:0] reserve   = empty & (~empty + 8'd1);

    reg  [7:0] oldest;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            oldest[i] = eligible[i] & (&(~eligible | beats[i*8 +: 8]));
        end
    end

    // The pool follows the eligible set, which keeps the age compare off its
    // path
    wire [7:0] grant     = pool_open ? (any_ask ? oldest : reserve) : 8'd0;
    wire       grant_any = pool_open & (any_ask ? (|eligible) : (|empty));

    always @(posedge clk) begin
        if (reset) begin
            crd_grant  <= 8'd0;
            crd_recall <= 8'd0;
            granted_1  <= 8'd0;
            granted_2  <= 8'd0;
            granted_3  <= 8'd0;
        end else begin
            crd_grant  <= grant;
            crd_recall <= {8{any_ask}};
            granted_1  <= crd_grant;
            granted_2  <= granted_1;
            granted_3  <= granted_2;
        end
    end

    // ------------------------------------------------------------------------
    // Held counts and free pool
    // ------------------------------------------------------------------------

    // A held credit ends when its back-invalidation reaches the merge or when
    // the slice returns it.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_count
            reg [1:0] held;

            always @(posedge clk) begin
                if (reset) begin
                    held <= 2'd0;
                end else begin
                    held <= held + {1'b0, grant[k]} - {1'b0, arrived[k]} - {1'b0, returned[k]};
                end
            end

`ifndef SYNTHESIS
            // Held count out of range
            // Checked from the first reset on, because gate-level runs start
            // from random register contents
            initial begin
                wait (reset);
                forever begin
                    @(posedge clk);
                    if (!reset && ({1'b0, held} + {2'd0, grant[k]} < {2'd0, arrived[k]} + {2'd0, returned[k]})) begin
                        $error("sf_credit_manager: held credits of slice %0d go below 0", k);
                    end
                    if (!reset && ({1'b0, held} + {2'd0, grant[k]} - {2'd0, arrived[k]} - {2'd0, returned[k]} > 3'd2)) begin
                        $error("sf_credit_manager: held credits of slice %0d go above 2", k);
                    end
                end
            end
`endif

            assign held_count[2*k +: 2] = held;
            assign credit_held[k]       = (held != 2'd0);
        end
    endgenerate

    reg [3:0] returned_count;

    always @(*) begin
        returned_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            returned_count = returned_count + {3'd0, returned[i]};
        end
    end

    wire [7:0] pool_incoming = credits_free + {7'd0, link_credit} + {4'd0, returned_count};

`ifndef SYNTHESIS
    // Grant from an empty pool
    // Checked from the first reset on, because gate-level runs start
    // from random register contents
    initial begin
        wait (reset);
        forever begin
            @(posedge clk);
            if (!reset && (grant != 8'd0) && (credits_free == 8'd0)) begin
                $error("sf_credit_manager: credit granted from an empty pool");
            end
        end
    end
`endif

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
