diff -ruN a/rtl/obe_engine.sv b/rtl/obe_engine.sv
--- a/rtl/obe_engine.sv
+++ b/rtl/obe_engine.sv
@@ -11,10 +11,11 @@
   output logic [127:0] tob_tdata,
   output logic         tob_tvalid,
   input  logic         tob_tready,
+  input  logic [3:0]   ring_in_engine_number,
   input  logic         ring_in_valid,
-  input  logic [47:0]  ring_in_data,
+  input  logic [51:0]  ring_in_data,
   output logic         ring_out_valid,
-  output logic [47:0]  ring_out_data,
+  output logic [51:0]  ring_out_data,
   input  logic         scan_en,
   input  logic         test_mode,
   // Chains 12 and 13 are stitched after synthesis
@@ -237,6 +238,28 @@
   logic [4:0]       ring_valid;
   logic [4:0][47:0] ring_data;
 
+  // Mark requests for other engines
+  // The nodes pass responses unchanged, so a request for another engine goes round as a response and its response
+  // bit is cleared again at ring_out. Its engine number travels beside the nodes' frame registers.
+  logic        ring_in_foreign;
+  logic [47:0] ring_in_frame;
+
+  assign ring_in_foreign = ~ring_in_data[45] & (ring_in_data[51:48] != ring_in_engine_number);
+  assign ring_in_frame   = {ring_in_data[47:46], ring_in_data[45] | ring_in_foreign, ring_in_data[44:0]};
+
+  // Carry the engine field and the mark in step with the nodes
+  logic [4:0][3:0] ring_engine;
+  logic [4:0]      ring_foreign;
+
+  always_ff @(posedge ring_clk) begin
+    ring_engine[0]  <= ring_in_data[51:48];
+    ring_foreign[0] <= ring_in_foreign;
+    for (int i = 1; i < 5; i++) begin
+      ring_engine[i]  <= ring_engine[i-1];
+      ring_foreign[i] <= ring_foreign[i-1];
+    end
+  end
+
   ring_node #(
     .COUNTERS (4),
     .IDENTITY (32'h0B20_0000),
@@ -250,7 +273,7 @@
     .node_id         (3'd4),
     .id_low          (2'd0),
     .ring_in_valid   (ring_in_valid),
-    .ring_in_data    (ring_in_data),
+    .ring_in_data    (ring_in_frame),
     .ring_out_valid  (ring_valid[0]),
     .ring_out_data   (ring_data[0]),
     .counter_values  (counter_values),
@@ -357,8 +380,9 @@
     .scan_out       (scan_out[11:9])
   );
 
+  // Restore requests for other engines
   assign ring_out_valid = ring_valid[4];
-  assign ring_out_data  = ring_data[4];
+  assign ring_out_data  = {ring_engine[4], ring_data[4][47:46], ring_data[4][45] & ~ring_foreign[4], ring_data[4][44:0]};
 
   // Tie the top's own chains until they are stitched
   assign scan_out[13:12] = 2'b00;
diff -ruN a/rtl/tob_tx.sv b/rtl/tob_tx.sv
--- a/rtl/tob_tx.sv
+++ b/rtl/tob_tx.sv
@@ -52,6 +52,12 @@
     end
   end
 
+  // Select the oldest stored beat
+  // The read pointer counts 0 to 2, so its value 3 is never reached and selects entry 2.
+  logic [106:0] stored;
+
+  assign stored = read_pointer[1] ? store[2] : (read_pointer[0] ? store[1] : store[0]);
+
   // Load the output register with the oldest beat
   // With the store empty the read pointer equals the write pointer, so the oldest beat is the first new one.
   logic take;
@@ -71,7 +77,7 @@
   always_ff @(posedge clk) begin
     if (take) begin
       if (held) begin
-        out_data <= store[read_pointer];
+        out_data <= stored;
       end else begin
         out_data <= first;
       end
@@ -105,9 +111,11 @@
   assign tob_tdata  = {21'b0, out_data};
   assign busy       = out_valid;
 
-  // Check the reservation
+  // Check the reservation and the pointers
   always_ff @(posedge clk) begin
     if (!reset) begin
+      assert (read_pointer != 2'd3 && write_pointer != 2'd3)
+        else $error("tob_tx: a pointer left 0 to 2");
       assert ({1'b0, count} + {1'b0, pushes} <= 3'd3 + {2'b0, take})
         else $error("tob_tx: beat arrived at a full buffer");
     end
