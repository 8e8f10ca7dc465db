--- a/model/dtc_model_pkg.sv
+++ b/model/dtc_model_pkg.sv
@@ -10,7 +10,7 @@
   localparam int FIFO_DEPTH = 64;
   localparam int STAGES = 6;             // lane registers between slice and head queue
   localparam int SATURATE = 127;
-  localparam int STUB_LIMIT = 96;        // stubs of a lane's crossing that can be sent
+  localparam int STUB_LIMIT = 80;        // stubs of a lane's crossing that can be sent
   localparam bit [63:0] MASK_FIELD = 64'h7F8;
 
   localparam int ITEM_NONE = 0;
