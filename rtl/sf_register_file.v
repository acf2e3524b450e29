// ============================================================================
// sf_register_file.v  Control registers, error log and event counters
// ============================================================================

module sf_register_file (
    input             clk,
    input             reset,

    input             request_level,
    input             access_write,
    input      [15:2] access_address,
    input      [31:0] access_data,
    output reg        acknowledge_level,
    output reg [31:0] read_data,

    input      [7:0]  evt_ready,
    input      [7:0]  evt_lookup,
    input      [7:0]  evt_binv,
    input      [7:0]  evt_retry,
    input      [7:0]  evt_error,
    input      [7:0]  evt_error_tag,
    input      [63:0] evt_error_set,
    input      [15:0] evt_error_way,
    input      [7:0]  evt_injected,
    input      [7:0]  credit_held,
    input      [15:0] held_count,
    input      [7:0]  credits_free,
    output     [15:0] cfg_inject
);

    integer i;

    function [3:0] count_ones;
        input [7:0] bits;
        integer n;
        begin
            count_ones = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                count_ones = count_ones + {3'd0, bits[n]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire request_seen;

    sf_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // A request still high after a mesh reset is performed again
    wire perform = request_seen & ~acknowledge_level;

    always @(posedge clk) begin
        if (reset) begin
            acknowledge_level <= 1'b0;
        end else if (perform) begin
            acknowledge_level <= 1'b1;
        end else if (!request_seen) begin
            acknowledge_level <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire in_block      = (access_address[15:6] == 10'd0);
    wire write_access  = perform & access_write & in_block;
    wire write_scratch = write_access & (access_address[5:2] == 4'h1);
    wire write_inject  = write_access & (access_address[5:2] == 4'h3);
    wire write_log     = write_access & (access_address[5:2] == 4'h4);
    wire clear_errors  = write_access & (access_address[5:2] == 4'h5);
    wire clear_lookups = write_access & (access_address[5:2] == 4'h6);
    wire clear_binvs   = write_access & (access_address[5:2] == 4'h7);
    wire clear_retries = write_access & (access_address[5:2] == 4'h8);

    // ------------------------------------------------------------------------
    // Slice events
    // ------------------------------------------------------------------------

    reg [7:0]  slice_ready;
    reg [7:0]  lookup_event;
    reg [7:0]  binv_event;
    reg [7:0]  retry_event;
    reg [7:0]  error_event;
    reg [7:0]  injected_event;
    reg [7:0]  error_tag;
    reg [63:0] error_set;
    reg [15:0] error_way;

    // Ready is kept once seen, so a level and a pulse both serve
    always @(posedge clk) begin
        if (reset) begin
            slice_ready    <= 8'd0;
            lookup_event   <= 8'd0;
            binv_event     <= 8'd0;
            retry_event    <= 8'd0;
            error_event    <= 8'd0;
            injected_event <= 8'd0;
        end else begin
            slice_ready    <= slice_ready | evt_ready;
            lookup_event   <= evt_lookup;
            binv_event     <= evt_binv;
            retry_event    <= evt_retry;
            error_event    <= evt_error;
            injected_event <= evt_injected;
        end
    end

    always @(posedge clk) begin
        error_tag <= evt_error_tag;
        error_set <= evt_error_set;
        error_way <= evt_error_way;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [31:0] error_count;
    reg [31:0] lookup_count;
    reg [31:0] binv_count;
    reg [31:0] retry_count;

    // A clear drops the old value but keeps the events of its own cycle
    always @(posedge clk) begin
        if (reset) begin
            error_count  <= 32'd0;
            lookup_count <= 32'd0;
            binv_count   <= 32'd0;
            retry_count  <= 32'd0;
        end else begin
            error_count  <= (clear_errors  ? 32'd0 : error_count)  + {28'd0, count_ones(error_event)};
            lookup_count <= (clear_lookups ? 32'd0 : lookup_count) + {28'd0, count_ones(lookup_event)};
            binv_count   <= (clear_binvs   ? 32'd0 : binv_count)   + {28'd0, count_ones(binv_event)};
            retry_count  <= (clear_retries ? 32'd0 : retry_count)  + {28'd0, count_ones(retry_event)};
        end
    end

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------

    reg        log_valid;
    reg        log_kind;
    reg [2:0]  log_slice;
    reg [7:0]  log_set;
    reg [1:0]  log_way;

    // Lowest slice first among errors of one cycle
    wire [7:0] error_first = error_event & (~error_event + 8'd1);
    wire       log_clear   = write_log & access_data[0];
    wire       log_capture = (error_event != 8'd0) & (~log_valid | log_clear);

    reg        first_tag;
    reg [7:0]  first_set;
    reg [1:0]  first_way;

    always @(*) begin
        first_tag   = 1'b0;
        first_set   = 8'd0;
        first_way   = 2'd0;
        for (i = 0; i < 8; i = i + 1) begin
            first_tag   = first_tag   | (error_first[i] & error_tag[i]);
            first_set   = first_set   | ({8{error_first[i]}} & error_set[i*8 +: 8]);
            first_way   = first_way   | ({2{error_first[i]}} & error_way[i*2 +: 2]);
        end
    end

    wire [2:0] first_slice;

    assign first_slice[0] = |(error_first & 8'b1010_1010);
    assign first_slice[1] = |(error_first & 8'b1100_1100);
    assign first_slice[2] = |(error_first & 8'b1111_0000);

    always @(posedge clk) begin
        if (reset) begin
            log_valid <= 1'b0;
            log_kind  <= 1'b0;
            log_slice <= 3'd0;
            log_set   <= 8'd0;
            log_way   <= 2'd0;
        end else if (log_capture) begin
            log_valid <= 1'b1;
            log_kind  <= ~first_tag;
            log_slice <= first_slice;
            log_set   <= first_set;
            log_way   <= first_way;
        end else if (log_clear) begin
            log_valid <= 1'b0;
            log_kind  <= 1'b0;
            log_slice <= 3'd0;
            log_set   <= 8'd0;
            log_way   <= 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Scratch and injection
    // ------------------------------------------------------------------------

    reg [31:0] scratch;
    reg [2:0]  inject_slice;
    reg [1:0]  inject_kind;
    reg        inject_armed;
    reg [2:0]  inject_settle;
    reg        inject_repeat;
    reg        inject_drop;

    always @(posedge clk) begin
        if (reset) begin
            scratch <= 32'd0;
        end else if (write_scratch) begin
            scratch <= access_data;
        end
    end

    // The armed slice clears the flag with its own injected pulse. A slice
    // can still apply the earlier arm up to three cycles after an INJECT
    // write, and its pulse arrives two cycles later, so pulses are ignored
    // for five cycles after the write to keep the new arm.
    always @(posedge clk) begin
        if (reset) begin
            inject_slice <= 3'd0;
            inject_kind  <= 2'd0;
            inject_armed <= 1'b0;
        end else if (write_inject) begin
            inject_slice <= access_data[2:0];
            inject_kind  <= access_data[4:3];
            inject_armed <= access_data[8];
        end else if (injected_event[inject_slice] & (inject_settle == 3'd0)) begin
            inject_armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            inject_settle <= 3'd0;
        end else if (write_inject) begin
            inject_settle <= 3'd5;
        end else if (inject_settle != 3'd0) begin
            inject_settle <= inject_settle - 3'd1;
        end
    end

    // A write that repeats the arm in force leaves the slice's level as it
    // was. If the slice applied that arm in the ignored cycles, the level is
    // dropped for one cycle, so that the slice takes the new arm.
    wire inject_repeats = access_data[8] & inject_armed
                        & (access_data[2:0] == inject_slice) & (access_data[4:3] == inject_kind);
    wire applied_late   = injected_event[inject_slice]
                        & ((write_inject & inject_repeats) | ((inject_settle != 3'd0) & inject_repeat));

    always @(posedge clk) begin
        if (reset) begin
            inject_repeat <= 1'b0;
            inject_drop   <= 1'b0;
        end else begin
            if (write_inject) begin
                inject_repeat <= inject_repeats;
            end
            inject_drop <= applied_late;
        end
    end

    // Kinds 0 and 3 arm nothing
    wire inject_active = inject_armed & (inject_kind[0] ^ inject_kind[1]) & !inject_drop;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slice
            reg [1:0] inject_level;

            always @(posedge clk) begin
                if (reset) begin
                    inject_level <= 2'd0;
                end else if (inject_active && inject_slice == k) begin
                    inject_level <= inject_kind;
                end else begin
                    inject_level <= 2'd0;
                end
            end

            assign cfg_inject[k*2 +: 2] = inject_level;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (access_address)
            14'h0:   read_value = 32'h5346_0001;
            14'h1:   read_value = scratch;
            14'h2:   read_value = {16'd0, credit_held, slice_ready};
            14'h3:   read_value = {23'd0, inject_armed, 3'd0, inject_kind, inject_slice};
            14'h4:   read_value = {17'd0, log_way, log_set, log_slice, log_kind, log_valid};
            14'h5:   read_value = error_count;
            14'h6:   read_value = lookup_count;
            14'h7:   read_value = binv_count;
            14'h8:   read_value = retry_count;
            14'h9:   read_value = {8'd0, held_count, credits_free};
            default: read_value = 32'd0;
        endcase
    end

    // Held while the acknowledge is high, so it crosses without a synchronizer
    always @(posedge clk) begin
        if (perform) begin
            read_data <= read_value;
        end
    end

endmodule
