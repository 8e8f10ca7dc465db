--- a/rtl/dtc_lane_status.v
+++ b/rtl/dtc_lane_status.v
@@ -8,7 +8,7 @@
   input         closed,        // the lane's token left with a marker
   input  [7:0]  token_bx,
   input         bx_error,
-  output        at_limit,      // 96 or more stubs of this crossing have left
+  output        at_limit,      // 80 or more stubs of this crossing have left
   output [31:0] status
 );
 
@@ -22,7 +22,7 @@
 
   // The count saturates at 127 and never wraps, so the limit holds until the
   // crossing closes.
-  assign at_limit = count[6] & count[5];
+  assign at_limit = count[6] & (count[5] | count[4]);
 
   // CROSSING COUNT
   always @(posedge clk) begin
