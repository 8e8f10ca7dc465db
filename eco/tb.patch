--- a/tb/dtc_part_tb.sv
+++ b/tb/dtc_part_tb.sv
@@ -92,6 +92,12 @@
   int marker_full_waits;                 // cycles in which every enabled lane had its token at the front and a FIFO was full
   int next_bx;
   int window_style;
+  bit [7:0] pop_hold;                    // outputs that are never popped
+  int status_lane;                       // lane whose status is read, or -1 for a random one
+  int lane_grants [PART_LANES];          // grants seen on trace_grant
+  int lane_position [PART_LANES];        // stubs queued in the lane's open crossing
+  bit flag_expected [PART_LANES];
+  dtc_traffic strips;
 
   localparam int STYLE_RANDOM = 0;
   localparam int STYLE_FULL = 1;
@@ -160,9 +166,9 @@
       if ($urandom_range(99) >= pop_percent)
         continue;
       choice = 2*bus + int'($urandom_range(1));
-      if (available[choice] == 0)
+      if (available[choice] == 0 || pop_hold[choice])
         choice = choice ^ 1;
-      if (available[choice] > 0) begin
+      if (available[choice] > 0 && !pop_hold[choice]) begin
         xfer_pop[choice] = 1'b1;
         available[choice]--;
         if (fresh[choice])
@@ -178,7 +184,7 @@
       reg_addr = write_address.pop_front();
       reg_wdata = write_data.pop_front();
     end
-    reg_rsel = 2'($urandom);
+    reg_rsel = (status_lane >= 0) ? 2'(status_lane) : 2'($urandom);
     scan_en = 1'b0;
     scan_in = '0;
   endtask
@@ -204,6 +210,9 @@
     end
     if (model.trace_grant != 0)
       grant_cycles++;
+    for (int lane = 0; lane < PART_LANES; lane++)
+      if (trace_grant[lane] === 1'b1)
+        lane_grants[lane]++;
 
     for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
       if (model.xfer_push[output_index])
@@ -660,6 +669,220 @@
     drain();
   endtask
 
+  // TRUNCATION
+  // The strip layout of the top bench: modules 0 to 7 match one region each, 15 all eight and 16 none.
+  task automatic setup_strips(bit [3:0] enables);
+    bit [15:0] address [$];
+    bit [31:0] value [$];
+    strips = new();
+    strips.layout = LAYOUT_STRIPS;
+    for (int lane = 0; lane < PART_LANES; lane++)
+      for (int entry = 0; entry < ENTRIES; entry++)
+        write_register(10'(32*lane + entry), strips.layout_entry(lane, entry));
+    strips.window_writes(address, value);
+    foreach (address[index]) begin
+      if (address[index] < 16'h1080)
+        write_register(10'(256 + 4*address[index][6:4] + address[index][3:2]), 46'(value[index]));
+      else
+        write_register(10'(512 + address[index][3:2]), 46'(value[index]));
+    end
+    write_enables(enables);
+    wait_writes();
+  endtask
+
+  function automatic int strip_module(bit matched_only);
+    int pick;
+    pick = int'($urandom_range(31));
+    if (matched_only && pick == MODULE_UNMATCHED)
+      pick = 0;
+    return pick;
+  endfunction
+
+  // Queues 'stubs' stubs on one lane, and closes the crossing when 'close' is set, with tlast on the last
+  // stub when 'last_on_stub' is set, else with a closing beat. Returns the stubs that will be sent: those
+  // that match, among the first 96 of the crossing.
+  function automatic int queue_lane(int lane, int stubs, bit matched_only, bit last_on_stub = 1'b0,
+                                    bit close = 1'b1, int module_index = -1);
+    int module_pick;
+    int sent;
+    sent = 0;
+    for (int index = 0; index < stubs; index++) begin
+      module_pick = (module_index >= 0) ? module_index : strip_module(matched_only);
+      if (module_pick != MODULE_UNMATCHED) begin
+        if (lane_position[lane] < STUB_LIMIT)
+          sent++;
+        else
+          flag_expected[lane] = 1'b1;
+      end
+      lane_position[lane]++;
+      lane_data[lane].push_back(strips.stub_beat(next_bx, module_pick));
+      lane_last[lane].push_back(close && last_on_stub && index == stubs - 1);
+    end
+    if (close && !(last_on_stub && stubs > 0)) begin
+      lane_data[lane].push_back(encode_beat(1'b0, next_bx, 0, 0, 0, 0));
+      lane_last[lane].push_back(1'b1);
+    end
+    if (close)
+      lane_position[lane] = 0;
+    return sent;
+  endfunction
+
+  task automatic truncation_reset();
+    pulse_reset(1'b1, 1'b0, 8);
+    for (int lane = 0; lane < PART_LANES; lane++) begin
+      lane_position[lane] = 0;
+      flag_expected[lane] = 1'b0;
+    end
+  endtask
+
+  task automatic clear_grants();
+    for (int lane = 0; lane < PART_LANES; lane++)
+      lane_grants[lane] = 0;
+  endtask
+
+  // Reads a lane's status at reg_rdata and checks its count fields and truncation flag.
+  task automatic check_lane(int lane, bit flag, int last_count, int count = 0);
+    bit [31:0] word;
+    status_lane = lane;
+    wait_cycles(3);
+    word = reg_rdata;
+    status_lane = -1;
+    if (word[7] !== flag || word[14:8] !== 7'(last_count) || word[6:0] !== 7'(count))
+      fail($sformatf("lane %0d status %h: flag %b count %0d last_count %0d, expected %b, %0d and %0d", lane, word,
+                     word[7], word[6:0], word[14:8], flag, count, last_count));
+  endtask
+
+  task automatic check_grants(int expected [PART_LANES]);
+    for (int lane = 0; lane < PART_LANES; lane++)
+      if (lane_grants[lane] != expected[lane])
+        fail($sformatf("lane %0d granted %0d stubs, expected %0d", lane, lane_grants[lane], expected[lane]));
+  endtask
+
+  // One lane truncates a crossing of 200 stubs, keeps its flag through the next crossing, and limits of
+  // 95, 96 and 97 stubs follow, then a core reset while a lane discards.
+  task automatic test_truncate();
+    int expected [PART_LANES];
+    setup_strips(4'hF);
+    gap_percent = 0;
+    pop_percent = 90;
+
+    clear_grants();
+    expected[0] = queue_lane(0, 200, 1'b0);
+    for (int lane = 1; lane < PART_LANES; lane++)
+      expected[lane] = queue_lane(lane, int'($urandom_range(3)), 1'b0);
+    next_bx++;
+    drain();
+    check_grants(expected);
+    check_lane(0, flag_expected[0], SATURATE);
+    for (int lane = 1; lane < PART_LANES; lane++)
+      check_lane(lane, 1'b0, model.last_count[lane]);
+
+    // the next crossing is whole and the flag stays
+    clear_grants();
+    expected[0] = queue_lane(0, 60, 1'b1);
+    for (int lane = 1; lane < PART_LANES; lane++)
+      expected[lane] = queue_lane(lane, int'($urandom_range(5)), 1'b0);
+    next_bx++;
+    drain();
+    check_grants(expected);
+    check_lane(0, flag_expected[0], 60);
+
+    // 96 matched stubs then four unmatched ones, and crossings of 95, 96 and 97 matched stubs, the
+    // last two closed by tlast on their last stub
+    truncation_reset();
+    check_lane(0, 1'b0, 0);
+    clear_grants();
+    expected[0] = queue_lane(0, 96, 1'b1, 1'b0, 1'b0);
+    expected[0] += queue_lane(0, 4, 1'b0, 1'b0, 1'b1, MODULE_UNMATCHED);
+    expected[1] = queue_lane(1, 95, 1'b1);
+    expected[2] = queue_lane(2, 96, 1'b1, 1'b1);
+    expected[3] = queue_lane(3, 97, 1'b1, 1'b1);
+    next_bx++;
+    drain();
+    check_grants(expected);
+    check_lane(0, 1'b0, 100);
+    check_lane(1, 1'b0, 95);
+    check_lane(2, 1'b0, 96);
+    check_lane(3, 1'b1, 97);
+    if (model.unmatched[0] != 4)
+      fail($sformatf("lane 0 counted %0d unmatched stubs, expected 4", model.unmatched[0]));
+
+    // core reset while lane 0 discards
+    void'(queue_lane(0, 300, 1'b0));
+    for (int lane = 1; lane < PART_LANES; lane++)
+      void'(queue_lane(lane, int'($urandom_range(20)), 1'b0));
+    next_bx++;
+    while (model.count[0] < 110)
+      @(posedge clk);
+    if (!model.truncated[0])
+      fail("lane 0 past 110 stubs without its flag");
+    truncation_reset();
+    check_lane(0, 1'b0, 0);
+    clear_grants();
+    expected[0] = queue_lane(0, 80, 1'b1);
+    for (int lane = 1; lane < PART_LANES; lane++)
+      expected[lane] = queue_lane(lane, int'($urandom_range(10)), 1'b0);
+    next_bx++;
+    drain();
+    check_grants(expected);
+    check_lane(0, 1'b0, 80);
+  endtask
+
+  // Every lane truncates in one crossing while the FIFOs fill, then a lane's 96th stub waits for a full
+  // FIFO before the rest of its crossing is discarded.
+  task automatic test_truncate_full();
+    int expected [PART_LANES];
+    setup_strips(4'hF);
+    gap_percent = 0;
+
+    for (int round = 0; round < 3; round++) begin
+      clear_grants();
+      pop_percent = (round == 0) ? 0 : 15 * round;
+      for (int lane = 0; lane < PART_LANES; lane++)
+        expected[lane] = queue_lane(lane, int'($urandom_range(200, 97)), 1'b0, 1'($urandom));
+      next_bx++;
+      wait_cycles(400);
+      drain();
+      check_grants(expected);
+      for (int lane = 0; lane < PART_LANES; lane++)
+        check_lane(lane, flag_expected[lane], model.last_count[lane]);
+    end
+
+    // Lane 1 fills FIFO 0, which is not popped, before lane 0's 96th stub asks for it.
+    truncation_reset();
+    pop_percent = 60;
+    pop_hold = 8'h01;
+    clear_grants();
+    expected[1] = queue_lane(1, 70, 1'b1, 1'b0, 1'b1, 0);
+    expected[0] = 0;
+    for (int index = 0; index < 95; index++)
+      expected[0] += queue_lane(0, 1, 1'b1, 1'b0, 1'b0, 1 + index % 7);
+    expected[0] += queue_lane(0, 1, 1'b1, 1'b0, 1'b0, 0);
+    for (int index = 0; index < 10; index++)
+      void'(queue_lane(0, 1, 1'b1, 1'b0, 1'b0, 1 + index % 7));
+    void'(queue_lane(0, 0, 1'b1));
+    expected[2] = queue_lane(2, 10, 1'b1);
+    expected[3] = queue_lane(3, 10, 1'b1);
+    next_bx++;
+    wait_cycles(400);
+    if (model.count[0] != STUB_LIMIT - 1 || model.occupancy(0) != FIFO_DEPTH)
+      fail($sformatf("lane 0 at count %0d with FIFO 0 at %0d words, expected 95 and 64", model.count[0],
+                     model.occupancy(0)));
+    check_lane(0, 1'b0, 0, STUB_LIMIT - 1);
+    pop_hold = 8'h00;
+    drain();
+    check_grants(expected);
+    check_lane(0, 1'b1, 106);
+    check_lane(1, 1'b0, 70);
+
+    clear_grants();
+    for (int lane = 0; lane < PART_LANES; lane++)
+      expected[lane] = queue_lane(lane, int'($urandom_range(90, 40)), 1'b0);
+    next_bx++;
+    drain();
+    check_grants(expected);
+  endtask
+
   // MAIN
   initial begin
     model = new(PHI_BITS);
@@ -699,8 +922,14 @@
     gap_percent = 0;
     pop_percent = 0;
     window_style = STYLE_RANDOM;
-    for (int lane = 0; lane < PART_LANES; lane++)
+    pop_hold = '0;
+    status_lane = -1;
+    for (int lane = 0; lane < PART_LANES; lane++) begin
       presenting[lane] = 1'b0;
+      lane_grants[lane] = 0;
+      lane_position[lane] = 0;
+      flag_expected[lane] = 1'b0;
+    end
     for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
       available[output_index] = 0;
       fresh[output_index] = 1'b0;
@@ -720,6 +949,14 @@
       "resets": test_resets();
       "enables": test_enables();
       "long": test_long();
+      "truncate": begin
+        test_truncate();
+        $display("truncated stubs %0d", model.truncations);
+      end
+      "truncate_full": begin
+        test_truncate_full();
+        $display("truncated stubs %0d", model.truncations);
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -1866,6 +1866,97 @@
     drain();
   endtask
 
+  // TRUNCATION
+  // Stubs of strip modules on one lane, closed by a beat of its own unless 'close' is clear.
+  function automatic void queue_lane(int lane, int stubs, bit matched_only, bit close = 1'b1);
+    int module_pick;
+    for (int index = 0; index < stubs; index++) begin
+      module_pick = int'($urandom_range(31));
+      if (matched_only && module_pick == MODULE_UNMATCHED)
+        module_pick = 0;
+      traffic.push_beat(lane, traffic.stub_beat(traffic.next_bx, module_pick), 1'b0);
+    end
+    if (close)
+      traffic.push_beat(lane, traffic.empty_beat(traffic.next_bx), 1'b1);
+  endfunction
+
+  task automatic expect_flags(bit [15:0] lanes, bit [15:0] flags);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane] && model.status_word(lane)[7] != flags[lane])
+        fail($sformatf("bench: lane %0d truncation flag %b in the model, expected %b", lane,
+                       model.status_word(lane)[7], flags[lane]));
+    check_status(lanes);
+  endtask
+
+  // A lane truncates a crossing of 200 stubs and keeps its flag, partition 0 sends crossings of 95, 96
+  // and 97 stubs, every lane of partition 1 and then every lane of the block truncates in one crossing
+  // under output pauses, and a core reset comes while a lane of partition 3 discards.
+  task automatic test_truncate();
+    int round;
+    configure(LAYOUT_STRIPS, 16'hFFFF);
+    gap_percent = 0;
+    ready_percent = 100;
+
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane == 9)
+        queue_lane(lane, 200, 1'b1);
+      else
+        queue_lane(lane, int'($urandom_range(3)), 1'b0);
+    traffic.next_bx++;
+    drain();
+    expect_flags(16'hFFFF, 16'h0200);
+    queue_crossings(1, 16'hFFFF, 0, 3);
+    for (int lane = 0; lane < LANES; lane++)
+      queue_lane(lane, (lane == 9) ? 90 : int'($urandom_range(4)), 1'b0);
+    traffic.next_bx++;
+    drain();
+    expect_flags(16'hFFFF, 16'h0200);
+
+    ready_percent = 30;
+    for (int lane = 0; lane < LANES; lane++)
+      queue_lane(lane, (lane < 3) ? 95 + lane : int'($urandom_range(6)), lane < 3);
+    traffic.next_bx++;
+    drain();
+    expect_flags(16'hFFFF, 16'h0204);
+
+    ready_percent = 20;
+    for (round = 0; round < 2; round++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        queue_lane(lane, (lane >= 4 && lane < 8) ? int'($urandom_range(180, 100)) : int'($urandom_range(8)),
+                   lane >= 4 && lane < 8);
+      traffic.next_bx++;
+      wait_inputs();
+    end
+    drain();
+    expect_flags(16'hFFFF, 16'h02F4);
+    for (int lane = 0; lane < LANES; lane++)
+      queue_lane(lane, int'($urandom_range(120, 97)), 1'b1);
+    traffic.next_bx++;
+    drain();
+    expect_flags(16'hFFFF, 16'hFFFF);
+
+    // core reset while lane 12 discards
+    ready_percent = 80;
+    queue_lane(12, 300, 1'b1, 1'b0);
+    while (part_model[3].count[0] < 110)
+      @(posedge clk);
+    if (!part_model[3].truncated[0])
+      fail("lane 12 past 110 stubs without its flag in the partition model");
+    core_reset = 1'b1;
+    traffic.clear();
+    model.reset_core();
+    wait_cycles(8);
+    core_reset = 1'b0;
+    wait_cycles(8);
+    expect_flags(16'hFFFF, 16'h0000);
+    queue_crossings(1, 16'hFFFF, 0, 3);
+    for (int lane = 0; lane < LANES; lane++)
+      queue_lane(lane, (lane == 12) ? 80 : int'($urandom_range(4)), 1'b0);
+    traffic.next_bx++;
+    drain();
+    expect_flags(16'hFFFF, 16'h0000);
+  endtask
+
   // MAIN
   initial begin
     model = new(PHI_BITS);
@@ -2019,6 +2110,7 @@
       "reset_config": test_reset_config();
       "reset_both": test_reset_both();
       "status_reset": test_status_reset();
+      "truncate": test_truncate();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
