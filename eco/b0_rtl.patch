diff -ruN a/rtl/scb_bank.v b/rtl/scb_bank.v
--- a/rtl/scb_bank.v
+++ b/rtl/scb_bank.v
@@ -51,9 +51,6 @@
 
   /* verilator lint_on UNUSEDPARAM */
 
-  // Revision A0 has no stash, so the stash enable is not used
-  wire unused_stash_enable = cfg_stash_en;
-
   // REQUEST FIELDS
   // {key[31:0], word[2:0], port[3:0], id[7:0]}; key = {tag[24:0], set[6:0]}
   localparam QUEUE_WIDTH = 57;         // {key, port, id, word, index0, index1}
@@ -425,6 +422,7 @@
     .cfg_seed0   (cfg_seed0),
     .cfg_seed1   (cfg_seed1),
     .cfg_limit   (cfg_limit),
+    .cfg_stash_en (cfg_stash_en),
     .miss_valid  (queue_count != 3'd0),
     .miss_key    (queue_entry[56:25]),
     .miss_sub    (queue_entry[24:10]),
diff -ruN a/rtl/scb_mshr.v b/rtl/scb_mshr.v
--- a/rtl/scb_mshr.v
+++ b/rtl/scb_mshr.v
@@ -1,4 +1,4 @@
-// Miss unit of a bank: two cuckoo-hashed tables, displacement, held entry and read issue.
+// Miss unit of a bank: two cuckoo-hashed tables, displacement, held entry, stash and read issue.
 module scb_mshr (
   input  wire        clk,
   input  wire        rst_n,
@@ -12,6 +12,7 @@
   input  wire [15:0] cfg_seed0,
   input  wire [15:0] cfg_seed1,
   input  wire [2:0]  cfg_limit,
+  input  wire        cfg_stash_en,
 
   // MISS QUEUE HEAD
   input  wire        miss_valid,
@@ -132,6 +133,15 @@
   reg         held_issued;
   reg         retry_pending;
 
+  reg  [3:0]  stash_valid;
+  reg  [31:0] stash_key [0:3];
+  reg  [5:0]  stash_row [0:3];
+  reg  [1:0]  stash_slots [0:3];
+  reg  [3:0]  stash_issued;
+  reg  [3:0]  l1_stash_hit;            // key compare of the issue cycle
+  reg         stash_full_q;            // full in the cycle before
+  reg         move_wanted;             // a held entry may move into the stash
+
   reg         bypass0;                 // the last write hit the word read at that edge
   reg         bypass1;
   reg  [45:0] last_data;
@@ -185,8 +195,30 @@
   wire [45:0] entry1 = bypass1 ? last_data : rdata1;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // STASH COMPARE
+  // The issue cycle compared the keys. The valid bits of this cycle drop an entry that a
+  // fill freed in the meantime, so such a miss inserts anew.
+  wire [3:0]  stash_match = l1_stash_hit & stash_valid;
+  wire        stash_hit = |stash_match;
+  reg  [5:0]  stash_match_row;
+  reg  [1:0]  stash_match_slots;
+
+  integer entry;
+
+  always @* begin
+    stash_match_row = 6'd0;
+    stash_match_slots = 2'd0;
+    for (entry = 0; entry < 4; entry = entry + 1) begin
+      stash_match_row = stash_match_row | ({6{stash_match[entry]}} & stash_row[entry]);
+      stash_match_slots = stash_match_slots | ({2{stash_match[entry]}} & stash_slots[entry]);
+    end
+  end
+
   // LOOKUP COMPARE
-  wire        l1_miss = l1_valid && (l1_op == OP_MISS);
+  // A miss that hits the stash is kept from the table decision, so the stash stays off the
+  // paths from the table read data.
+  wire        miss_lookup = l1_valid && (l1_op == OP_MISS);
+  wire        l1_miss = miss_lookup && !stash_hit;
   wire        l1_fill = l1_valid && (l1_op == OP_FILL);
   wire        l1_retry = l1_valid && (l1_op == OP_RETRY);
   wire        l1_scan = l1_valid && (l1_op == OP_SCAN);
@@ -292,11 +324,23 @@
   reg  [1:0]  sub_slot_q;              // 0 for a new row
   reg  [63:0] sub_mask;
 
+  // A stash merge has write registers of its own, which share the port after the registers
+  wire        stash_merge = miss_lookup && stash_hit;
+  wire        stash_append = stash_match_slots != 2'd3;
+  reg         stash_sub_write_q;
+  reg  [5:0]  stash_sub_address_q;
+  reg  [5:0]  stash_sub_next_q;
+  reg  [1:0]  stash_sub_slot_q;
+  wire [1:0]  write_slot = stash_sub_write_q ? stash_sub_slot_q : sub_slot_q;
+
   always @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       sub_write_q <= 1'b0;
-    else
+      stash_sub_write_q <= 1'b0;
+    end else begin
       sub_write_q <= l1_miss;
+      stash_sub_write_q <= stash_merge;
+    end
   end
 
   always @(posedge clk) begin
@@ -305,21 +349,26 @@
     sub_next_q <= merge_row;
     sub_last_q <= !merge;
     sub_slot_q <= sub_new_row ? 2'd0 : merge_slots;
+    stash_sub_address_q <= stash_append ? stash_match_row : free_row;
+    stash_sub_next_q <= stash_match_row;
+    stash_sub_slot_q <= stash_append ? stash_match_slots : 2'd0;
   end
 
   always @* begin
-    case (sub_slot_q)
+    case (write_slot)
       2'd1:    sub_mask = {34'd0, 15'h7fff, 15'd0};
       2'd2:    sub_mask = {19'd0, 15'h7fff, 30'd0};
       default: sub_mask = {12'd0, 1'b1, 6'h3f, 30'd0, 15'h7fff};
     endcase
   end
 
-  assign sub_write = sub_write_q;
-  assign sub_address = sub_address_q;
-  assign sub_wdata = {12'd0, sub_last_q, sub_next_q, sub_q, sub_q, sub_q};
+  assign sub_write = sub_write_q || stash_sub_write_q;
+  assign sub_address = stash_sub_write_q ? stash_sub_address_q : sub_address_q;
+  assign sub_wdata = {12'd0, sub_last_q && !stash_sub_write_q, stash_sub_write_q ? stash_sub_next_q : sub_next_q, sub_q, sub_q, sub_q};
   assign sub_wmask = sub_mask;
-  assign row_alloc = l1_miss && sub_new_row;
+  // Written as a choice on the early stash hit, which keeps the late table compare at the
+  // free list's last gates
+  assign row_alloc = miss_lookup && (stash_hit ? !stash_append : sub_new_row);
 
   // FILL DECISION
   wire        fill_free0 = l1_fill && match0;
@@ -352,12 +401,27 @@
   wire        scan_hit = l1_table ? (valid1[l1_index1] && !issued1[l1_index1]) : (valid0[l1_index0] && !issued0[l1_index0]);
   wire        scan_capture = l1_scan && scan_hit && !replay;
 
+  // The AR register takes the held entry first, then the lowest unissued stash entry
+  wire [3:0]  stash_unissued = stash_valid & ~stash_issued;
+  wire        stash_waiting = |stash_unissued;
+  wire        stash_capture = stash_waiting && !held_unissued && !ar_valid && !l1_scan && !l1_fill && !replay;
+  wire [3:0]  capture_entry = stash_unissued & (~stash_unissued + 4'd1);  // lowest unissued
+  wire [31:0] capture_key = ({32{capture_entry[0]}} & stash_key[0]) | ({32{capture_entry[1]}} & stash_key[1])
+                          | ({32{capture_entry[2]}} & stash_key[2]) | ({32{capture_entry[3]}} & stash_key[3]);
+
+  // MOVE INTO THE STASH
+  // The held entry moves into the lowest free entry in a cycle with no lookup in the compare
+  // stage. Nothing is issued while it waits, so a lookup never sees the stash change between
+  // its issue and its compare.
+  wire        move = move_wanted && cfg_stash_en && !l1_valid;
+  wire [3:0]  move_entry = ~stash_valid & (stash_valid + 4'd1);  // lowest free
+
   // ISSUE STAGE
-  wire        can_issue = !run;
-  wire        rows_ok = free_rows > {6'd0, l1_miss};
+  wire        can_issue = !run && !move_wanted;
+  wire        rows_ok = free_rows > {6'd0, miss_lookup};
   wire        want_fill = fill_valid && fill_hash_valid && fill_ready && !fill_lock && !fill_done;
   wire        want_retry = held_valid && retry_pending && !replay_scan;
-  wire        want_scan = (scan_found0 || scan_found1) && !ar_valid && !l1_scan && !held_unissued;
+  wire        want_scan = (scan_found0 || scan_found1) && !ar_valid && !l1_scan && !held_unissued && !stash_waiting;
   wire        want_miss = miss_valid && !held_valid && !replay_scan && rows_ok;
 
   reg  [1:0]  issue_op;
@@ -517,6 +581,9 @@
   end
 
   // HELD ENTRY UPDATE
+  wire        held_leaves = (retry_live && !both_full) || (retry_live && run_start) || fill_free_held || move;
+  wire        held_valid_next = hold_new || step_hold || (held_valid && !held_leaves);
+
   always @(posedge clk) begin
     if (!rst_n) begin
       held_valid <= 1'b0;
@@ -525,7 +592,7 @@
     end else begin
       if (hold_new || step_hold)
         held_valid <= 1'b1;
-      else if ((retry_live && !both_full) || (retry_live && run_start) || fill_free_held)
+      else if (held_leaves)
         held_valid <= 1'b0;
 
       if (replay)
@@ -560,6 +627,65 @@
     end
   end
 
+  // STASH ENTRIES
+  // A moving entry keeps the held entry's issued bit, and a merge updates the first row and
+  // its slot count as in a table.
+  wire [3:0]  stash_valid_next = (move ? move_entry : 4'd0) | (stash_valid & ~({4{l1_fill}} & stash_match));
+
+  genvar e;
+
+  generate
+    for (e = 0; e < 4; e = e + 1) begin : g_stash
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          stash_valid[e] <= 1'b0;
+          stash_issued[e] <= 1'b0;
+        end else begin
+          stash_valid[e] <= stash_valid_next[e];
+
+          if (move && move_entry[e])
+            stash_issued[e] <= !replay && (held_issued || held_capture);
+          else if (replay && stash_valid[e])
+            stash_issued[e] <= 1'b0;
+          else if (stash_capture && capture_entry[e])
+            stash_issued[e] <= 1'b1;
+        end
+      end
+
+      always @(posedge clk) begin
+        if (move && move_entry[e]) begin
+          stash_key[e] <= held_key;
+          stash_row[e] <= held_row;
+          stash_slots[e] <= held_slots;
+        end else if (stash_merge && stash_match[e]) begin
+          if (stash_slots[e] != 2'd3) begin
+            stash_slots[e] <= stash_slots[e] + 2'd1;
+          end else begin
+            stash_row[e] <= free_row;
+            stash_slots[e] <= 2'd1;
+          end
+        end
+      end
+
+      // Issue-cycle compare
+      always @(posedge clk) begin
+        l1_stash_hit[e] <= stash_valid[e] && (stash_key[e] == issue_key);
+      end
+    end
+  endgenerate
+
+  // STALL AND MOVE REGISTERS
+  // The grant path sees the stash as full a cycle late, and the enable directly. The move
+  // register is set from the next held and valid bits with the enable of this cycle, so
+  // a move waits a cycle after the enable rises and is stopped at once when it falls.
+  always @(posedge clk) begin
+    if (!rst_n)
+      move_wanted <= 1'b0;
+    else
+      move_wanted <= held_valid_next && cfg_stash_en && !(&stash_valid_next);
+    stash_full_q <= &stash_valid;
+  end
+
   // FILL RESULT
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -580,13 +706,16 @@
     fill_hash0 <= hash0(fill_key, cfg_seed0);
     fill_hash1 <= hash1(fill_key, cfg_seed1);
     if (l1_fill) begin
-      fill_match <= match0 || match1 || held_match;
+      fill_match <= match0 || match1 || held_match || stash_hit;
       if (match0) begin
         fill_row <= entry0[ROW_LSB +: 6];
         fill_slots <= entry0[SLOTS_LSB +: 2];
       end else if (match1) begin
         fill_row <= entry1[ROW_LSB +: 6];
         fill_slots <= entry1[SLOTS_LSB +: 2];
+      end else if (stash_hit) begin
+        fill_row <= stash_match_row;
+        fill_slots <= stash_match_slots;
       end else begin
         fill_row <= held_row;
         fill_slots <= held_slots;
@@ -600,7 +729,7 @@
       ar_valid <= 1'b0;
     else if (replay)
       ar_valid <= 1'b0;
-    else if (held_capture || scan_capture)
+    else if (held_capture || stash_capture || scan_capture)
       ar_valid <= 1'b1;
     else if (ar_ready)
       ar_valid <= 1'b0;
@@ -609,6 +738,8 @@
   always @(posedge clk) begin
     if (held_capture)
       ar_key <= held_key;
+    else if (stash_capture)
+      ar_key <= capture_key;
     else if (scan_capture)
       ar_key <= l1_table ? entry1[31:0] : entry0[31:0];
   end
@@ -625,9 +756,9 @@
   end
 
   // STATUS
-  assign held_stall = held_valid;
-  assign miss_busy = l1_miss || run;
+  assign held_stall = held_valid && (!cfg_stash_en || stash_full_q);
+  assign miss_busy = miss_lookup || run;
   assign fill_busy = fill_lock || fill_done;
-  assign pending = (|valid0) || (|valid1) || held_valid || run;
+  assign pending = (|valid0) || (|valid1) || held_valid || run || (|stash_valid);
 
 endmodule
diff -ruN a/rtl/scb_slice.v b/rtl/scb_slice.v
--- a/rtl/scb_slice.v
+++ b/rtl/scb_slice.v
@@ -234,7 +234,7 @@
   wire         fill_empty;
   wire         beat_dropped;
 
-  scb_cfg #(.NUM_BANKS(NUM_BANKS)) u_cfg (
+  scb_cfg #(.NUM_BANKS(NUM_BANKS), .REVISION(1)) u_cfg (
     .clk             (core_clk),
     .rst_n           (rst_n_cfg),
     .acc_valid       (cfg_valid),
