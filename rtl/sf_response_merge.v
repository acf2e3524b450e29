// ============================================================================
// sf_response_merge.v  Slice response queues, merge and mesh output
// ============================================================================

module sf_response_merge (
    input              clk,
    input              reset,

    input      [7:0]   rsp_valid,
    input      [255:0] rsp_data,
    output     [7:0]   rsp_credit,

    output reg         mesh_rsp_valid,
    output     [31:0]  mesh_rsp_data,
    input              mesh_rsp_credit
);

    integer i;

    // ------------------------------------------------------------------------
    // Queue of each slice
    // ------------------------------------------------------------------------

    // Bits 31:27 of the response word are reserved and are not stored.
    wire [7:0]   queue_ready;
    wire [7:0]   queue_urgent;
    wire [215:0] queue_head;
    wire [7:0]   grant;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slice
            reg [26:0] entry [0:3];
            reg [1:0]  write_pointer;
            reg [1:0]  read_pointer;
            reg [2:0]  count;
            reg [2:0]  credits_owed;
            reg        credit;

            // Written straight from the slice pins
            always @(posedge clk) begin
                if (rsp_valid[k]) begin
                    entry[write_pointer] <= rsp_data[k*32 +: 27];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    count         <= 3'd0;
                end else begin
                    if (rsp_valid[k]) begin
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (grant[k]) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                    count <= count + {2'd0, rsp_valid[k]} - {2'd0, grant[k]};
                end
            end

            // Four credits after reset, then one for each entry that leaves
            always @(posedge clk) begin
                if (reset) begin
                    credits_owed <= 3'd4;
                    credit       <= 1'b0;
                end else begin
                    credit <= grant[k] | (credits_owed != 3'd0);
                    if (!grant[k] && credits_owed != 3'd0) begin
                        credits_owed <= credits_owed - 3'd1;
                    end
                end
            end

            assign queue_ready[k]          = (count != 3'd0);
            assign queue_urgent[k]         = (count >= 3'd3);
            assign queue_head[k*27 +: 27]  = entry[read_pointer];
            assign rsp_credit[k]           = credit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin merge
    // ------------------------------------------------------------------------

    reg  [7:0]  priority_mask;
    reg  [7:0]  urgent_mask;
    reg         urgent_turn;
    reg         merge_valid;
    reg  [26:0] merge_data;
    reg  [2:0]  output_count;

    // At one lookup per cycle the plain round-robin can leave a slice with
    // three or four responses queued and no response credit, and the
    // in-order steering then refuses requests behind it. Every other grant
    // is made among such queues only, with a pointer of its own, so the
    // plain round-robin still serves every ready queue on the other grants
    // and an uncontended response is never delayed. The turn follows grants,
    // not cycles, because mesh credits at an even period would otherwise
    // give every grant to the full queues.
    wire       any_urgent     = (queue_urgent != 8'd0);
    wire       urgent_pick    = urgent_turn & any_urgent;
    wire [7:0] candidates     = urgent_pick ? queue_urgent : queue_ready;
    wire [7:0] masked_request = candidates & (urgent_pick ? urgent_mask : priority_mask);
    wire [7:0] masked_first   = masked_request & (~masked_request + 8'd1);
    wire [7:0] plain_first    = candidates & (~candidates + 8'd1);
    wire [7:0] pick           = (masked_request != 8'd0) ? masked_first : plain_first;

    // Room is judged before this cycle's launch, so the merge register can
    // always be pushed next cycle even if no mesh credit arrives.
    wire merge_room = ({1'b0, output_count} + {3'd0, merge_valid}) <= 4'd3;

    assign grant = merge_room ? pick : 8'd0;

    reg [26:0] merge_selected;

    always @(*) begin
        merge_selected = 27'd0;
        for (i = 0; i < 8; i = i + 1) begin
            merge_selected = merge_selected | ({27{grant[i]}} & queue_head[i*27 +: 27]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            priority_mask <= 8'd0;
            urgent_mask   <= 8'd0;
            urgent_turn   <= 1'b0;
            merge_valid   <= 1'b0;
        end else begin
            if (grant != 8'd0) begin
                urgent_turn <= ~urgent_turn;
            end
            if ((grant != 8'd0) & urgent_pick) begin
                urgent_mask <= ~(grant | (grant - 8'd1));
            end
            if ((grant != 8'd0) & ~urgent_pick) begin
                priority_mask <= ~(grant | (grant - 8'd1));
            end
            merge_valid <= (grant != 8'd0);
        end
    end

    always @(posedge clk) begin
        if (grant != 8'd0) begin
            merge_data <= merge_selected;
        end
    end

    // ------------------------------------------------------------------------
    // Output queue and mesh credits
    // ------------------------------------------------------------------------

    reg [26:0] output_entry [0:3];
    reg [1:0]  output_write;
    reg [1:0]  output_read;
    reg        mesh_credit_return;
    reg [7:0]  mesh_credits;
    reg [26:0] mesh_rsp_word;

    wire output_empty = (output_count == 3'd0);
    wire launch       = (merge_valid | ~output_empty) & (mesh_credits != 8'd0);
    wire output_pop   = launch & ~output_empty;
    wire output_push  = merge_valid & ~(launch & output_empty);

    always @(posedge clk) begin
        if (output_push) begin
            output_entry[output_write] <= merge_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            output_write <= 2'd0;
            output_read  <= 2'd0;
            output_count <= 3'd0;
        end else begin
            if (output_push) begin
                output_write <= output_write + 2'd1;
            end
            if (output_pop) begin
                output_read <= output_read + 2'd1;
            end
            output_count <= output_count + {2'd0, output_push} - {2'd0, output_pop};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            mesh_credit_return <= 1'b0;
            mesh_credits       <= 8'd0;
        end else begin
            mesh_credit_return <= mesh_rsp_credit;
            mesh_credits       <= mesh_credits + {7'd0, mesh_credit_return} - {7'd0, launch};
        end
    end

    // Output register
    always @(posedge clk) begin
        if (reset) begin
            mesh_rsp_valid <= 1'b0;
        end else begin
            mesh_rsp_valid <= launch;
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            mesh_rsp_word <= output_empty ? merge_data : output_entry[output_read];
        end
    end

    assign mesh_rsp_data = {5'd0, mesh_rsp_word};

endmodule
