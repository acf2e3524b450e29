// ============================================================================
// sf_tb_pkg.sv  Message formats and address helpers for the testbench
// ============================================================================

`timescale 1ns/1ps

package sf_tb_pkg;

  // ==========================================================================
  // Opcodes and states
  // ==========================================================================

  localparam int OP_RD_SHARED    = 0;
  localparam int OP_RD_OWN       = 1;
  localparam int OP_EVICT        = 2;
  localparam int OP_SNOOP_SHARED = 3;
  localparam int OP_SNOOP_INV    = 4;

  localparam int STATE_I      = 0;
  localparam int STATE_S      = 1;
  localparam int STATE_E      = 2;
  localparam int STATE_POISON = 3;

  localparam bit [31:0] POISON_WORD = 32'h03FF_FFFF;

  // ==========================================================================
  // SRAM upset
  // ==========================================================================

  // Bits that the tag macro model flips in the next poisoned word written to
  // any way. The model clears it once it has made the flip.
  bit [31:0] sram_upset = 32'd0;

  // Bits to flip in a stored word at once: the tag macro that holds
  // sram_flip_word at address sram_flip_set flips them at its next edge and
  // clears sram_flip_mask. The word must be unique among the 32 macros.
  bit [31:0] sram_flip_mask = 32'd0;
  bit [7:0]  sram_flip_set = 8'd0;
  bit [31:0] sram_flip_word = 32'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [15:0] REG_ID        = 16'h0000;
  localparam bit [15:0] REG_SCRATCH   = 16'h0004;
  localparam bit [15:0] REG_STATUS    = 16'h0008;
  localparam bit [15:0] REG_INJECT    = 16'h000C;
  localparam bit [15:0] REG_ERR_LOG   = 16'h0010;
  localparam bit [15:0] REG_ERR_COUNT = 16'h0014;
  localparam bit [15:0] REG_LOOKUPS   = 16'h0018;
  localparam bit [15:0] REG_BINVS     = 16'h001C;
  localparam bit [15:0] REG_RETRIES   = 16'h0020;
  localparam bit [15:0] REG_CREDITS   = 16'h0024;

  localparam bit [31:0] ID_VALUE = 32'h5346_0001;

  // ==========================================================================
  // Records
  // ==========================================================================

  // One lookup as sent by the mesh stop
  typedef struct packed {
    int        txn;
    bit [34:0] la;
    int        agent;
    int        op;
    int        slice;
    int        set;
    bit [23:0] tag;
    longint    sent;
    longint    seq;
    int        group;
  } lookup_t;

  // Response fields predicted by the reference model
  typedef struct packed {
    bit [3:0] snoop;
    bit [1:0] prior;
    bit       hit;
    bit       error;
  } response_t;

  // Back-invalidation expected from the reference model
  typedef struct packed {
    bit [34:0] la;
    bit [3:0]  agents;
  } binv_t;

  // Parity repair made by the reference model
  typedef struct packed {
    bit state_kind;
    int slice;
    int set;
    int way;
  } repair_t;

  // ==========================================================================
  // Address hashing
  // ==========================================================================

  function automatic bit [2:0] hash_slice(bit [34:0] la);
    bit [35:0] wide;
    bit [2:0]  folded;
    wide   = {1'b0, la};
    folded = 3'd0;
    for (int group = 0; group < 12; group++) begin
      folded ^= wide[3*group +: 3];
    end
    return folded;
  endfunction

  function automatic bit [34:0] line_address(int slice, int set, bit [23:0] tag);
    bit [34:0] la;
    la      = {tag, set[7:0], 3'b000};
    la[2:0] = slice[2:0] ^ hash_slice(la);
    return la;
  endfunction

  function automatic int set_of(bit [34:0] la);
    return int'(la[10:3]);
  endfunction

  function automatic bit [23:0] tag_of(bit [34:0] la);
    return la[34:11];
  endfunction

  // ==========================================================================
  // Message packing
  // ==========================================================================

  function automatic bit [63:0] pack_request(lookup_t lookup, bit [7:0] junk);
    bit [63:0] word;
    word        = '0;
    word[34:0]  = lookup.la;
    word[50:35] = lookup.txn[15:0];
    word[52:51] = lookup.agent[1:0];
    word[55:53] = lookup.op[2:0];
    word[63:56] = junk;
    return word;
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_RD_SHARED:    return "RD_SHARED";
      OP_RD_OWN:       return "RD_OWN";
      OP_EVICT:        return "EVICT";
      OP_SNOOP_SHARED: return "SNOOP_SHARED";
      OP_SNOOP_INV:    return "SNOOP_INV";
      default:         return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // One stream for each purpose, so that a draw for one purpose never moves
  // another. A stream is seeded from the run's seed, the test's name and its
  // purpose, and gives the same numbers in every simulator.
  class sf_random;
    bit [63:0] state;

    function void seed(int run_seed, string test, string purpose);
      string key;
      key = $sformatf("%0d:%s:%s", run_seed, test, purpose);
      state = 64'hCBF2_9CE4_8422_2325;
      for (int i = 0; i < key.len(); i++) begin
        state ^= 64'(key[i]);
        state *= 64'h0000_0100_0000_01B3;
      end
    endfunction

    // splitmix64, upper half
    function bit [31:0] next();
      bit [63:0] mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    // Bounds as $urandom_range takes them, in either order
    function int unsigned range(int unsigned high, int unsigned low = 0);
      int unsigned span;
      if (low > high) begin
        span = low;
        low  = high;
        high = span;
      end
      span = high - low + 1;
      return (span == 0) ? next() : low + next() % span;
    endfunction
  endclass

endpackage
