// ============================================================================
// sf_update.v  Lookup outcome, new entry, response and writes
// ============================================================================

module sf_update (
    input         clk_mesh,
    input         rst_mesh,
    input  [2:0]  cfg_slice_id,
    input  [1:0]  inject_in,

    // Stage-4 register
    input         stage4_valid,
    input  [52:0] stage4_lookup,
    input         stage4_pending,
    input  [4:0]  stage4_entry,
    input         stage4_freed,
    input         stage4_older,
    input         stage4_hit,
    input  [1:0]  stage4_hit_way,
    input         stage4_hit_change,
    input         stage4_poisoned,
    input         stage4_error,
    input  [1:0]  stage4_error_way,
    input         stage4_error_tag,
    input         stage4_allocate,
    input  [1:0]  stage4_allocate_way,
    input         stage4_replace,
    input  [95:0] stage4_way_tag,
    input  [7:0]  stage4_way_state,
    input  [15:0] stage4_way_presence,

    // Credit, tracker and responses from the link
    input         credit_ok,
    input         bresp_valid_in,
    input  [4:0]  bresp_entry_in,

    // Tag write
    output [3:0]  tag_write_way,
    output [31:0] tag_write_word,

    // pLRU touch
    output        plru_touch,
    output [1:0]  plru_way,

    // Outcome
    output        complete,
    output        retry,
    output        retry_tracker_wait,
    output        retry_credit_wait,
    output        binv_send,
    output [34:0] binv_addr,
    output [3:0]  binv_agents,
    output [26:0] response_word,
    output        repair,
    output        injected
);

    localparam STATE_INVALID   = 2'd0;
    localparam STATE_SHARED    = 2'd1;
    localparam STATE_EXCLUSIVE = 2'd2;
    localparam POISONED_WORD   = 32'h03FF_FFFF;

    wire [2:0]  opcode    = stage4_lookup[2:0];
    wire [1:0]  agent     = stage4_lookup[4:3];
    wire [15:0] txn       = stage4_lookup[20:5];
    wire [23:0] tag       = stage4_lookup[44:21];
    wire [7:0]  set       = stage4_lookup[52:45];
    wire [3:0]  requester = 4'b0001 << agent;
    wire        reads     = (opcode == 3'd0) | (opcode == 3'd1);

    // Outcome, in order of priority
    wire blocked       = stage4_pending | stage4_older;
    wire repair_tag    = !blocked & stage4_error & stage4_error_tag;
    wire repair_state  = !blocked & stage4_error & !stage4_error_tag;
    wire allocate      = !blocked & !stage4_error & !stage4_hit & stage4_allocate;
    wire replace       = allocate & stage4_replace;
    wire needs_credit  = repair_state | replace;
    wire credit_missed = needs_credit & !credit_ok;

    assign retry     = stage4_valid & (blocked | stage4_error | credit_missed);
    assign complete  = stage4_valid & !retry;
    assign binv_send = stage4_valid & needs_credit & credit_ok;
    assign repair    = stage4_valid & (repair_tag | (repair_state & credit_ok));

    // Retry flags. A tracker entry that is freed while the lookup is on its
    // way here no longer holds it.
    assign retry_tracker_wait = stage4_pending & !stage4_freed
                              & !(bresp_valid_in & (bresp_entry_in == stage4_entry));
    assign retry_credit_wait  = credit_missed;

    // Entry before the request, as seen by the opcode table
    wire [1:0] hit_state    = stage4_way_state[2 * stage4_hit_way +: 2];
    wire [3:0] hit_presence = stage4_way_presence[4 * stage4_hit_way +: 4];
    wire [1:0] prior        = stage4_hit ? hit_state : STATE_INVALID;
    wire [3:0] presence     = stage4_hit ? hit_presence : 4'd0;
    wire       exclusive = (prior == STATE_EXCLUSIVE);

    // New entry and snoop vector
    reg [1:0] new_state;
    reg [3:0] new_presence;
    reg [3:0] snoop;

    always @(*) begin
        case (opcode)
            3'd0: begin
                new_state    = STATE_SHARED;
                new_presence = presence | requester;
                snoop        = exclusive ? (presence & ~requester) : 4'd0;
            end
            3'd1: begin
                new_state    = STATE_EXCLUSIVE;
                new_presence = requester;
                snoop        = presence & ~requester;
            end
            3'd2: begin
                new_state    = ((presence & ~requester) == 4'd0) ? STATE_INVALID : prior;
                new_presence = presence & ~requester;
                snoop        = 4'd0;
            end
            3'd3: begin
                new_state    = STATE_SHARED;
                new_presence = presence;
                snoop        = exclusive ? presence : 4'd0;
            end
            3'd4: begin
                new_state    = STATE_INVALID;
                new_presence = 4'd0;
                snoop        = presence;
            end
            default: begin
                new_state    = prior;
                new_presence = presence;
                snoop        = 4'd0;
            end
        endcase
    end

    // Tag write. A tag error leaves a poisoned way, a state error an invalid
    // way, both with good parity.
    wire [1:0]  write_way = stage4_error ? stage4_error_way
                          : stage4_hit   ? stage4_hit_way
                          : stage4_allocate_way;
    wire        write     = stage4_valid
                          & (repair_tag | (repair_state & credit_ok)
                             | (complete & (stage4_hit ? stage4_hit_change : allocate)));
    wire [31:0] entry_word = {^{new_presence, new_state}, ^tag, new_presence, new_state, tag};
    wire [31:0] clean_word = repair_tag   ? POISONED_WORD
                           : repair_state ? 32'h0000_0000
                           : entry_word;

    // Parity injection. Every change of the request level sets the armed
    // kind, so a disarm or a new kind from the register is taken at once,
    // and a tag write clears it, so one arm corrupts one write.
    reg [1:0] inject_level;
    reg [1:0] inject_kind;

    always @(posedge clk_mesh) begin
        if (rst_mesh) begin
            inject_level <= 2'd0;
            inject_kind  <= 2'd0;
        end else begin
            inject_level <= inject_in;
            if (inject_in != inject_level) begin
                inject_kind <= inject_in;
            end else if (write) begin
                inject_kind <= 2'd0;
            end
        end
    end

    assign injected       = write & (inject_kind != 2'd0);
    assign tag_write_way  = {4{write}} & (4'b0001 << write_way);
    assign tag_write_word = clean_word ^ {inject_kind, 30'd0};

    // pLRU: hits of the two read opcodes and every allocation
    assign plru_touch = complete & (stage4_hit ? reads : allocate);
    assign plru_way   = stage4_hit ? stage4_hit_way : stage4_allocate_way;

    // Back-invalidation of the repaired way or the victim. LA[2:0] is
    // rebuilt from the slice number and the upper eleven 3-bit groups of the
    // line address.
    wire [1:0]  target_way      = stage4_error ? stage4_error_way : stage4_allocate_way;
    wire [23:0] target_tag      = stage4_way_tag[24 * target_way +: 24];
    wire [3:0]  target_presence = stage4_way_presence[4 * target_way +: 4];
    wire [32:0] line_upper      = {1'b0, target_tag, set};
    reg  [2:0]  upper_fold;
    integer     group;

    always @(*) begin
        upper_fold = 3'd0;
        for (group = 0; group < 11; group = group + 1) begin
            upper_fold = upper_fold ^ line_upper[3 * group +: 3];
        end
    end

    assign binv_addr   = {target_tag, set, cfg_slice_id ^ upper_fold};
    assign binv_agents = repair_state ? 4'b1111 : target_presence;

    // Response
    wire       error_flag = stage4_poisoned | (opcode > 3'd4);
    wire [3:0] snoop_out  = stage4_poisoned ? 4'b1111 : snoop;

    assign response_word = {cfg_slice_id, error_flag, stage4_hit, prior, snoop_out, txn};

endmodule
