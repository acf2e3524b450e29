diff --git a/rtl/sf_update.v b/rtl/sf_update.v
index d5fcdb2..d8bd37a 100644
--- a/rtl/sf_update.v
+++ b/rtl/sf_update.v
@@ -58,6 +58,7 @@ module sf_update (
     localparam STATE_INVALID   = 2'd0;
     localparam STATE_SHARED    = 2'd1;
     localparam STATE_EXCLUSIVE = 2'd2;
+    localparam POISONED_WORD   = 32'h03FF_FFFF;
 
     wire [2:0]  opcode    = stage4_lookup[2:0];
     wire [1:0]  agent     = stage4_lookup[4:3];
@@ -134,8 +135,8 @@ module sf_update (
         endcase
     end
 
-    // Tag write. A tag error leaves a poisoned way with an empty tag, a
-    // state error an invalid way, both with good parity.
+    // Tag write. A tag error leaves a poisoned way, a state error an invalid
+    // way, both with good parity.
     wire [1:0]  write_way = stage4_error ? stage4_error_way
                           : stage4_hit   ? stage4_hit_way
                           : stage4_allocate_way;
@@ -143,7 +144,7 @@ module sf_update (
                           & (repair_tag | (repair_state & credit_ok)
                              | (complete & (stage4_hit ? stage4_hit_change : allocate)));
     wire [31:0] entry_word = {^{new_presence, new_state}, ^tag, new_presence, new_state, tag};
-    wire [31:0] clean_word = repair_tag   ? 32'h0300_0000
+    wire [31:0] clean_word = repair_tag   ? POISONED_WORD
                            : repair_state ? 32'h0000_0000
                            : entry_word;
 
diff --git a/rtl/sf_way_compare.v b/rtl/sf_way_compare.v
index a6ef569..0fe89d9 100644
--- a/rtl/sf_way_compare.v
+++ b/rtl/sf_way_compare.v
@@ -51,6 +51,7 @@ module sf_way_compare (
     localparam STATE_SHARED    = 2'd1;
     localparam STATE_EXCLUSIVE = 2'd2;
     localparam STATE_POISONED  = 2'd3;
+    localparam POISONED_TAG    = 24'hFF_FFFF;
 
     wire [2:0]  opcode = stage3_lookup[2:0];
     wire [1:0]  agent  = stage3_lookup[4:3];
@@ -82,6 +83,7 @@ module sf_way_compare (
     wire [3:0]  poisoned_way;
     wire [3:0]  tag_error_way;
     wire [3:0]  state_error_way;
+    wire [3:0]  poison_flip_way;
     wire [95:0] way_tag;
     wire [15:0] way_presence;
     wire [7:0]  way_state;
@@ -96,6 +98,14 @@ module sf_way_compare (
             assign way_presence[4 * way +: 4]  = word[29:26];
             assign tag_error_way[way]          = ^{word[30], word[23:0]};
             assign state_error_way[way]        = ^{word[31], word[29:24]};
+
+            // A poisoned word with one flip among its state, presence and
+            // state-parity bits is repaired as a tag error, so that it stays
+            // poisoned. A flip in its tag or tag parity is a tag error anyway.
+            wire [6:0] state_flips = {word[31], word[29:24]} ^ {1'b0, 4'd0, STATE_POISONED};
+            assign poison_flip_way[way] = (word[23:0] == POISONED_TAG) & !word[30]
+                                        & (state_flips != 7'd0)
+                                        & ((state_flips & (state_flips - 7'd1)) == 7'd0);
             assign invalid_way[way]            = (word[25:24] == STATE_INVALID);
             assign poisoned_way[way]           = (word[25:24] == STATE_POISONED);
             assign hit_way[way]                = (word[24] ^ word[25]) & (word[23:0] == tag);
@@ -169,7 +179,7 @@ module sf_way_compare (
             stage4_poisoned        <= |poisoned_way;
             stage4_error           <= error;
             stage4_error_way       <= error_way;
-            stage4_error_tag       <= tag_error_way[error_way];
+            stage4_error_tag       <= tag_error_way[error_way] | poison_flip_way[error_way];
             stage4_allocate        <= allocate_opcode & allocatable;
             stage4_allocate_way    <= allocate_way;
             stage4_replace         <= !any_invalid;
