diff --git a/design.json b/design.json
index 0b4cbc2..b2e4400 100644
--- a/design.json
+++ b/design.json
@@ -61,6 +61,9 @@
       "tb/snoop_filter_tb.sv"
     ],
     "inc": [],
+    "defines": [
+      "SF_SRAM_UPSET"
+    ],
     "data": [
       "tests/cases"
     ],
@@ -70,7 +73,7 @@
       "+test=workload",
       "+test=retry_order,credit_burst",
       "+test=full_trackers,plru",
-      "+test=parity,tracker_sets",
+      "+test=parity,tracker_sets,poison_second_fault",
       "+test=backpressure,quiet_hits",
       "+test=mesh_reset,near_sets",
       "+test=registers,register_reset +link_credits=12",
diff --git a/designs/sf_slice.json b/designs/sf_slice.json
index f23f14e..f5c34b5 100644
--- a/designs/sf_slice.json
+++ b/designs/sf_slice.json
@@ -49,6 +49,9 @@
       "tb/snoop_filter_tb.sv"
     ],
     "inc": [],
+    "defines": [
+      "SF_SRAM_UPSET"
+    ],
     "data": [
       "tests/cases"
     ],
@@ -59,7 +62,7 @@
       "+test=workload",
       "+test=retry_order,credit_burst",
       "+test=full_trackers,plru",
-      "+test=parity,tracker_sets",
+      "+test=parity,tracker_sets,poison_second_fault",
       "+test=backpressure,quiet_hits",
       "+test=mesh_reset,near_sets",
       "+test=registers,register_reset +link_credits=12",
diff --git a/models/fakeram7_256x32.v b/models/fakeram7_256x32.v
index cd4ebd6..14285d5 100644
--- a/models/fakeram7_256x32.v
+++ b/models/fakeram7_256x32.v
@@ -20,6 +20,16 @@ module fakeram7_256x32 (
             rd_out <= memory[addr_in];
             if (we_in) begin
                 memory[addr_in] <= wd_in;
+`ifdef SF_SRAM_UPSET
+                // Testbench builds only. The testbench cannot reach a macro
+                // by name in a netlist, so it sets sram_upset instead, and
+                // the next poisoned word that any instance writes is stored
+                // with those bits flipped.
+                if (wd_in[25:24] == 2'd3 && sf_tb_pkg::sram_upset != 32'd0) begin
+                    memory[addr_in] <= wd_in ^ sf_tb_pkg::sram_upset;
+                    sf_tb_pkg::sram_upset = 32'd0;
+                end
+`endif
             end
         end
     end
diff --git a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
index dc4b741..354615c 100644
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -14,6 +14,7 @@ package sf_ref_model_pkg;
     bit [3:0]  presence;
     bit        tag_bad;
     bit        state_bad;
+    bit [31:0] upset;
   } way_t;
 
   // The model is advanced once for every completed lookup, in the order in
@@ -25,6 +26,8 @@ package sf_ref_model_pkg;
     way_t      ways [8][256][4];
     bit [2:0]  plru [8][256];
     int        armed [8];
+    bit [31:0] upsets [$];
+    int        pass_limit = 64;
 
     // Error log and counter as the registers show them
     bit        log_valid;
@@ -49,6 +52,7 @@ package sf_ref_model_pkg;
 
     // Mesh reset
     function void reset();
+      upsets.delete();
       for (int s = 0; s < 8; s++) begin
         armed[s] = 0;
         for (int set = 0; set < 256; set++) begin
@@ -72,6 +76,15 @@ package sf_ref_model_pkg;
       armed[slice] = kind;
     endfunction
 
+    // Flips for the next poisoned words written, one word each
+    function void arm_upset(bit [31:0] mask);
+      upsets.push_back(mask);
+    endfunction
+
+    function void clear_upsets();
+      upsets.delete();
+    endfunction
+
     function void clear_log();
       log_valid = 1'b0;
     endfunction
@@ -102,6 +115,26 @@ package sf_ref_model_pkg;
       return line_address(slice, set, ways[slice][set][way].tag);
     endfunction
 
+    // Word as the tag macro holds it
+    function bit [31:0] stored_word(int slice, int set, int way);
+      way_t      entry;
+      bit [31:0] word;
+      entry = ways[slice][set][way];
+      word  = {^{entry.presence, entry.state} ^ entry.state_bad, ^entry.tag ^ entry.tag_bad,
+               entry.presence, entry.state, entry.tag};
+      return word ^ entry.upset;
+    endfunction
+
+    function bit word_in_error(bit [31:0] word);
+      return ^{word[30], word[23:0]} || ^{word[31], word[29:24]};
+    endfunction
+
+    // A word one bit from the poisoned word is repaired as a tag error,
+    // whichever bit flipped
+    function bit tag_repair(bit [31:0] word);
+      return $countones(word ^ POISON_WORD) == 1 || ^{word[30], word[23:0]};
+    endfunction
+
     function int hit_way(int slice, int set, bit [23:0] tag);
       for (int w = 0; w < 4; w++) begin
         if (way_valid(slice, set, w) && ways[slice][set][w].tag == tag) return w;
@@ -165,21 +198,24 @@ package sf_ref_model_pkg;
     // Parity repairs, lowest way first, one per pass. A repair write is a
     // lookup's write too, so an armed injection lands on it.
     function void repair_set(int slice, int set);
-      int way;
-      for (int pass = 0; pass < 8; pass++) begin
+      int        way;
+      bit [31:0] word;
+      for (int pass = 0; pass < pass_limit; pass++) begin
         way = -1;
         for (int w = 3; w >= 0; w--) begin
-          if (ways[slice][set][w].tag_bad || ways[slice][set][w].state_bad) way = w;
+          if (word_in_error(stored_word(slice, set, w))) way = w;
         end
         if (way < 0) return;
-        if (ways[slice][set][way].tag_bad) begin
-          ways[slice][set][way].state     = 2'(STATE_POISON);
-          ways[slice][set][way].tag_bad   = 1'b0;
-          ways[slice][set][way].state_bad = 1'b0;
+        word = stored_word(slice, set, way);
+        if (tag_repair(word)) begin
+          ways[slice][set][way]       = '0;
+          ways[slice][set][way].tag   = POISON_WORD[23:0];
+          ways[slice][set][way].state = 2'(STATE_POISON);
+          if (upsets.size() > 0) ways[slice][set][way].upset = upsets.pop_front();
           record_repair(slice, set, way, 1'b0);
         end else begin
           binv_t binv;
-          binv.la     = line_of_way(slice, set, way);
+          binv.la     = line_address(slice, set, word[23:0]);
           binv.agents = 4'b1111;
           out_binvs.push_back(binv);
           ways[slice][set][way] = '0;
@@ -302,6 +338,7 @@ package sf_ref_model_pkg;
           ways[slice][set][target].presence  = agent_bit;
           ways[slice][set][target].tag_bad   = 1'b0;
           ways[slice][set][target].state_bad = 1'b0;
+          ways[slice][set][target].upset     = 32'd0;
           touch(slice, set, target);
           last_wrote = 1'b1;
           last_way   = target;
diff --git a/tb/sf_tb_pkg.sv b/tb/sf_tb_pkg.sv
index 0bf1222..cc18f70 100644
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -21,6 +21,16 @@ package sf_tb_pkg;
   localparam int STATE_E      = 2;
   localparam int STATE_POISON = 3;
 
+  localparam bit [31:0] POISON_WORD = 32'h03FF_FFFF;
+
+  // ==========================================================================
+  // SRAM upset
+  // ==========================================================================
+
+  // Bits that the tag macro model flips in the next poisoned word written to
+  // any way. The model clears it once it has made the flip.
+  bit [31:0] sram_upset = 32'd0;
+
   // ==========================================================================
   // Registers
   // ==========================================================================
diff --git a/tb/snoop_filter_tb.sv b/tb/snoop_filter_tb.sv
index 36ee7c8..f215a3c 100644
--- a/tb/snoop_filter_tb.sv
+++ b/tb/snoop_filter_tb.sv
@@ -38,27 +38,28 @@ module snoop_filter_tb;
 
   function automatic longint watchdog_of(string name);
     case (name)
-      "latency":        return 10000;
-      "retry_order":    return 16000;
-      "register_reset": return 8000;
-      "parity":         return 23000;
-      "full_trackers":  return 40000;
-      "backpressure":   return 25000;
-      "credit_burst":   return 25000;
-      "workload":       return 25000;
-      "mesh_reset":     return 25000;
-      "registers":      return 25000;
-      "protocol":       return 30000;
-      "coherence":      return 30000;
-      "reset_skew":     return 12000;
-      "plru":           return 30000;
-      "quiet_hits":     return 6000;
-      "near_sets":      return 9000;
-      "tracker_sets":   return 8000;
-      "credit_slots":   return 8000;
-      "wake_slots":     return 8000;
-      "binv_rate":      return 40000;
-      default:          return 35000;
+      "latency":             return 10000;
+      "retry_order":         return 16000;
+      "register_reset":      return 8000;
+      "parity":              return 23000;
+      "full_trackers":       return 40000;
+      "backpressure":        return 25000;
+      "credit_burst":        return 25000;
+      "workload":            return 25000;
+      "mesh_reset":          return 25000;
+      "registers":           return 25000;
+      "protocol":            return 30000;
+      "coherence":           return 30000;
+      "reset_skew":          return 12000;
+      "plru":                return 30000;
+      "quiet_hits":          return 6000;
+      "near_sets":           return 9000;
+      "tracker_sets":        return 8000;
+      "poison_second_fault": return 25000;
+      "credit_slots":        return 8000;
+      "wake_slots":          return 8000;
+      "binv_rate":           return 40000;
+      default:               return 35000;
     endcase
   endfunction
 
@@ -70,6 +71,7 @@ module snoop_filter_tb;
     if (!$value$plusargs("rsp_credits=%d", mesh_depth)) mesh_depth = 16;
     if (!$value$plusargs("partner_late=%d", partner_late)) partner_late = 12;
     if (!$value$plusargs("partner_early=%d", partner_early)) partner_early = 40;
+    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 20;
     void'($urandom(seed));
     split_tests(test_name);
     watchdog_cycles = 0;
@@ -207,11 +209,12 @@ module snoop_filter_tb;
   // ==========================================================================
 
   int errors = 0;
+  int error_limit = 20;
 
   function automatic void fail(string message);
     errors++;
     $display("ERROR %0d at cycle %0d (%s): %s", errors, cycle, test_name, message);
-    if (errors >= 20) begin
+    if (errors >= error_limit) begin
       $display("too many errors, stopping");
       $display("BENCH FAIL");
       $finish;
@@ -271,6 +274,7 @@ module snoop_filter_tb;
   int      set_order [int][$];
   longint  done_at [int];
   bit [31:0] done_data [int];
+  bit      response_mismatch [int];
   longint  sent_at [int];
   int      next_txn = 1;
   longint  next_seq = 0;
@@ -394,6 +398,7 @@ module snoop_filter_tb;
       for (int e = 0; e < 32; e++) entry_pending[s][e] = -1;
     end
     model.reset();
+    sf_tb_pkg::sram_upset = 32'd0;
     agents_reset();
   endfunction
 
@@ -582,6 +587,7 @@ module snoop_filter_tb;
     expect_rsp = model.last_response;
     if (data[19:16] != expect_rsp.snoop || data[21:20] != expect_rsp.prior
         || data[22] != expect_rsp.hit || data[23] != expect_rsp.error) begin
+      response_mismatch[txn] = 1'b1;
       fail($sformatf("%s: SNOOP %b PRIOR %0d HIT %b ERROR %b, expected SNOOP %b PRIOR %0d HIT %b ERROR %b",
                      what, data[19:16], data[21:20], data[22], data[23],
                      expect_rsp.snoop, expect_rsp.prior, expect_rsp.hit, expect_rsp.error));
@@ -1081,6 +1087,7 @@ module snoop_filter_tb;
     set_order[lookup.slice * 256 + lookup.set].push_back(lookup.txn);
     done_at.delete(lookup.txn);
     sent_at.delete(lookup.txn);
+    response_mismatch.delete(lookup.txn);
     return lookup.txn;
   endfunction
 
@@ -2264,6 +2271,286 @@ module snoop_filter_tb;
     check_drained("parity after reset");
   endtask
 
+  // ==========================================================================
+  // Test: second fault in a poisoned way
+  // ==========================================================================
+
+  // Bit b of the poisoned word is flipped in slice b % 8, set 200 + b and
+  // way (b / 8 + b) % 4, so the 32 bits take every slice and way once. The
+  // ways below it hold lines first.
+  int        upset_bits = 32;
+  int        upset_lines = 13;
+  int        upset_new = 5;
+  int        upset_first_set = 200;
+  int        upset_chain_set = 240;
+  bit [23:0] upset_tag = 24'h0A0000;
+  bit        upset_placed [longint];
+  bit [34:0] upset_la [int];
+  int        upset_op [int];
+  int        upset_txns [32][$];
+  int        upset_probes [32][$];
+  string     upset_failed [32];
+
+  // Flips still to come, each loaded once the tag macro model has taken the
+  // one before
+  bit [31:0] upset_chain [$];
+
+  always @(posedge clk_mesh) begin
+    if (sf_tb_pkg::sram_upset == 32'd0 && upset_chain.size() > 0) sf_tb_pkg::sram_upset = upset_chain.pop_front();
+  end
+
+  function automatic void arm_upset(bit [31:0] mask);
+    upset_chain.push_back(mask);
+    model.arm_upset(mask);
+  endfunction
+
+  // Flips that no poisoned word took
+  function automatic int upsets_left();
+    int left;
+    left = upset_chain.size() + int'(sf_tb_pkg::sram_upset != 32'd0);
+    upset_chain.delete();
+    sf_tb_pkg::sram_upset = 32'd0;
+    model.clear_upsets();
+    return left;
+  endfunction
+
+  function automatic int upset_way(int b);
+    return (b / 8 + b) % 4;
+  endfunction
+
+  function automatic bit [34:0] upset_line(int b, int index);
+    return line_address(b % 8, upset_first_set + b, upset_tag + 24'(32 * b + index));
+  endfunction
+
+  function automatic int upset_send(int b, int op, int index, int agent);
+    bit [34:0] la;
+    int        txn;
+    la = upset_line(b, index);
+    if (op == OP_RD_SHARED || op == OP_RD_OWN) upset_placed[longint'(la)] = 1'b1;
+    txn = send(op, la, agent);
+    upset_la[txn] = la;
+    upset_op[txn] = op;
+    return txn;
+  endfunction
+
+  // One lookup to the set of every bit
+  function automatic void upset_round(int op, int index, int agent);
+    for (int b = 0; b < upset_bits; b++) upset_txns[b].push_back(upset_send(b, op, index, agent));
+  endfunction
+
+  function automatic void upset_mark(int b, string check);
+    if (upset_failed[b] != "") upset_failed[b] = {upset_failed[b], ", "};
+    upset_failed[b] = {upset_failed[b], check};
+  endfunction
+
+  function automatic void upset_miss(int b, string check, string message);
+    upset_mark(b, check);
+    fail($sformatf("second fault, bit %0d (slice %0d set %0d way %0d): %s",
+                   b, b % 8, upset_first_set + b, upset_way(b), message));
+  endfunction
+
+  function automatic bit poison_flags(int txn);
+    return done_data.exists(txn) && done_data[txn][23] == 1'b1 && done_data[txn][19:16] == 4'b1111;
+  endfunction
+
+  // Every flip of the state, presence and state-parity bits in turn, in
+  // every way of set 240 of every slice. One lookup finds the tag error and
+  // then the seven second faults, and the set ends with four poisoned ways.
+  task automatic chained_faults(ref int passed);
+    int        trigger;
+    int        last_slice;
+    int        last_way;
+    int        txn;
+    int        left;
+    int        first_binv;
+    bit [34:0] line;
+
+    passed     = 0;
+    trigger    = -1;
+    first_binv = binv_next_id;
+    reg_write32(REG_ERR_LOG, 32'h1);
+    model.clear_log();
+    for (int i = 0; i <= slice_count * way_count; i++) begin
+      if (i < slice_count * way_count) begin
+        reg_write32(REG_INJECT, 32'h100 | (1 << 3) | (i % slice_count));
+        wait_cycles(6);
+      end
+
+      // The lookup before must have taken every flip
+      if (trigger >= 0) begin
+        wait_txn(trigger, 2000);
+        left = upsets_left();
+        if (left > 0 || !poison_flags(trigger)) begin
+          fail($sformatf("chained faults in slice %0d set %0d way %0d: %0d flips not taken, response %h",
+                         last_slice, upset_chain_set, last_way, left, done_data.exists(trigger) ? done_data[trigger] : 32'h0));
+        end else begin
+          passed++;
+        end
+      end
+      if (i == slice_count * way_count) break;
+
+      last_slice = i % slice_count;
+      last_way   = i / slice_count;
+      line       = line_address(last_slice, upset_chain_set, upset_tag + 24'h1000 + 24'(last_way));
+      model.arm(last_slice, 1);
+      txn = send(OP_RD_SHARED, line, last_way);
+      wait_txn(txn);
+      for (int b = 0; b < upset_bits; b++) begin
+        if (b >= 24 && b != 30) arm_upset(32'h1 << b);
+      end
+      trigger = send(OP_SNOOP_SHARED, line, i % 4);
+    end
+    expect_log(1'b1, 1'b0, 0, upset_chain_set, 0, "chained faults");
+
+    // A set of four poisoned ways allocates nothing
+    for (int s = 0; s < slice_count; s++) begin
+      line = line_address(s, upset_chain_set, upset_tag + 24'h1010);
+      void'(send(OP_RD_SHARED, line, s % 4));
+      void'(send(OP_RD_OWN, line, (s + 1) % 4));
+      txn = send(OP_RD_SHARED, line, (s + 2) % 4);
+      wait_txn(txn);
+      if (!poison_flags(txn) || done_data[txn][22]) begin
+        fail($sformatf("slice %0d set %0d with four poisoned ways: third read of one line answered %h, expected a miss with ERROR and SNOOP 1111",
+                       s, upset_chain_set, done_data[txn]));
+      end
+    end
+    drain();
+    foreach (binv_table[id]) begin
+      if (id >= first_binv && binv_table[id].observed && set_of(binv_table[id].la) == upset_chain_set) begin
+        fail($sformatf("slice %0d set %0d: back-invalidation of LA %h to %b from a poisoned way",
+                       binv_table[id].slice, upset_chain_set, binv_table[id].la, binv_table[id].agents));
+      end
+    end
+  endtask
+
+  task automatic test_poison_second_fault();
+    int        txn;
+    int        first_binv;
+    int        chained;
+    longint    first_count;
+    longint    started;
+    bit [31:0] value;
+
+    wait_ready();
+    started     = cycle;
+    first_binv  = binv_next_id;
+    first_count = model.error_count;
+    reg_write32(REG_ERR_LOG, 32'h1);
+    model.clear_log();
+    reg_write32(REG_ERR_COUNT, 32'h0);
+
+    // Lines below the way to be poisoned
+    for (int b = 0; b < upset_bits; b++) begin
+      upset_failed[b] = "";
+      for (int k = 0; k < upset_way(b); k++) txn = upset_send(b, OP_RD_SHARED, k, k);
+    end
+    drain();
+
+    // A tag error on an allocating write, found by a lookup whose repair
+    // write is stored with bit b flipped. The same lookup meets the second
+    // fault on its next pass.
+    for (int b = 0; b < upset_bits; b++) begin
+      reg_write32(REG_INJECT, 32'h100 | (1 << 3) | (b % 8));
+      wait_cycles(6);
+      model.arm(b % 8, 1);
+      txn = upset_send(b, OP_RD_OWN, 3, upset_way(b));
+      wait_txn(txn);
+
+      arm_upset(32'h1 << b);
+      txn = upset_send(b, OP_SNOOP_SHARED, 3, b % 4);
+      upset_txns[b].push_back(txn);
+      wait_txn(txn, 1000);
+      if (upsets_left() > 0) upset_miss(b, "hook", "no poisoned word was written to take the flip");
+
+      reg_read32(REG_ERR_LOG, value);
+      if (value[14:0] != {2'(upset_way(b)), 8'(upset_first_set + b), 3'(b % 8), 1'b0, 1'b1} || value[31:15] != 0) begin
+        upset_miss(b, "log", $sformatf("ERR_LOG %h, expected the tag error of slice %0d set %0d way %0d",
+                                       value, b % 8, upset_first_set + b, upset_way(b)));
+      end
+      reg_write32(REG_ERR_LOG, 32'h1);
+      model.clear_log();
+    end
+
+    // Every agent and opcode on the poisoned sets, with more new lines than
+    // the sets have free ways
+    link_latency = 16;
+    for (int a = 0; a < way_count; a++) upset_round(OP_RD_SHARED, 3, a);
+    for (int i = 0; i < upset_new; i++) upset_round(OP_RD_OWN, 4 + i, i % 4);
+    upset_round(OP_EVICT, 8, 0);
+    upset_round(OP_SNOOP_SHARED, 7, 1);
+    upset_round(OP_SNOOP_INV, 6, 2);
+    upset_round(OP_EVICT, 3, 3);
+    for (int a = 0; a < way_count; a++) upset_round(OP_RD_SHARED, 9 + a, (9 + a) % 4);
+    drain();
+
+    // After four allocations in a row exactly three lines of the testbench
+    // must hit
+    for (int b = 0; b < upset_bits; b++) begin
+      for (int i = 0; i < upset_lines; i++) begin
+        if (i >= upset_way(b) && i < 3) continue;
+        txn = upset_send(b, OP_SNOOP_SHARED, i, i % 4);
+        upset_txns[b].push_back(txn);
+        upset_probes[b].push_back(txn);
+      end
+    end
+    drain();
+    link_latency = 200;
+
+    // Responses and ways, bit by bit
+    for (int b = 0; b < upset_bits; b++) begin
+      int hits;
+      int unflagged;
+      int first;
+      hits      = 0;
+      unflagged = 0;
+      first     = -1;
+      foreach (upset_txns[b][i]) begin
+        txn = upset_txns[b][i];
+        if (response_mismatch.exists(txn) && upset_failed[b].len() == 0) upset_mark(b, "model");
+        if (!poison_flags(txn)) begin
+          if (first < 0) first = txn;
+          unflagged++;
+        end
+      end
+      if (unflagged > 0) begin
+        upset_miss(b, "response", $sformatf("%0d of %0d responses without ERROR and SNOOP 1111, the first TXN %0d %s LA %h answered %h",
+                                            unflagged, upset_txns[b].size(), first, op_name(upset_op[first]), upset_la[first],
+                                            done_data.exists(first) ? done_data[first] : 32'h0));
+      end
+      foreach (upset_probes[b][i]) hits += int'(done_data[upset_probes[b][i]][22]);
+      if (hits != 3) upset_miss(b, "ways", $sformatf("%0d lines of the testbench hit after four allocations, expected 3", hits));
+    end
+
+    // No back-invalidation of a line that the testbench never placed
+    foreach (binv_table[id]) begin
+      int b;
+      if (id < first_binv || !binv_table[id].observed) continue;
+      b = set_of(binv_table[id].la) - upset_first_set;
+      if (b < 0 || b >= upset_bits || binv_table[id].slice != b % 8) continue;
+      if (!upset_placed.exists(longint'(binv_table[id].la))) begin
+        upset_miss(b, "binv", $sformatf("back-invalidation of LA %h (tag %h) to %b, a line never placed in the set",
+                                        binv_table[id].la, tag_of(binv_table[id].la), binv_table[id].agents));
+      end
+    end
+    for (int b = 0; b < upset_bits; b++) begin
+      note($sformatf("second fault bit %0d slice %0d set %0d way %0d: %s", b, b % 8, upset_first_set + b, upset_way(b),
+                     upset_failed[b] == "" ? "passed" : {"failed ", upset_failed[b]}));
+    end
+
+    chained_faults(chained);
+    note($sformatf("chained faults: %0d of %0d ways took all seven flips and stayed poisoned", chained, slice_count * way_count));
+
+    // A tag error and a second fault for every bit, and a tag error and
+    // seven second faults in every chained way
+    if (model.error_count - first_count != longint'(2 * upset_bits + 8 * slice_count * way_count)) begin
+      fail($sformatf("second fault: the reference model made %0d repairs, expected %0d",
+                     model.error_count - first_count, 2 * upset_bits + 8 * slice_count * way_count));
+    end
+    reg_expect(REG_ERR_COUNT, 32'(2 * upset_bits + 8 * slice_count * way_count), 32'hFFFFFFFF, "repairs of the second-fault test");
+    check_drained("second fault");
+    note($sformatf("second fault: %0d cycles", cycle - started));
+  endtask
+
   // ==========================================================================
   // Test: back-pressure with a full retry queue
   // ==========================================================================
@@ -3838,28 +4125,29 @@ module snoop_filter_tb;
 
     foreach (test_list[i]) begin
       case (test_list[i])
-        "latency":        test_latency();
-        "workload":       test_workload();
-        "retry_order":    test_retry_order();
-        "credit_burst":   test_credit_burst();
-        "full_trackers":  test_full_trackers();
-        "parity":         test_parity();
-        "backpressure":   test_backpressure();
-        "mesh_reset":     test_mesh_reset();
-        "register_reset": test_register_reset();
-        "registers":      test_registers();
-        "stress":         test_stress();
-        "protocol":       test_protocol();
-        "coherence":      test_coherence();
-        "reset_skew":     test_reset_skew();
-        "plru":           test_plru();
-        "quiet_hits":     test_quiet_hits();
-        "near_sets":      test_near_sets();
-        "tracker_sets":   test_tracker_sets();
-        "credit_slots":   test_credit_slots();
-        "wake_slots":     test_wake_slots();
-        "binv_rate":      test_binv_rate();
-        default:          fail($sformatf("unknown test %s", test_list[i]));
+        "latency":             test_latency();
+        "workload":            test_workload();
+        "retry_order":         test_retry_order();
+        "credit_burst":        test_credit_burst();
+        "full_trackers":       test_full_trackers();
+        "parity":              test_parity();
+        "backpressure":        test_backpressure();
+        "mesh_reset":          test_mesh_reset();
+        "register_reset":      test_register_reset();
+        "registers":           test_registers();
+        "stress":              test_stress();
+        "protocol":            test_protocol();
+        "coherence":           test_coherence();
+        "reset_skew":          test_reset_skew();
+        "plru":                test_plru();
+        "quiet_hits":          test_quiet_hits();
+        "near_sets":           test_near_sets();
+        "tracker_sets":        test_tracker_sets();
+        "poison_second_fault": test_poison_second_fault();
+        "credit_slots":        test_credit_slots();
+        "wake_slots":          test_wake_slots();
+        "binv_rate":           test_binv_rate();
+        default:               fail($sformatf("unknown test %s", test_list[i]));
       endcase
     end
 
