--- a/rtl/fhs_arb_priority.v
+++ b/rtl/fhs_arb_priority.v
@@ -1,4 +1,4 @@
-// Arbiter priority, tied to path 0 in revision A0.
+// Arbiter priority: the path that lost the last conflict wins the next one.
 module fhs_arb_priority (
   input  wire clk,
   input  wire rst_n,
@@ -6,10 +6,17 @@
   output wire priority_path   // path that wins a conflict
 );
 
-  // Synthesis keeps this boundary, so the tie stays a cell and the grant and
-  // hold logic of both paths is built and timed. Revision A1 drives
-  // priority_path from a spare flop on clk, rst_n and conflict, whose next
-  // state is priority_path ^ conflict.
-  assign priority_path = 1'b0;
+  // Revision A1 builds this flop from the spare group at the hub, in place
+  // of the tie of A0, so it keeps the boundary that synthesis kept for A0.
+  reg last_loser;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      last_loser <= 1'b0;
+    else
+      last_loser <= last_loser ^ conflict;
+  end
+
+  assign priority_path = last_loser;
 
 endmodule
