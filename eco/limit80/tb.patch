--- a/tb/dtc_part_tb.sv
+++ b/tb/dtc_part_tb.sv
@@ -700,7 +700,7 @@
 
   // Queues 'stubs' stubs on one lane, and closes the crossing when 'close' is set, with tlast on the last
   // stub when 'last_on_stub' is set, else with a closing beat. Returns the stubs that will be sent: those
-  // that match, among the first 96 of the crossing.
+  // that match, among the first STUB_LIMIT of the crossing.
   function automatic int queue_lane(int lane, int stubs, bit matched_only, bit last_on_stub = 1'b0,
                                     bit close = 1'b1, int module_index = -1);
     int module_pick;
@@ -758,8 +758,9 @@
         fail($sformatf("lane %0d granted %0d stubs, expected %0d", lane, lane_grants[lane], expected[lane]));
   endtask
 
-  // One lane truncates a crossing of 200 stubs, keeps its flag through the next crossing, and limits of
-  // 95, 96 and 97 stubs follow, then a core reset while a lane discards.
+  // One lane truncates a crossing of 200 stubs and keeps its flag through the next crossing. Crossings of
+  // one stub under, at and over the limit follow, closed by tlast on their last stub and by a beat of their
+  // own, then a core reset while a lane discards.
   task automatic test_truncate();
     int expected [PART_LANES];
     setup_strips(4'hF);
@@ -787,26 +788,40 @@
     check_grants(expected);
     check_lane(0, flag_expected[0], 60);
 
-    // 96 matched stubs then four unmatched ones, and crossings of 95, 96 and 97 matched stubs, the
-    // last two closed by tlast on their last stub
+    // the limit's matched stubs then four unmatched ones, and crossings of one under, at and over the
+    // limit, the last two closed by tlast on their last stub
     truncation_reset();
     check_lane(0, 1'b0, 0);
     clear_grants();
-    expected[0] = queue_lane(0, 96, 1'b1, 1'b0, 1'b0);
+    expected[0] = queue_lane(0, STUB_LIMIT, 1'b1, 1'b0, 1'b0);
     expected[0] += queue_lane(0, 4, 1'b0, 1'b0, 1'b1, MODULE_UNMATCHED);
-    expected[1] = queue_lane(1, 95, 1'b1);
-    expected[2] = queue_lane(2, 96, 1'b1, 1'b1);
-    expected[3] = queue_lane(3, 97, 1'b1, 1'b1);
+    expected[1] = queue_lane(1, STUB_LIMIT - 1, 1'b1);
+    expected[2] = queue_lane(2, STUB_LIMIT, 1'b1, 1'b1);
+    expected[3] = queue_lane(3, STUB_LIMIT + 1, 1'b1, 1'b1);
     next_bx++;
     drain();
     check_grants(expected);
-    check_lane(0, 1'b0, 100);
-    check_lane(1, 1'b0, 95);
-    check_lane(2, 1'b0, 96);
-    check_lane(3, 1'b1, 97);
+    check_lane(0, 1'b0, STUB_LIMIT + 4);
+    check_lane(1, 1'b0, STUB_LIMIT - 1);
+    check_lane(2, 1'b0, STUB_LIMIT);
+    check_lane(3, 1'b1, STUB_LIMIT + 1);
     if (model.unmatched[0] != 4)
       fail($sformatf("lane 0 counted %0d unmatched stubs, expected 4", model.unmatched[0]));
 
+    // the same counts the other way round: one under the limit closed by tlast, at and over it by a beat
+    clear_grants();
+    expected[0] = queue_lane(0, STUB_LIMIT - 1, 1'b1, 1'b1);
+    expected[1] = queue_lane(1, STUB_LIMIT, 1'b1);
+    expected[2] = queue_lane(2, STUB_LIMIT + 1, 1'b1);
+    expected[3] = queue_lane(3, int'($urandom_range(5)), 1'b0);
+    next_bx++;
+    drain();
+    check_grants(expected);
+    check_lane(0, 1'b0, STUB_LIMIT - 1);
+    check_lane(1, 1'b0, STUB_LIMIT);
+    check_lane(2, 1'b1, STUB_LIMIT + 1);
+    check_lane(3, 1'b1, model.last_count[3]);
+
     // core reset while lane 0 discards
     void'(queue_lane(0, 300, 1'b0));
     for (int lane = 1; lane < PART_LANES; lane++)
@@ -828,8 +843,8 @@
     check_lane(0, 1'b0, 80);
   endtask
 
-  // Every lane truncates in one crossing while the FIFOs fill, then a lane's 96th stub waits for a full
-  // FIFO before the rest of its crossing is discarded.
+  // Every lane truncates in one crossing while the FIFOs fill, then a lane's last stub under the limit
+  // waits for a full FIFO before the rest of its crossing is discarded.
   task automatic test_truncate_full();
     int expected [PART_LANES];
     setup_strips(4'hF);
@@ -839,7 +854,7 @@
       clear_grants();
       pop_percent = (round == 0) ? 0 : 15 * round;
       for (int lane = 0; lane < PART_LANES; lane++)
-        expected[lane] = queue_lane(lane, int'($urandom_range(200, 97)), 1'b0, 1'($urandom));
+        expected[lane] = queue_lane(lane, int'($urandom_range(200, STUB_LIMIT + 1)), 1'b0, 1'($urandom));
       next_bx++;
       wait_cycles(400);
       drain();
@@ -848,14 +863,14 @@
         check_lane(lane, flag_expected[lane], model.last_count[lane]);
     end
 
-    // Lane 1 fills FIFO 0, which is not popped, before lane 0's 96th stub asks for it.
+    // Lane 1 fills FIFO 0, which is not popped, before lane 0's last stub under the limit asks for it.
     truncation_reset();
     pop_percent = 60;
     pop_hold = 8'h01;
     clear_grants();
     expected[1] = queue_lane(1, 70, 1'b1, 1'b0, 1'b1, 0);
     expected[0] = 0;
-    for (int index = 0; index < 95; index++)
+    for (int index = 0; index < STUB_LIMIT - 1; index++)
       expected[0] += queue_lane(0, 1, 1'b1, 1'b0, 1'b0, 1 + index % 7);
     expected[0] += queue_lane(0, 1, 1'b1, 1'b0, 1'b0, 0);
     for (int index = 0; index < 10; index++)
@@ -866,13 +881,13 @@
     next_bx++;
     wait_cycles(400);
     if (model.count[0] != STUB_LIMIT - 1 || model.occupancy(0) != FIFO_DEPTH)
-      fail($sformatf("lane 0 at count %0d with FIFO 0 at %0d words, expected 95 and 64", model.count[0],
-                     model.occupancy(0)));
+      fail($sformatf("lane 0 at count %0d with FIFO 0 at %0d words, expected %0d and %0d", model.count[0],
+                     model.occupancy(0), STUB_LIMIT - 1, FIFO_DEPTH));
     check_lane(0, 1'b0, 0, STUB_LIMIT - 1);
     pop_hold = 8'h00;
     drain();
     check_grants(expected);
-    check_lane(0, 1'b1, 106);
+    check_lane(0, 1'b1, STUB_LIMIT + 10);
     check_lane(1, 1'b0, 70);
 
     clear_grants();
--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -1867,16 +1867,19 @@
   endtask
 
   // TRUNCATION
-  // Stubs of strip modules on one lane, closed by a beat of its own unless 'close' is clear.
-  function automatic void queue_lane(int lane, int stubs, bit matched_only, bit close = 1'b1);
+  // Stubs of strip modules on one lane, random ones unless 'module_index' is given. The crossing is closed
+  // when 'close' is set, by tlast on the last stub with 'last_on_stub', else by a beat of its own.
+  function automatic void queue_lane(int lane, int stubs, bit matched_only, bit close = 1'b1,
+                                     bit last_on_stub = 1'b0, int module_index = -1);
     int module_pick;
     for (int index = 0; index < stubs; index++) begin
-      module_pick = int'($urandom_range(31));
+      module_pick = (module_index >= 0) ? module_index : int'($urandom_range(31));
       if (matched_only && module_pick == MODULE_UNMATCHED)
         module_pick = 0;
-      traffic.push_beat(lane, traffic.stub_beat(traffic.next_bx, module_pick), 1'b0);
+      traffic.push_beat(lane, traffic.stub_beat(traffic.next_bx, module_pick),
+                        close && last_on_stub && index == stubs - 1);
     end
-    if (close)
+    if (close && !(last_on_stub && stubs > 0))
       traffic.push_beat(lane, traffic.empty_beat(traffic.next_bx), 1'b1);
   endfunction
 
@@ -1888,9 +1891,57 @@
     check_status(lanes);
   endtask
 
-  // A lane truncates a crossing of 200 stubs and keeps its flag, partition 0 sends crossings of 95, 96
-  // and 97 stubs, every lane of partition 1 and then every lane of the block truncates in one crossing
-  // under output pauses, and a core reset comes while a lane of partition 3 discards.
+  // Each output is held in turn while lanes 1 to 3 of every partition fill their FIFO for it. Lane 0 of
+  // each partition then sends the limit's stubs for the other outputs and 30 more for the held one, which
+  // must leave its head although that FIFO is full.
+  task automatic truncate_behind_full();
+    int start;
+    int waiting;
+    bit busy;
+    ready_percent = 100;
+    for (int held = 0; held < OUTPUTS; held++) begin
+      held_links = 8'(1 << held);
+      for (int lane = 0; lane < LANES; lane++)
+        if (lane % PART_LANES != 0)
+          queue_lane(lane, 60, 1'b1, 1'b1, 1'b0, held);
+      wait_cycles(200);
+      for (int part = 0; part < PARTITIONS; part++) begin
+        for (int index = 0; index < STUB_LIMIT; index++)
+          queue_lane(4*part, 1, 1'b1, 1'b0, 1'b0, (held + 1 + index % 7) % OUTPUTS);
+        queue_lane(4*part, 30, 1'b1, 1'b1, 1'b1, held);
+      end
+      traffic.next_bx++;
+      start = cycle;
+      busy = 1'b1;
+      while (busy && cycle - start < 400) begin
+        @(posedge clk);
+        busy = 1'b0;
+        for (int part = 0; part < PARTITIONS; part++)
+          if (traffic.lane_data[4*part].size() > 0)
+            busy = 1'b1;
+      end
+      for (int part = 0; part < PARTITIONS; part++) begin
+        waiting = 0;
+        for (int lane = 4*part + 1; lane < 4*part + 4; lane++)
+          waiting += traffic.lane_data[lane].size();
+        if (traffic.lane_data[4*part].size() > 0)
+          fail($sformatf("case full: lane %0d's stubs past the limit held by the full FIFO of output %0d", 4*part,
+                         held));
+        if (waiting == 0)
+          fail($sformatf("case full: partition %0d's FIFO for output %0d never filled", part, held));
+      end
+      $display("case full: output %0d held, the lanes past the limit took their last beats after %0d cycles",
+               held, cycle - start);
+      held_links = '0;
+      drain();
+      expect_flags(16'hFFFF, 16'h1111);
+    end
+  endtask
+
+  // A lane truncates a crossing of 200 stubs and keeps its flag. Partitions 0 and 3 send crossings of one
+  // stub under, at and over the limit, closed by a beat of their own and by tlast on their last stub. Every
+  // lane of partition 1 and then every lane of the block truncates in one crossing under output pauses, a
+  // core reset comes while a lane of partition 3 discards, and lanes truncate behind full FIFOs.
   task automatic test_truncate();
     int round;
     configure(LAYOUT_STRIPS, 16'hFFFF);
@@ -1904,20 +1955,28 @@
         queue_lane(lane, int'($urandom_range(3)), 1'b0);
     traffic.next_bx++;
     drain();
+    if (model.status_word(9)[14:8] != 7'(SATURATE))
+      fail($sformatf("bench: lane 9 last count %0d in the model, expected %0d", model.status_word(9)[14:8],
+                     SATURATE));
     expect_flags(16'hFFFF, 16'h0200);
     queue_crossings(1, 16'hFFFF, 0, 3);
     for (int lane = 0; lane < LANES; lane++)
-      queue_lane(lane, (lane == 9) ? 90 : int'($urandom_range(4)), 1'b0);
+      queue_lane(lane, (lane == 9) ? STUB_LIMIT - 6 : int'($urandom_range(4)), 1'b0);
     traffic.next_bx++;
     drain();
     expect_flags(16'hFFFF, 16'h0200);
 
     ready_percent = 30;
     for (int lane = 0; lane < LANES; lane++)
-      queue_lane(lane, (lane < 3) ? 95 + lane : int'($urandom_range(6)), lane < 3);
+      if (lane < 3)
+        queue_lane(lane, STUB_LIMIT - 1 + lane, 1'b1);
+      else if (lane >= 12 && lane < 15)
+        queue_lane(lane, STUB_LIMIT - 13 + lane, 1'b1, 1'b1, 1'b1);
+      else
+        queue_lane(lane, int'($urandom_range(6)), 1'b0);
     traffic.next_bx++;
     drain();
-    expect_flags(16'hFFFF, 16'h0204);
+    expect_flags(16'hFFFF, 16'h4204);
 
     ready_percent = 20;
     for (round = 0; round < 2; round++) begin
@@ -1928,9 +1987,9 @@
       wait_inputs();
     end
     drain();
-    expect_flags(16'hFFFF, 16'h02F4);
+    expect_flags(16'hFFFF, 16'h42F4);
     for (int lane = 0; lane < LANES; lane++)
-      queue_lane(lane, int'($urandom_range(120, 97)), 1'b1);
+      queue_lane(lane, int'($urandom_range(STUB_LIMIT + 24, STUB_LIMIT + 1)), 1'b1);
     traffic.next_bx++;
     drain();
     expect_flags(16'hFFFF, 16'hFFFF);
@@ -1951,10 +2010,12 @@
     expect_flags(16'hFFFF, 16'h0000);
     queue_crossings(1, 16'hFFFF, 0, 3);
     for (int lane = 0; lane < LANES; lane++)
-      queue_lane(lane, (lane == 12) ? 80 : int'($urandom_range(4)), 1'b0);
+      queue_lane(lane, (lane == 12) ? STUB_LIMIT : int'($urandom_range(4)), 1'b0);
     traffic.next_bx++;
     drain();
     expect_flags(16'hFFFF, 16'h0000);
+
+    truncate_behind_full();
   endtask
 
   // MAIN
