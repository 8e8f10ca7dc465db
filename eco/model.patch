--- a/model/dtc_model_pkg.sv
+++ b/model/dtc_model_pkg.sv
@@ -10,6 +10,7 @@
   localparam int FIFO_DEPTH = 64;
   localparam int STAGES = 6;             // lane registers between slice and head queue
   localparam int SATURATE = 127;
+  localparam int STUB_LIMIT = 96;        // stubs of a lane's crossing that can be sent
   localparam bit [63:0] MASK_FIELD = 64'h7F8;
 
   localparam int ITEM_NONE = 0;
@@ -309,12 +310,14 @@
     int last_count [PART_LANES];
     int last_bx [PART_LANES];
     int unmatched [PART_LANES];
+    bit truncated [PART_LANES];
     bit bx_error;
 
     // counters for the bench's report
     int stub_grants;
     int markers;
     int discards;
+    int truncations;
     int full_cycles;
     int contention_cycles;
     string fault;
@@ -328,6 +331,7 @@
       stub_grants = 0;
       markers = 0;
       discards = 0;
+      truncations = 0;
       full_cycles = 0;
       contention_cycles = 0;
       fault = "";
@@ -346,6 +350,7 @@
         last_count[lane] = 0;
         last_bx[lane] = 0;
         unmatched[lane] = 0;
+        truncated[lane] = 1'b0;
       end
       for (int output_index = 0; output_index < OUTPUTS; output_index++)
         fifo[output_index].delete();
@@ -374,6 +379,7 @@
       bit [31:0] word;
       word = '0;
       word[6:0] = count[lane][6:0];
+      word[7] = truncated[lane];
       word[14:8] = last_count[lane][6:0];
       word[23:16] = last_bx[lane][7:0];
       word[24] = bx_error;
@@ -492,6 +498,7 @@
       int lane;
       bit [31:0] status_before;
       bit error_set;
+      bit [3:0] at_limit;
 
       status_before = status_word(reg_rsel);
       error_set = 1'b0;
@@ -539,14 +546,21 @@
         end
       end
 
-      // DISCARD OF UNMATCHED STUBS
+      // DISCARD OF UNMATCHED AND TRUNCATED STUBS
       for (int index = 0; index < PART_LANES; index++) begin
+        at_limit[index] = (count[index] >= STUB_LIMIT);
         if (front[index].kind == ITEM_STUB && front[index].mask == 0) begin
           void'(head[index].pop_front());
           count[index] = saturate(count[index] + 1);
           unmatched[index] = saturate(unmatched[index] + 1);
           discards++;
         end
+        else if (front[index].kind == ITEM_STUB && at_limit[index]) begin
+          void'(head[index].pop_front());
+          count[index] = saturate(count[index] + 1);
+          truncated[index] = 1'b1;
+          truncations++;
+        end
       end
 
       // MARKER
@@ -584,7 +598,7 @@
         first_lane = -1;
         for (int step_index = 0; step_index < PART_LANES; step_index++) begin
           lane = (pointer + step_index) % PART_LANES;
-          if (front[lane].kind == ITEM_STUB && front[lane].mask != 0) begin
+          if (front[lane].kind == ITEM_STUB && front[lane].mask != 0 && !at_limit[lane]) begin
             if ((front[lane].mask & full) == 0 && (front[lane].mask & taken) == 0) begin
               grants[lane] = 1'b1;
               taken |= front[lane].mask;
@@ -695,6 +709,7 @@
     int last_count [LANES];
     int last_bx [LANES];
     int unmatched_closed [LANES];
+    bit truncated [LANES];
     bit bx_error [PARTITIONS];
 
     int crossings_checked;
@@ -718,6 +733,7 @@
         last_count[lane] = 0;
         last_bx[lane] = 0;
         unmatched_closed[lane] = 0;
+        truncated[lane] = 1'b0;
       end
       for (int part = 0; part < PARTITIONS; part++) begin
         closed[part].delete();
@@ -839,7 +855,10 @@
             discarded = 0;
             record = lane_items[4*part + index].pop_front();
             while (!record.is_token) begin
-              crossing.stub.push_back(record);
+              if (stubs < STUB_LIMIT)
+                crossing.stub.push_back(record);
+              else if (!record.certain_unmatched())
+                truncated[4*part + index] = 1'b1;
               stubs++;
               if (record.certain_unmatched())
                 discarded++;
@@ -890,6 +909,29 @@
       end
     endfunction
 
+    // Whether a stub of the lane's open crossing past the limit may have matched.
+    function bit open_truncated(int lane);
+      int stubs;
+      bit open;
+      bit found;
+      dtc_record record;
+      stubs = 0;
+      open = 1'b1;
+      found = 1'b0;
+      for (int index = 0; index < lane_items[lane].size(); index++) begin
+        record = lane_items[lane][index];
+        if (record.is_token) begin
+          open = 1'b0;
+        end
+        else if (open) begin
+          if (stubs >= STUB_LIMIT && !record.certain_unmatched())
+            found = 1'b1;
+          stubs++;
+        end
+      end
+      return found;
+    endfunction
+
     // Stubs of the lane's open crossing, or only those that no setting lets match.
     function int open_stubs(int lane, bit unmatched_only);
       int total;
@@ -916,6 +958,7 @@
       discarded = saturate(unmatched_closed[lane] + open_stubs(lane, 1'b1));
       word = '0;
       word[6:0] = stubs[6:0];
+      word[7] = truncated[lane] || open_truncated(lane);
       word[14:8] = last_count[lane][6:0];
       word[23:16] = last_bx[lane][7:0];
       word[24] = bx_error[lane / PART_LANES];
