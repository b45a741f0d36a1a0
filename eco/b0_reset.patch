diff -ruN a/rtl/scb_axi_rd.v b/rtl/scb_axi_rd.v
--- a/rtl/scb_axi_rd.v
+++ b/rtl/scb_axi_rd.v
@@ -51,37 +51,63 @@
   // never lost. An end clears its pointers only while it sees the other end in reset too, and
   // leaves reset only after it has seen every pointer of both FIFOs at zero. Neither end can
   // then read a pointer that jumped.
+  //
+  // A reset first sets the side's wanted bit, which holds its own end in reset and crosses on
+  // a synchronizer of its own, so both ends enter at once. The request rises only when the
+  // acknowledge of the last request is low, because a stale acknowledge would end a new
+  // request before the other side had seen it. The wanted bit falls with the acknowledged
+  // request.
 
+  reg        core_pend_wanted;        // core side wants a crossing reset
   reg        core_pend;               // core side requests a crossing reset
   reg        core_end_rst;            // core end of both FIFOs in reset
   wire       core_ack;                // fabric side has seen core_pend
   wire       core_sees_fabric;        // fabric side requests
+  wire       core_sees_fabric_wanted; // fabric side wants a crossing reset
   wire       core_sees_fabric_end;    // fabric end in reset
   wire       core_clear;              // every pointer seen at zero from the core end
 
+  reg        fabric_pend_wanted;
   reg        fabric_pend;
   reg        fabric_end_rst;
   wire       fabric_ack;
   wire       fabric_sees_core;
+  wire       fabric_sees_core_wanted;
   wire       fabric_sees_core_end;
   wire       fabric_clear;
 
-  // The core side requests from the edge at which the pin is first sampled low, one edge
+  // The core side wants a reset from the edge at which the pin is first sampled low, one edge
   // before the internal reset, so that axi_rready falls within three fabric_clk cycles of it.
-  wire       core_pend_next = ~core_rst_n | ~rst_n | (core_pend & ~core_ack);
-  wire       fabric_pend_next = ~fabric_rst_n | (fabric_pend & ~fabric_ack);
-  wire       core_end_rst_next = core_pend_next | core_ack | core_sees_fabric | (core_end_rst & ~core_clear);
-  wire       fabric_end_rst_next = fabric_pend_next | fabric_ack | fabric_sees_core | (fabric_end_rst & ~fabric_clear);
+  wire       core_reset = ~core_rst_n | ~rst_n;
+  wire       fabric_reset = ~fabric_rst_n;
+  wire       core_pend_wanted_next = core_reset | (core_pend_wanted & ~(core_pend & core_ack));
+  wire       fabric_pend_wanted_next = fabric_reset | (fabric_pend_wanted & ~(fabric_pend & fabric_ack));
+  wire       core_end_rst_next = core_pend_wanted_next | core_ack | core_sees_fabric |
+                                 core_sees_fabric_wanted | (core_end_rst & ~core_clear);
+  wire       fabric_end_rst_next = fabric_pend_wanted_next | fabric_ack | fabric_sees_core |
+                                   fabric_sees_core_wanted | (fabric_end_rst & ~fabric_clear);
   wire       core_pointer_rst = core_end_rst & core_sees_fabric_end;
   wire       fabric_pointer_rst = fabric_end_rst & fabric_sees_core_end;
 
+  // While the other side wants a reset too, its end enters reset anyway, and the request
+  // follows the wanted bit whatever the acknowledge. This also gives the requests known values
+  // when both sides are reset at power-up: the synchronizers have no reset, so the
+  // acknowledges are unknown then, while the wanted bits are known from the first edges.
   always @(posedge core_clk) begin
-    core_pend <= core_pend_next;
+    core_pend_wanted <= core_pend_wanted_next;
+    if (core_ack & ~core_sees_fabric_wanted)
+      core_pend <= core_pend & core_reset;
+    else
+      core_pend <= core_pend_wanted_next;
     core_end_rst <= core_end_rst_next;
   end
 
   always @(posedge fabric_clk) begin
-    fabric_pend <= fabric_pend_next;
+    fabric_pend_wanted <= fabric_pend_wanted_next;
+    if (fabric_ack & ~fabric_sees_core_wanted)
+      fabric_pend <= fabric_pend & fabric_reset;
+    else
+      fabric_pend <= fabric_pend_wanted_next;
     fabric_end_rst <= fabric_end_rst_next;
   end
 
@@ -109,6 +135,18 @@
     .req_out (fabric_ack)
   );
 
+  scb_reset_sync u_core_wanted_to_fabric (
+    .clk     (fabric_clk),
+    .req_in  (core_pend_wanted),
+    .req_out (fabric_sees_core_wanted)
+  );
+
+  scb_reset_sync u_fabric_wanted_to_core (
+    .clk     (core_clk),
+    .req_in  (fabric_pend_wanted),
+    .req_out (core_sees_fabric_wanted)
+  );
+
   scb_reset_sync u_core_end_to_fabric (
     .clk     (fabric_clk),
     .req_in  (core_end_rst),
@@ -128,7 +166,8 @@
   // read from the cycle the core end enters reset up to and including that pulse.
   reg        replay_wait;
   reg        replay_q;
-  wire       replay_go = replay_wait & ~core_end_rst & ~core_sees_fabric_end & ~core_sees_fabric;
+  wire       replay_go = replay_wait & ~core_end_rst & ~core_sees_fabric_end & ~core_sees_fabric &
+                         ~core_sees_fabric_wanted;
   wire       replay_wait_next = (replay_wait | core_end_rst) & ~replay_go;
 
   always @(posedge core_clk) begin
@@ -459,7 +498,8 @@
   // AR OUTPUT REGISTER
   // The word register follows the FIFO head whenever it is free, also when no AR may leave, so
   // axi_arready reaches the 34 word enables through one gate.
-  wire            ar_may_leave = ~fabric_end_rst & ~fabric_sees_core & ~drain & ~ar_empty;
+  wire            ar_may_leave = ~fabric_end_rst & ~fabric_sees_core & ~fabric_sees_core_wanted & ~drain &
+                                 ~ar_empty;
   wire            ar_out_free = ~ar_out_valid | axi_arready;
 
   assign ar_pop = ar_may_leave & ar_out_free;
