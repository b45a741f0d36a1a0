diff -ruN a/rtl/scb_bank.v b/rtl/scb_bank.v
--- a/rtl/scb_bank.v
+++ b/rtl/scb_bank.v
@@ -262,6 +262,7 @@
   // Slot 2 of a fill writes the tag word in the cycle in which slot 1 compares the set.
   scb_sram_tag u_tag (
     .clk     (clk),
+    .scan_en (scan_en),
     .enable  (take || install_slot),
     .write   (install_write && install),
     .address (s1_key[6:0]),
@@ -298,6 +299,7 @@
 
   scb_sram_data u_data_low (
     .clk     (clk),
+    .scan_en (scan_en),
     .enable  ((s2_request && !s2_word[2]) || fill_write),
     .write   (fill_write),
     .address (data_address),
@@ -307,6 +309,7 @@
 
   scb_sram_data u_data_high (
     .clk     (clk),
+    .scan_en (scan_en),
     .enable  ((s2_request && s2_word[2]) || fill_write),
     .write   (fill_write),
     .address (data_address),
@@ -416,6 +419,7 @@
   scb_mshr u_mshr (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .hash_key    (head[46:15]),
     .hash_index0 (hash_index0),
     .hash_index1 (hash_index1),
@@ -456,6 +460,7 @@
   scb_subentry u_subentry (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write         (sub_write),
     .write_address (sub_address),
     .wdata         (sub_wdata),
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
@@ -168,6 +169,7 @@
 
   scb_rf_mshr u_table0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (read0),
     .read_address  (read_address0),
     .rdata         (rdata0),
@@ -179,6 +181,7 @@
 
   scb_rf_mshr u_table1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (read1),
     .read_address  (read_address1),
     .rdata         (rdata1),
diff -ruN a/rtl/scb_rf_mshr.v b/rtl/scb_rf_mshr.v
--- a/rtl/scb_rf_mshr.v
+++ b/rtl/scb_rf_mshr.v
@@ -1,6 +1,7 @@
 // One miss table of 32 entries.
 module scb_rf_mshr (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        read,
   input  wire [4:0]  read_address,
   output wire [45:0] rdata,
@@ -10,6 +11,23 @@
   input  wire [45:0] wmask
 );
 
+  wire read_clock;
+  wire write_clock;
+
+  scb_icg u_read_gate (
+    .clk     (clk),
+    .en      (read),
+    .test_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  scb_icg u_write_gate (
+    .clk     (clk),
+    .en      (write),
+    .test_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_32x46 u_rf (
     .rdata_out (rdata),
     .raddr_in  (read_address),
@@ -18,8 +36,8 @@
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
@@ -1,6 +1,7 @@
 // Subentry store of 64 rows.
 module scb_rf_sub (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        read,
   input  wire [5:0]  read_address,
   output wire [63:0] rdata,
@@ -10,6 +11,23 @@
   input  wire [63:0] wmask
 );
 
+  wire read_clock;
+  wire write_clock;
+
+  scb_icg u_read_gate (
+    .clk     (clk),
+    .en      (read),
+    .test_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  scb_icg u_write_gate (
+    .clk     (clk),
+    .en      (write),
+    .test_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_64x64 u_rf (
     .rdata_out (rdata),
     .raddr_in  (read_address),
@@ -18,8 +36,8 @@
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
 
diff -ruN a/rtl/scb_sram_tag.v b/rtl/scb_sram_tag.v
--- a/rtl/scb_sram_tag.v
+++ b/rtl/scb_sram_tag.v
@@ -1,6 +1,7 @@
 // Tag array of a bank: both ways of a set in one 64-bit word.
 module scb_sram_tag (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        enable,
   input  wire        write,
   input  wire [6:0]  address,
@@ -8,12 +9,21 @@
   output wire [63:0] rdata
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
   fakeram7_128x64 u_ram (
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
@@ -2,6 +2,7 @@
 module scb_subentry (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
 
   // WRITE PORT
   input  wire        write,
@@ -74,6 +75,7 @@
 
   scb_rf_sub u_store (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (read_enable),
     .read_address  (read_address),
     .rdata         (rdata),
