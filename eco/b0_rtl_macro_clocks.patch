diff -ruN a/rtl/scb_bank.v b/rtl/scb_bank.v
--- a/rtl/scb_bank.v
+++ b/rtl/scb_bank.v
@@ -298,6 +298,7 @@
 
   scb_sram_data u_data_low (
     .clk     (clk),
+    .scan_en (scan_en),
     .enable  ((s2_request && !s2_word[2]) || fill_write),
     .write   (fill_write),
     .address (data_address),
@@ -307,6 +308,7 @@
 
   scb_sram_data u_data_high (
     .clk     (clk),
+    .scan_en (scan_en),
     .enable  ((s2_request && s2_word[2]) || fill_write),
     .write   (fill_write),
     .address (data_address),
@@ -404,6 +406,8 @@
   wire [63:0] sub_wdata;
   wire [63:0] sub_wmask;
   wire        row_alloc;
+  wire        fill_lookup;
+  wire        store_write_open;
   wire [5:0]  free_row;
   wire [6:0]  free_rows;
   wire [5:0]  fill_row;
@@ -416,6 +420,7 @@
   scb_mshr u_mshr (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .hash_key    (head[46:15]),
     .hash_index0 (hash_index0),
     .hash_index1 (hash_index1),
@@ -424,6 +429,7 @@
     .cfg_limit   (cfg_limit),
     .cfg_stash_en (cfg_stash_en),
     .miss_valid  (queue_count != 3'd0),
+    .miss_waiting ((queue_count != 3'd0) || s3_miss),
     .miss_key    (queue_entry[56:25]),
     .miss_sub    (queue_entry[24:10]),
     .miss_index0 (queue_entry[9:5]),
@@ -441,6 +447,8 @@
     .sub_wdata   (sub_wdata),
     .sub_wmask   (sub_wmask),
     .row_alloc   (row_alloc),
+    .fill_lookup (fill_lookup),
+    .store_write_open (store_write_open),
     .free_row    (free_row),
     .free_rows   (free_rows),
     .ar_valid    (ar_valid),
@@ -456,13 +464,16 @@
   scb_subentry u_subentry (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write         (sub_write),
     .write_address (sub_address),
     .wdata         (sub_wdata),
     .wmask         (sub_wmask),
+    .write_open    (store_write_open),
     .alloc         (row_alloc),
     .free_row      (free_row),
     .free_rows     (free_rows),
+    .fill_lookup   (fill_lookup),
     .start         (line_load),
     .start_row     (fill_row),
     .start_slots   (fill_slots),
diff -ruN a/rtl/scb_mshr.v b/rtl/scb_mshr.v
--- a/rtl/scb_mshr.v
+++ b/rtl/scb_mshr.v
@@ -2,6 +2,7 @@
 module scb_mshr (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
 
   // HASH OF THE REQUEST STAGE
   input  wire [31:0] hash_key,
@@ -16,6 +17,7 @@
 
   // MISS QUEUE HEAD
   input  wire        miss_valid,
+  input  wire        miss_waiting,     // queued, or in the tag stage's miss register
   input  wire [31:0] miss_key,
   input  wire [14:0] miss_sub,         // {port, id, word}
   input  wire [4:0]  miss_index0,
@@ -37,6 +39,8 @@
   output wire [63:0] sub_wdata,
   output wire [63:0] sub_wmask,
   output wire        row_alloc,
+  output wire        fill_lookup,
+  output reg         store_write_open,
   input  wire [5:0]  free_row,
   input  wire [6:0]  free_rows,
 
@@ -166,8 +170,14 @@
   wire [45:0] wdata0;
   wire [45:0] wdata1;
 
+  reg         table_read_open;
+  reg         table_write_open;
+
   scb_rf_mshr u_table0 (
     .clk           (clk),
+    .scan_en       (scan_en),
+    .read_clock_enable  (table_read_open),
+    .write_clock_enable (table_write_open),
     .read          (read0),
     .read_address  (read_address0),
     .rdata         (rdata0),
@@ -179,6 +189,9 @@
 
   scb_rf_mshr u_table1 (
     .clk           (clk),
+    .scan_en       (scan_en),
+    .read_clock_enable  (table_read_open),
+    .write_clock_enable (table_write_open),
     .read          (read1),
     .read_address  (read_address1),
     .rdata         (rdata1),
@@ -755,6 +768,26 @@
       replay_scan <= 1'b0;
   end
 
+  // MACRO CLOCK GATES
+  // Each gate enable is a register set from every term that can raise its port's enable in
+  // the next cycle, because the gates are clocked early and the issue decision and the merge
+  // compare settle too late for them. The port's own enable still decides the access.
+  wire        insert_issue = issue && ((issue_op == OP_MISS) || (issue_op == OP_RETRY));
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      table_read_open <= 1'b0;
+      table_write_open <= 1'b0;
+      store_write_open <= 1'b0;
+    end else begin
+      table_read_open <= l1_valid || run || replay || scan_found0 || scan_found1 || (held_valid && retry_pending) || fill_valid || miss_waiting;
+      table_write_open <= insert_issue || squash || run;
+      store_write_open <= miss_lookup;
+    end
+  end
+
+  assign fill_lookup = l1_fill;
+
   // STATUS
   assign held_stall = held_valid && (!cfg_stash_en || stash_full_q);
   assign miss_busy = miss_lookup || run;
diff -ruN a/rtl/scb_rf_mshr.v b/rtl/scb_rf_mshr.v
--- a/rtl/scb_rf_mshr.v
+++ b/rtl/scb_rf_mshr.v
@@ -1,6 +1,9 @@
 // One miss table of 32 entries.
 module scb_rf_mshr (
   input  wire        clk,
+  input  wire        scan_en,
+  input  wire        read_clock_enable,
+  input  wire        write_clock_enable,
   input  wire        read,
   input  wire [4:0]  read_address,
   output wire [45:0] rdata,
@@ -10,6 +13,23 @@
   input  wire [45:0] wmask
 );
 
+  wire read_clock;
+  wire write_clock;
+
+  scb_icg u_read_gate (
+    .clk     (clk),
+    .en      (read_clock_enable),
+    .test_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  scb_icg u_write_gate (
+    .clk     (clk),
+    .en      (write_clock_enable),
+    .test_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_32x46 u_rf (
     .rdata_out (rdata),
     .raddr_in  (read_address),
@@ -18,8 +38,8 @@
     .waddr_in  (write_address),
     .wen_in    (write),
     .wmask_in  (wmask),
-    .rclk      (clk),
-    .wclk      (clk)
+    .rclk      (read_clock),
+    .wclk      (write_clock)
   );
 
 endmodule
diff -ruN a/rtl/scb_rf_sub.v b/rtl/scb_rf_sub.v
--- a/rtl/scb_rf_sub.v
+++ b/rtl/scb_rf_sub.v
@@ -1,6 +1,9 @@
 // Subentry store of 64 rows.
 module scb_rf_sub (
   input  wire        clk,
+  input  wire        scan_en,
+  input  wire        read_clock_enable,
+  input  wire        write_clock_enable,
   input  wire        read,
   input  wire [5:0]  read_address,
   output wire [63:0] rdata,
@@ -10,6 +13,23 @@
   input  wire [63:0] wmask
 );
 
+  wire read_clock;
+  wire write_clock;
+
+  scb_icg u_read_gate (
+    .clk     (clk),
+    .en      (read_clock_enable),
+    .test_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  scb_icg u_write_gate (
+    .clk     (clk),
+    .en      (write_clock_enable),
+    .test_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_64x64 u_rf (
     .rdata_out (rdata),
     .raddr_in  (read_address),
@@ -18,8 +38,8 @@
     .waddr_in  (write_address),
     .wen_in    (write),
     .wmask_in  (wmask),
-    .rclk      (clk),
-    .wclk      (clk)
+    .rclk      (read_clock),
+    .wclk      (write_clock)
   );
 
 endmodule
diff -ruN a/rtl/scb_sram_data.v b/rtl/scb_sram_data.v
--- a/rtl/scb_sram_data.v
+++ b/rtl/scb_sram_data.v
@@ -1,6 +1,7 @@
 // Data array for one half of every line of a bank.
 module scb_sram_data (
   input  wire         clk,
+  input  wire         scan_en,
   input  wire         enable,
   input  wire         write,
   input  wire [7:0]   address,
@@ -8,12 +9,21 @@
   output wire [255:0] rdata
 );
 
+  wire ram_clock;
+
+  scb_icg u_clock_gate (
+    .clk     (clk),
+    .en      (enable),
+    .test_en (scan_en),
+    .gclk    (ram_clock)
+  );
+
   fakeram7_256x256 u_ram (
     .rd_out  (rdata),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clock),
     .ce_in   (enable)
   );
 
diff -ruN a/rtl/scb_subentry.v b/rtl/scb_subentry.v
--- a/rtl/scb_subentry.v
+++ b/rtl/scb_subentry.v
@@ -2,12 +2,14 @@
 module scb_subentry (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
 
   // WRITE PORT
   input  wire        write,
   input  wire [5:0]  write_address,
   input  wire [63:0] wdata,
   input  wire [63:0] wmask,
+  input  wire        write_open,       // write gate, a superset of write
 
   // FREE LIST
   input  wire        alloc,            // takes free_row
@@ -15,6 +17,7 @@
   output reg  [6:0]  free_rows,
 
   // CHAIN WALK
+  input  wire        fill_lookup,      // a start can follow at the next edge
   input  wire        start,
   input  wire [5:0]  start_row,
   input  wire [1:0]  start_slots,      // slots used in the first row
@@ -71,9 +74,13 @@
   reg         read_enable;
   reg  [5:0]  read_address;
   wire [63:0] rdata;
+  reg         read_open;
 
   scb_rf_sub u_store (
     .clk           (clk),
+    .scan_en       (scan_en),
+    .read_clock_enable  (read_open),
+    .write_clock_enable (write_open),
     .read          (read_enable),
     .read_address  (read_address),
     .rdata         (rdata),
@@ -117,6 +124,14 @@
       read_address = row;
   end
 
+  // A walk reads in every cycle from its start until the row_ready register falls
+  always @(posedge clk) begin
+    if (!rst_n)
+      read_open <= 1'b0;
+    else
+      read_open <= fill_lookup || start || row_ready;
+  end
+
   assign walk_free = advance;
   assign walk_free_row = row;
 
