--- a/rtl/bce_quantizer.sv
+++ b/rtl/bce_quantizer.sv
@@ -95,6 +95,8 @@
   logic [MODE_W-1:0]                  mode;
   logic [5:0]                         precision;
   logic                               valid;
+  logic                               odd_block;
+  logic                               skip;
 
   logic                               magnitude_clk;
   logic [3:0][2:0][10:0]              magnitude;
@@ -325,6 +327,18 @@
     end
   end
 
+  // block parity from the compute reset, stepped as the last partition enters its buffer;
+  // a tile whose partition 4k is disabled gives no candidate in an odd block
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      odd_block <= 1'b0;
+    end else if (phase[8] && (late_part == 2'd3)) begin
+      odd_block <= !odd_block;
+    end
+  end
+
+  assign skip = !(late_epoch ? enables1[0] : enables0[0]) && odd_block;
+
   // magnitudes at the chosen precision
   bce_clock_gate u_magnitude_gate (
     .clk(clk),
@@ -467,7 +481,7 @@
       buffer_unq_a[0] <= unquantized[0];
       buffer_unq_a[1] <= unquantized[2];
       buffer_mode <= mode;
-      buffer_valid <= valid;
+      buffer_valid <= valid && !skip;
       buffer_endpoint <= quantized;
     end
 
