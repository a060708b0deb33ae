--- a/rtl/obe_engine.sv
+++ b/rtl/obe_engine.sv
@@ -206,18 +206,28 @@
     end
   end
 
+  // Take the engine number on the ring clock for the top-of-book tag
+  // The chip ties the number and changes it only while both resets are asserted, so the register has no reset or
+  // enable, and the tag registers in u_tob_tx take it across to the core clock with no synchroniser.
+  logic [3:0] engine_number_ring;
+
+  always_ff @(posedge ring_clk) begin
+    engine_number_ring <= ring_in_engine_number;
+  end
+
   // Top-of-book output
   tob_tx u_tob_tx (
-    .clk         (core_clk),
-    .reset       (reset),
-    .test_enable (scan_en),
-    .beat_valid  (store_beat_valid),
-    .beat        (store_beat),
-    .tob_tready  (tob_tready),
-    .tob_tvalid  (tob_tvalid),
-    .tob_tdata   (tob_tdata),
-    .pop         (tob_pop),
-    .busy        (tx_busy)
+    .clk           (core_clk),
+    .reset         (reset),
+    .test_enable   (scan_en),
+    .beat_valid    (store_beat_valid),
+    .beat          (store_beat),
+    .tob_tready    (tob_tready),
+    .engine_number (engine_number_ring),
+    .tob_tvalid    (tob_tvalid),
+    .tob_tdata     (tob_tdata),
+    .pop           (tob_pop),
+    .busy          (tx_busy)
   );
 
   // Counters
--- a/rtl/tob_tx.sv
+++ b/rtl/tob_tx.sv
@@ -7,6 +7,7 @@
   input  logic [1:0]        beat_valid,
   input  logic [1:0][106:0] beat,
   input  logic              tob_tready,
+  input  logic [3:0]        engine_number,
   output logic              tob_tvalid,
   output logic [127:0]      tob_tdata,
   output logic              pop,
@@ -119,8 +120,16 @@
     end
   end
 
+  // Tag every beat with the engine number
+  // The chip ties the number, so the register has no reset or enable and only ever reloads the value it holds.
+  logic [3:0] engine_tag;
+
+  always_ff @(posedge clk) begin
+    engine_tag <= engine_number;
+  end
+
   assign tob_tvalid = out_valid;
-  assign tob_tdata  = {21'b0, out_data};
+  assign tob_tdata  = {17'b0, engine_tag, out_data};
   assign busy       = out_valid;
 
   // Check the reservation and the pointers
