// ============================================================================
// sf_way_compare.v  Way compare, parity check, victim and stage-4 register
// ============================================================================

module sf_way_compare (
    input              clk_mesh,
    input              rst_mesh,
    input              scan_en,

    // Stage 3
    input              stage3_valid,
    input              stage3_replay,
    input      [5:0]   stage3_slot,
    input              stage3_credit_replay,
    input      [63:0]  stage3_lookup,
    input              stage3_pending,
    input      [4:0]   stage3_entry,
    input              stage3_freed,
    input              stage3_older,
    input      [127:0] read_word,
    input      [2:0]   plru_bits,
    input              credit_ready,
    input              bresp_valid_in,
    input      [4:0]   bresp_entry_in,

    // Stage-4 register
    output reg         stage4_valid,
    output reg         stage4_replay,
    output reg [5:0]   stage4_slot,
    output reg         stage4_credit_replay,
    output reg [63:0]  stage4_lookup,
    output reg         stage4_pending,
    output reg [4:0]   stage4_entry,
    output reg         stage4_freed,
    output reg         stage4_older,
    output reg         stage4_write_intent,
    output reg         stage4_credit,
    output reg         stage4_hit,
    output reg [1:0]   stage4_hit_way,
    output reg         stage4_hit_change,
    output reg         stage4_poisoned,
    output reg         stage4_error,
    output reg [1:0]   stage4_error_way,
    output reg         stage4_error_tag,
    output reg         stage4_allocate,
    output reg [1:0]   stage4_allocate_way,
    output reg         stage4_replace,
    output reg [95:0]  stage4_way_tag,
    output reg [7:0]   stage4_way_state,
    output reg [15:0]  stage4_way_presence
);

    localparam STATE_INVALID   = 2'd0;
    localparam STATE_SHARED    = 2'd1;
    localparam STATE_EXCLUSIVE = 2'd2;
    localparam STATE_POISONED  = 2'd3;
    localparam POISONED_TAG    = 24'hFF_FFFF;

    wire [2:0]  opcode = stage3_lookup[2:0];
    wire [1:0]  agent  = stage3_lookup[4:3];
    wire [23:0] tag    = stage3_lookup[44:21];
    wire [3:0]  requester = 4'b0001 << agent;

    // Whether a hit on an entry would change it
    function entry_changes;
        input [2:0] op;
        input [3:0] own;
        input [1:0] state;
        input [3:0] presence;
        begin
            case (op)
                3'd0:    entry_changes = (state != STATE_SHARED) | ((presence & own) == 4'd0);
                3'd1:    entry_changes = (state != STATE_EXCLUSIVE) | (presence != own);
                3'd2:    entry_changes = (presence & own) != 4'd0;
                3'd3:    entry_changes = (state != STATE_SHARED);
                3'd4:    entry_changes = 1'b1;
                default: entry_changes = 1'b0;
            endcase
        end
    endfunction

    // Per-way checks
    wire [3:0]  hit_way;
    wire [3:0]  change_way;
    wire [3:0]  invalid_way;
    wire [3:0]  poisoned_way;
    wire [3:0]  tag_error_way;
    wire [3:0]  state_error_way;
    wire [3:0]  poison_flip_way;
    wire [95:0] way_tag;
    wire [15:0] way_presence;
    wire [7:0]  way_state;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : check
            wire [31:0] word = read_word[32 * way +: 32];

            assign way_tag[24 * way +: 24]     = word[23:0];
            assign way_state[2 * way +: 2]     = word[25:24];
            assign way_presence[4 * way +: 4]  = word[29:26];
            assign tag_error_way[way]          = ^{word[30], word[23:0]};
            assign state_error_way[way]        = ^{word[31], word[29:24]};

            // A poisoned word with one flip among its state, presence and
            // state-parity bits is repaired as a tag error, so that it stays
            // poisoned. A flip in its tag or tag parity is a tag error anyway.
            wire [6:0] state_flips = {word[31], word[29:24]} ^ {1'b0, 4'd0, STATE_POISONED};
            assign poison_flip_way[way] = (word[23:0] == POISONED_TAG) & !word[30]
                                        & (state_flips != 7'd0)
                                        & ((state_flips & (state_flips - 7'd1)) == 7'd0);
            assign invalid_way[way]            = (word[25:24] == STATE_INVALID);
            assign poisoned_way[way]           = (word[25:24] == STATE_POISONED);
            assign hit_way[way]                = (word[24] ^ word[25]) & (word[23:0] == tag);
            assign change_way[way]             = entry_changes(opcode, requester, word[25:24], word[29:26]);
        end
    endgenerate

    // Lowest of the flagged ways, way 3 when none of the others is flagged
    function [1:0] lowest_way;
        input [2:0] flags;
        begin
            if (flags[0]) begin
                lowest_way = 2'd0;
            end else if (flags[1]) begin
                lowest_way = 2'd1;
            end else if (flags[2]) begin
                lowest_way = 2'd2;
            end else begin
                lowest_way = 2'd3;
            end
        end
    endfunction

    // Parity
    wire [3:0] error_way_flags = tag_error_way | state_error_way;
    wire       error           = |error_way_flags;
    wire [1:0] error_way       = lowest_way(error_way_flags[2:0]);

    // Hit
    wire       hit            = |hit_way;
    wire [1:0] hit_way_number = lowest_way(hit_way[2:0]);

    // Allocation: lowest invalid way, else the pLRU victim, else the lowest
    // way that is not poisoned
    wire       allocatable     = !(&poisoned_way);
    wire       any_invalid     = |invalid_way;
    wire [1:0] victim          = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};
    wire [1:0] allocate_way    = any_invalid        ? lowest_way(invalid_way[2:0])
                               : poisoned_way[victim] ? lowest_way(~poisoned_way[2:0])
                               : victim;
    wire       allocate_opcode = (opcode == 3'd0) | (opcode == 3'd1);

    // Write intent, with the link credit decided for this lookup. A state
    // error and a replacement miss write only with a credit.
    wire error_tag_way = tag_error_way[error_way] | poison_flip_way[error_way];
    wire allocate      = allocate_opcode & allocatable;
    wire write_intent  = stage3_valid & !stage3_pending & !stage3_older
                       & (error ? (error_tag_way | credit_ready)
                                : hit ? (|(hit_way & change_way))
                                      : (allocate & (any_invalid | credit_ready)));

    // Stage-4 register
    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            stage4_valid        <= 1'b0;
            stage4_write_intent <= 1'b0;
        end else begin
            stage4_valid        <= stage3_valid;
            stage4_write_intent <= write_intent;
        end
    end

    // The bank loads with every stage-3 lookup, so its load enable is taken
    // by a clock gate in place of a multiplexer on each bit
    wire stage4_clk;

    sf_clock_gate u_stage4_gate (
        .clk         (clk_mesh),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        stage4_replay          <= stage3_replay;
        stage4_slot            <= stage3_slot;
        stage4_credit_replay   <= stage3_credit_replay;
        stage4_lookup          <= stage3_lookup;
        stage4_pending         <= stage3_pending;
        stage4_entry           <= stage3_entry;
        stage4_freed           <= stage3_freed | (bresp_valid_in & (bresp_entry_in == stage3_entry));
        stage4_older           <= stage3_older;
        stage4_hit             <= hit;
        stage4_hit_way         <= hit_way_number;
        stage4_hit_change      <= |(hit_way & change_way);
        stage4_poisoned        <= |poisoned_way;
        stage4_error           <= error;
        stage4_error_way       <= error_way;
        stage4_error_tag       <= error_tag_way;
        stage4_credit          <= credit_ready;
        stage4_allocate        <= allocate;
        stage4_allocate_way    <= allocate_way;
        stage4_replace         <= !any_invalid;
        stage4_way_tag         <= way_tag;
        stage4_way_state       <= way_state;
        stage4_way_presence    <= way_presence;
    end

endmodule
