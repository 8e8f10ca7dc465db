--- a/rtl/dtc_lane.v
+++ b/rtl/dtc_lane.v
@@ -220,19 +220,26 @@
   );
 
   // HEAD REQUEST
-  // A stub with an empty mask leaves without arbitrating.
-  assign stub_request = front_request;
-  assign pop = grant | close | front_discard;
+  // A stub with an empty mask, and every stub once the crossing has reached
+  // its limit, leaves without arbitrating.
+  wire at_limit;
+  wire truncate = front_request & at_limit;
+  wire discard = front_discard | truncate;
+
+  assign stub_request = front_request & ~at_limit;
+  assign pop = grant | close | discard;
 
   // STATUS
   dtc_lane_status u_status (
     .clk       (clk),
     .rst_n     (rst_n),
-    .stub_left (grant | front_discard),
+    .stub_left (grant | discard),
     .discarded (front_discard),
+    .truncate  (truncate),
     .closed    (close),
     .token_bx  (head_bx),
     .bx_error  (bx_error),
+    .at_limit  (at_limit),
     .status    (status)
   );
 
--- a/rtl/dtc_lane_status.v
+++ b/rtl/dtc_lane_status.v
@@ -4,20 +4,26 @@
   input         rst_n,
   input         stub_left,     // a stub left the head, sent or discarded
   input         discarded,     // that stub had an empty mask
+  input         truncate,      // a matched stub was discarded past the limit
   input         closed,        // the lane's token left with a marker
   input  [7:0]  token_bx,
   input         bx_error,
+  output        at_limit,      // 96 or more stubs of this crossing have left
   output [31:0] status
 );
 
   reg [6:0] count;
-  reg       truncated;         // reserved, reads zero in this revision
+  reg       truncated;
   reg [6:0] last_count;
   reg [7:0] last_bx;
   reg [6:0] unmatched;
 
   assign status = {unmatched, bx_error, last_bx, 1'b0, last_count, truncated, count};
 
+  // The count saturates at 127 and never wraps, so the limit holds until the
+  // crossing closes.
+  assign at_limit = count[6] & count[5];
+
   // CROSSING COUNT
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -43,11 +49,11 @@
   end
 
   // TRUNCATION FLAG
-  // Held as a flop that only resets, so that the truncation change later
-  // adds logic in front of it and no new clock sink.
   always @(posedge clk) begin
     if (!rst_n) begin
       truncated <= 1'b0;
+    end else if (truncate) begin
+      truncated <= 1'b1;
     end
   end
 
