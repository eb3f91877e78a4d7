--- a/rtl/bce_quantizer.sv
+++ b/rtl/bce_quantizer.sv
@@ -95,6 +95,7 @@
   logic [MODE_W-1:0]                  mode;
   logic [5:0]                         precision;
   logic                               valid;
+  logic                               skip;
 
   logic                               magnitude_clk;
   logic [3:0][2:0][10:0]              magnitude;
@@ -317,11 +318,18 @@
     end
   end
 
+  // The block store's halves alternate from the compute reset with block 0 in half 1, so an odd
+  // block is in half 0. A tile whose partition 4k is disabled gives no candidate there, decided a
+  // cycle ahead of the mode choice.
+  always_ff @(posedge clk) begin
+    skip <= !part_enable[0] && !first_half;
+  end
+
   always_ff @(posedge select_clk) begin
     if (phase[6]) begin
       mode <= mode_next;
       precision <= precision_next;
-      valid <= valid_next;
+      valid <= valid_next && !skip;
     end
   end
 
