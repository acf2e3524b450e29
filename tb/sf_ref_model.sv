// ============================================================================
// sf_ref_model.sv  Directory reference model of the eight slices
// ============================================================================

`timescale 1ns/1ps

package sf_ref_model_pkg;

  import sf_tb_pkg::*;

  typedef struct packed {
    bit [23:0] tag;
    bit [1:0]  state;
    bit [3:0]  presence;
    bit        tag_bad;
    bit        state_bad;
    bit [31:0] upset;
  } way_t;

  // The model is advanced once for every completed lookup, in the order in
  // which each slice's responses leave the block. Parity repairs are made
  // lazily by the next completion on the set, which is exact because every
  // lookup to a set repairs it before it can complete.
  class sf_ref_model;

    way_t      ways [8][256][4];
    bit [2:0]  plru [8][256];
    int        armed [8];
    bit [31:0] upsets [$];
    int        pass_limit = 64;

    // Error log and counter as the registers show them
    bit        log_valid;
    bit        log_state_kind;
    int        log_slice;
    int        log_set;
    int        log_way;
    longint    error_count;

    // Outcome of the last completion
    response_t last_response;
    bit        last_wrote;
    int        last_way;
    binv_t     out_binvs[$];
    repair_t   out_repairs[$];

    function new();
      reset();
      log_valid   = 1'b0;
      error_count = 0;
    endfunction

    // Mesh reset
    function void reset();
      upsets.delete();
      for (int s = 0; s < 8; s++) begin
        armed[s] = 0;
        for (int set = 0; set < 256; set++) begin
          plru[s][set] = 3'd0;
          for (int w = 0; w < 4; w++) begin
            ways[s][set][w] = '0;
          end
        end
      end
      log_valid      = 1'b0;
      log_state_kind = 1'b0;
      log_slice      = 0;
      log_set        = 0;
      log_way        = 0;
      error_count    = 0;
      out_binvs.delete();
      out_repairs.delete();
    endfunction

    function void arm(int slice, int kind);
      armed[slice] = kind;
    endfunction

    // Flips for the next poisoned words written, one word each
    function void arm_upset(bit [31:0] mask);
      upsets.push_back(mask);
    endfunction

    function void clear_upsets();
      upsets.delete();
    endfunction

    function void clear_log();
      log_valid = 1'b0;
    endfunction

    // ========================================================================
    // Queries
    // ========================================================================

    function bit way_valid(int slice, int set, int way);
      return ways[slice][set][way].state == STATE_S || ways[slice][set][way].state == STATE_E;
    endfunction

    function bit set_poisoned(int slice, int set);
      for (int w = 0; w < 4; w++) begin
        if (ways[slice][set][w].state == STATE_POISON) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit set_full(int slice, int set);
      for (int w = 0; w < 4; w++) begin
        if (!way_valid(slice, set, w)) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit [34:0] line_of_way(int slice, int set, int way);
      return line_address(slice, set, ways[slice][set][way].tag);
    endfunction

    // Word as the tag macro holds it
    function bit [31:0] stored_word(int slice, int set, int way);
      way_t      entry;
      bit [31:0] word;
      entry = ways[slice][set][way];
      word  = {^{entry.presence, entry.state} ^ entry.state_bad, ^entry.tag ^ entry.tag_bad,
               entry.presence, entry.state, entry.tag};
      return word ^ entry.upset;
    endfunction

    function bit word_in_error(bit [31:0] word);
      return ^{word[30], word[23:0]} || ^{word[31], word[29:24]};
    endfunction

    // A word one bit from the poisoned word is repaired as a tag error,
    // whichever bit flipped
    function bit tag_repair(bit [31:0] word);
      return $countones(word ^ POISON_WORD) == 1 || ^{word[30], word[23:0]};
    endfunction

    function int hit_way(int slice, int set, bit [23:0] tag);
      for (int w = 0; w < 4; w++) begin
        if (way_valid(slice, set, w) && ways[slice][set][w].tag == tag) return w;
      end
      return -1;
    endfunction

    // Presence of a line, 0 when the directory does not hold it
    function bit [3:0] presence_of(bit [34:0] la);
      int slice;
      int set;
      int way;
      slice = int'(hash_slice(la));
      set   = set_of(la);
      way   = hit_way(slice, set, tag_of(la));
      if (way < 0) return 4'b0000;
      return ways[slice][set][way].presence;
    endfunction

    function int victim_of(int slice, int set);
      bit [2:0] bits;
      bits = plru[slice][set];
      if (bits[0] == 1'b0) return bits[1] ? 1 : 0;
      return bits[2] ? 3 : 2;
    endfunction

    // ========================================================================
    // Updates
    // ========================================================================

    function void touch(int slice, int set, int way);
      bit [2:0] bits;
      bits = plru[slice][set];
      if (way < 2) begin
        bits[0] = 1'b1;
        bits[1] = (way == 0);
      end else begin
        bits[0] = 1'b0;
        bits[2] = (way == 2);
      end
      plru[slice][set] = bits;
    endfunction

    function void record_repair(int slice, int set, int way, bit state_kind);
      repair_t repair;
      repair.state_kind = state_kind;
      repair.slice      = slice;
      repair.set        = set;
      repair.way        = way;
      out_repairs.push_back(repair);
      error_count++;
      if (!log_valid) begin
        log_valid      = 1'b1;
        log_state_kind = state_kind;
        log_slice      = slice;
        log_set        = set;
        log_way        = way;
      end
    endfunction

    // Parity repairs, lowest way first, one per pass. A repair write is a
    // lookup's write too, so an armed injection lands on it.
    function void repair_set(int slice, int set);
      int        way;
      bit [31:0] word;
      for (int pass = 0; pass < pass_limit; pass++) begin
        way = -1;
        for (int w = 3; w >= 0; w--) begin
          if (word_in_error(stored_word(slice, set, w))) way = w;
        end
        if (way < 0) return;
        word = stored_word(slice, set, way);
        if (tag_repair(word)) begin
          ways[slice][set][way]       = '0;
          ways[slice][set][way].tag   = POISON_WORD[23:0];
          ways[slice][set][way].state = 2'(STATE_POISON);
          if (upsets.size() > 0) ways[slice][set][way].upset = upsets.pop_front();
          record_repair(slice, set, way, 1'b0);
        end else begin
          binv_t binv;
          binv.la     = line_address(slice, set, word[23:0]);
          binv.agents = 4'b1111;
          out_binvs.push_back(binv);
          ways[slice][set][way] = '0;
          record_repair(slice, set, way, 1'b1);
        end
        if (armed[slice] == 1) ways[slice][set][way].tag_bad = 1'b1;
        if (armed[slice] == 2) ways[slice][set][way].state_bad = 1'b1;
        armed[slice] = 0;
      end
    endfunction

    // One completed lookup
    function void complete(lookup_t lookup);
      int        slice;
      int        set;
      int        way;
      int        op;
      bit [3:0]  agent_bit;
      bit [3:0]  presence;
      bit [1:0]  prior;
      bit        poisoned;
      way_t      old_word;
      response_t response;

      slice     = lookup.slice;
      set       = lookup.set;
      op        = lookup.op;
      agent_bit = 4'b0001 << lookup.agent;
      out_binvs.delete();
      out_repairs.delete();
      last_wrote = 1'b0;
      last_way   = -1;

      repair_set(slice, set);

      way      = hit_way(slice, set, lookup.tag);
      poisoned = set_poisoned(slice, set);
      presence = (way >= 0) ? ways[slice][set][way].presence : 4'b0000;
      prior    = (way >= 0) ? ways[slice][set][way].state : 2'd0;

      response.hit   = (way >= 0);
      response.prior = prior;
      response.error = 1'b0;
      response.snoop = 4'b0000;

      case (op)
        OP_RD_SHARED:    response.snoop = (prior == STATE_E) ? (presence & ~agent_bit) : 4'b0000;
        OP_RD_OWN:       response.snoop = presence & ~agent_bit;
        OP_SNOOP_SHARED: response.snoop = (prior == STATE_E) ? presence : 4'b0000;
        OP_SNOOP_INV:    response.snoop = presence;
        OP_EVICT:        response.snoop = 4'b0000;
        default: begin
          response.snoop = 4'b0000;
          response.error = 1'b1;
        end
      endcase

      if (poisoned) begin
        response.error = 1'b1;
        response.snoop = 4'b1111;
      end

      // Hit update
      if (way >= 0 && op <= OP_SNOOP_INV) begin
        old_word = ways[slice][set][way];
        case (op)
          OP_RD_SHARED: begin
            ways[slice][set][way].state    = 2'(STATE_S);
            ways[slice][set][way].presence = presence | agent_bit;
            touch(slice, set, way);
          end
          OP_RD_OWN: begin
            ways[slice][set][way].state    = 2'(STATE_E);
            ways[slice][set][way].presence = agent_bit;
            touch(slice, set, way);
          end
          OP_EVICT: begin
            ways[slice][set][way].presence = presence & ~agent_bit;
            if ((presence & ~agent_bit) == 4'b0000) ways[slice][set][way].state = 2'(STATE_I);
          end
          OP_SNOOP_SHARED: begin
            ways[slice][set][way].state = 2'(STATE_S);
          end
          default: begin
            ways[slice][set][way].state    = 2'(STATE_I);
            ways[slice][set][way].presence = 4'b0000;
          end
        endcase
        if (ways[slice][set][way] != old_word) begin
          last_wrote = 1'b1;
          last_way   = way;
        end
      end

      // Miss allocation
      if (way < 0 && (op == OP_RD_SHARED || op == OP_RD_OWN)) begin
        int target;
        target = -1;
        for (int w = 3; w >= 0; w--) begin
          if (ways[slice][set][w].state == STATE_I) target = w;
        end
        if (target < 0) begin
          target = victim_of(slice, set);
          if (ways[slice][set][target].state == STATE_POISON) begin
            target = -1;
            for (int w = 3; w >= 0; w--) begin
              if (ways[slice][set][w].state != STATE_POISON) target = w;
            end
          end
          if (target >= 0) begin
            binv_t binv;
            binv.la     = line_of_way(slice, set, target);
            binv.agents = ways[slice][set][target].presence;
            out_binvs.push_back(binv);
          end
        end
        if (target >= 0) begin
          ways[slice][set][target].tag       = lookup.tag;
          ways[slice][set][target].state     = (op == OP_RD_OWN) ? 2'(STATE_E) : 2'(STATE_S);
          ways[slice][set][target].presence  = agent_bit;
          ways[slice][set][target].tag_bad   = 1'b0;
          ways[slice][set][target].state_bad = 1'b0;
          ways[slice][set][target].upset     = 32'd0;
          touch(slice, set, target);
          last_wrote = 1'b1;
          last_way   = target;
        end
      end

      // Armed injection lands on the word that this lookup wrote
      if (last_wrote && armed[slice] != 0) begin
        if (armed[slice] == 1) ways[slice][set][last_way].tag_bad = 1'b1;
        else                   ways[slice][set][last_way].state_bad = 1'b1;
        armed[slice] = 0;
      end

      last_response = response;
    endfunction

  endclass

endpackage
