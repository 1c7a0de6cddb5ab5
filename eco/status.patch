--- a/rtl/fhs_gather_vectors.v
+++ b/rtl/fhs_gather_vectors.v
@@ -81,7 +81,19 @@
       st_clamp <= {input_backward, input_forward} & {2{moved_x | moved_y}};
   end
 
-  assign spare_out = 2'b00;
+  // CLAMP STATUS
+  // Sticky until a read of STATUS, whose strobe is spare_in[0]. A clamp in
+  // the cycle of that read sets it again.
+  reg clamp_seen;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      clamp_seen <= 1'b0;
+    else
+      clamp_seen <= (|st_clamp) | (clamp_seen & ~spare_in[0]);
+  end
+
+  assign spare_out = {1'b0, clamp_seen};
 
   // PAIR REGISTER
   // It holds every vector's clamped position a cycle after the input
