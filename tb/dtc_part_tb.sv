`timescale 1ns/1ps
module dtc_part_tb;
  import dtc_model_pkg::*;
  import dtc_traffic_pkg::*;

  // RUN SETTINGS
  real period_ns;
  string test_name;
  int seed;
  int cycle_limit;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic rst_n;
  logic cfg_rst_n;
  logic [255:0] in_tdata;
  logic [3:0] in_tvalid;
  logic [3:0] in_tlast;
  wire [3:0] in_tready;
  wire [7:0] xfer_push;
  wire [7:0] xfer_mark;
  logic [7:0] xfer_pop;
  wire [255:0] xfer_data;
  logic reg_wr;
  logic [9:0] reg_addr;
  logic [45:0] reg_wdata;
  logic [1:0] reg_rsel;
  wire [31:0] reg_rdata;
  wire [3:0] trace_grant;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  dtc_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tready(in_tready),
    .xfer_push(xfer_push),
    .xfer_mark(xfer_mark),
    .xfer_pop(xfer_pop),
    .xfer_data(xfer_data),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rsel(reg_rsel),
    .reg_rdata(reg_rdata),
    .trace_grant(trace_grant),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  dtc_part_model model;
  bit [63:0] lane_data [PART_LANES][$];
  bit lane_last [PART_LANES][$];
  bit presenting [PART_LANES];
  int available [OUTPUTS];
  bit [9:0] write_address [$];
  bit [45:0] write_data [$];
  bit core_reset;                        // levels requested by the test, driven at the next cycle
  bit config_reset;
  bit rst_q;                             // the partition's own registered copies of its reset inputs
  bit cfg_rst_q;
  int gap_percent;
  int pop_percent;
  int cycle;
  bit checking;
  int errors;
  int accepted_beats;
  int grant_cycles;
  int popped_words;
  int rdata_update_checks;               // reg_rdata checks of a cycle in which the selected status changed

  // Situations of the protocol model's counterexamples (Plan of tocantins-dtc, Protocol model)
  bit fresh [OUTPUTS];                   // the FIFO's only announced word was pushed in the cycle before
  int earliest_pops;                     // pops in the first cycle after the popped word's push
  int stage_full_refusals;               // cycles in which a stub waited for a FIFO filled by the grant before
  int marker_full_waits;                 // cycles in which every enabled lane had its token at the front and a FIFO was full
  int next_bx;
  int window_style;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_SPARSE = 2;

  // REPORTING
  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, text);
    if (errors == 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles, %0d beats, %0d stub grants, %0d markers, %0d discards, %0d popped words",
             test_name, seed, cycle, accepted_beats, model.stub_grants, model.markers, model.discards, popped_words);
    $display("cycles with a full FIFO %0d, lanes refused by contention or a full flag %0d",
             model.full_cycles, model.contention_cycles);
    $display("reg_rdata checked in every cycle; %0d of them showed a status read that met an update of its lane",
             rdata_update_checks);
    $display("protocol cases: %0d stubs refused by a FIFO whose last word was in the write stage, %0d cycles of a marker waiting for a full FIFO, %0d pops in the first cycle after the push",
             stage_full_refusals, marker_full_waits, earliest_pops);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endtask

  // CYCLE LOOP
  // Inputs change at the falling edge and outputs are read a quarter period later, so that
  // every value is settled for the rising edge that samples it, in RTL and in netlists alike.
  always @(negedge clk) begin
    drive();
    #(period_ns / 4.0);
    observe();
  end

  task automatic drive();
    int choice;
    cycle++;
    rst_n = !core_reset;
    cfg_rst_n = !config_reset;

    for (int lane = 0; lane < PART_LANES; lane++) begin
      if (!presenting[lane] && lane_data[lane].size() > 0 && $urandom_range(99) >= gap_percent)
        presenting[lane] = 1'b1;
      in_tvalid[lane] = presenting[lane];
      if (presenting[lane]) begin
        in_tdata[64*lane +: 64] = lane_data[lane][0];
        in_tlast[lane] = lane_last[lane][0];
      end
      else begin
        in_tdata[64*lane +: 64] = {$urandom, $urandom};
        in_tlast[lane] = 1'($urandom);
      end
    end

    // at most one pop per return bus, and only of words already announced
    xfer_pop = '0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (fresh[output_index] && available[output_index] != 1)
        fresh[output_index] = 1'b0;
    for (int bus = 0; bus < 4; bus++) begin
      if ($urandom_range(99) >= pop_percent)
        continue;
      choice = 2*bus + int'($urandom_range(1));
      if (available[choice] == 0)
        choice = choice ^ 1;
      if (available[choice] > 0) begin
        xfer_pop[choice] = 1'b1;
        available[choice]--;
        if (fresh[choice])
          earliest_pops++;
      end
    end

    reg_wr = 1'b0;
    reg_addr = 10'($urandom);
    reg_wdata = {14'($urandom), $urandom};
    if (write_address.size() > 0) begin
      reg_wr = 1'b1;
      reg_addr = write_address.pop_front();
      reg_wdata = write_data.pop_front();
    end
    reg_rsel = 2'($urandom);
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic observe();
    bit [3:0] ready;

    if (checking) begin
      ready = model.in_tready(rst_q, cfg_rst_q);
      if (in_tready !== ready)
        fail($sformatf("in_tready %b, model %b", in_tready, ready));
      if (trace_grant !== model.trace_grant)
        fail($sformatf("trace_grant %b, model %b", trace_grant, model.trace_grant));
      if (xfer_push !== model.xfer_push)
        fail($sformatf("xfer_push %b, model %b", xfer_push, model.xfer_push));
      if ((xfer_mark & model.xfer_push) !== model.xfer_mark)
        fail($sformatf("xfer_mark %b under push %b, model %b", xfer_mark, model.xfer_push, model.xfer_mark));
      for (int bus = 0; bus < 4; bus++)
        if (model.return_valid[bus] && xfer_data[64*bus +: 64] !== model.return_word[bus])
          fail($sformatf("return bus %0d word %h, model %h", bus, xfer_data[64*bus +: 64], model.return_word[bus]));
      if (model.reg_rdata_known && reg_rdata !== model.reg_rdata)
        fail($sformatf("reg_rdata %h, model %h", reg_rdata, model.reg_rdata));
    end
    if (model.trace_grant != 0)
      grant_cycles++;

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (model.xfer_push[output_index])
        available[output_index]++;
      fresh[output_index] = model.xfer_push[output_index] && available[output_index] == 1;
    end
    popped_words += $countones(xfer_pop);
    if (checking)
      watch_situations();

    ready = model.in_tready(rst_q, cfg_rst_q);
    for (int lane = 0; lane < PART_LANES; lane++) begin
      if (presenting[lane] && ready[lane]) begin
        void'(lane_data[lane].pop_front());
        void'(lane_last[lane].pop_front());
        presenting[lane] = 1'b0;
        accepted_beats++;
      end
    end

    model.step(rst_q, cfg_rst_q, in_tvalid, in_tlast, in_tdata, xfer_pop, reg_wr, reg_addr, reg_wdata, reg_rsel);
    if (checking && model.reg_rdata_known && model.status_word(reg_rsel) != model.reg_rdata)
      rdata_update_checks++;
    if (model.fault != "") begin
      fail({"bench fault: ", model.fault});
      model.fault = "";
    end
    if (!rst_q) begin
      checking = 1'b1;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        available[output_index] = 0;
    end
    rst_q = rst_n;
    cfg_rst_q = cfg_rst_n;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  // Before the model's step of this cycle: a FIFO whose 64th word is in the write stage refuses a
  // waiting stub, and a marker waits for a full FIFO.
  function automatic void watch_situations();
    bit tokens;
    bit any_full;
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (model.fifo[output_index].size() >= FIFO_DEPTH && model.xfer_push[output_index])
        for (int lane = 0; lane < PART_LANES; lane++)
          if (model.head[lane].size() > 0 && model.head[lane][0].kind == ITEM_STUB
              && model.head[lane][0].mask[output_index]) begin
            stage_full_refusals++;
            break;
          end
    tokens = model.settings.enable[3:0] != 0;
    any_full = 1'b0;
    for (int lane = 0; lane < PART_LANES; lane++)
      if (model.settings.enable[lane] && (model.head[lane].size() == 0 || model.head[lane][0].kind != ITEM_TOKEN))
        tokens = 1'b0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (model.fifo[output_index].size() >= FIFO_DEPTH)
        any_full = 1'b1;
    if (tokens && any_full)
      marker_full_waits++;
  endfunction

  // CONFIGURATION
  task automatic write_register(bit [9:0] address, bit [45:0] data);
    write_address.push_back(address);
    write_data.push_back(data);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_writes();
    while (write_address.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  function automatic bit [45:0] random_entry();
    return table_value(int'($urandom_range(16'hFFFF)), int'($urandom_range(1023)), int'($urandom_range(511)),
                       int'($urandom_range(511)) - 256, 1'($urandom));
  endfunction

  task automatic write_tables();
    for (int lane = 0; lane < PART_LANES; lane++)
      for (int entry = 0; entry < ENTRIES; entry++)
        write_register(10'(32*lane + entry), random_entry());
  endtask

  task automatic write_windows(int style);
    int low;
    int width;
    int z_low;
    int z_high;
    window_style = style;
    for (int region = 0; region < OUTPUTS; region++) begin
      case (style)
        STYLE_FULL: begin
          low = 0;
          width = 16'hFFFF;
          z_low = -512;
          z_high = 511;
        end
        STYLE_SPARSE: begin
          low = int'($urandom_range(16'hF000));
          width = int'($urandom_range(16'h0800));
          z_low = int'($urandom_range(400)) - 256;
          z_high = z_low + int'($urandom_range(100));
        end
        default: begin
          low = int'($urandom_range(16'hC000));
          width = int'($urandom_range(16'h6000, 16'h1000));
          z_low = int'($urandom_range(300)) - 400;
          z_high = z_low + int'($urandom_range(600, 200));
        end
      endcase
      if (low + width > 16'hFFFF)
        width = 16'hFFFF - low;
      if (z_high > 511)
        z_high = 511;
      write_register(10'(256 + 4*region + 0), 46'(low));
      write_register(10'(256 + 4*region + 1), 46'(low + width));
      write_register(10'(256 + 4*region + 2), 46'(z_low & 10'h3FF));
      write_register(10'(256 + 4*region + 3), 46'(z_high & 10'h3FF));
    end
    write_register(10'(512 + 0), 46'($urandom_range(1023)));
    write_register(10'(512 + 1), 46'((style == STYLE_SPARSE) ? $urandom_range(15) : $urandom_range(255)));
  endtask

  task automatic write_enables(bit [3:0] enables);
    write_register(10'(512 + 2), 46'(enables));
  endtask

  // TRAFFIC
  function automatic bit [63:0] random_stub(int bx);
    return encode_beat(1'b1, bx, int'($urandom_range(31)), int'($urandom_range(2047)), int'($urandom_range(31)),
                       int'($urandom_range(15)));
  endfunction

  task automatic push_beat(int lane, bit [63:0] data, bit last);
    lane_data[lane].push_back(data);
    lane_last[lane].push_back(last);
  endtask

  // One crossing on the given lanes; 'shifted' gives one lane a different crossing number.
  task automatic queue_crossing(bit [3:0] lanes, int low, int high, int shifted = -1);
    int stubs;
    int bx;
    for (int lane = 0; lane < PART_LANES; lane++) begin
      if (!lanes[lane])
        continue;
      bx = (lane == shifted) ? (next_bx + 1) % 256 : next_bx;
      stubs = int'($urandom_range(high, low));
      for (int index = 0; index < stubs; index++) begin
        if ($urandom_range(15) == 0)
          push_beat(lane, encode_beat(1'b0, bx, int'($urandom_range(31)), 0, 0, 0), 1'b0);
        push_beat(lane, random_stub(bx), (index == stubs - 1) && $urandom_range(1));
      end
      if (stubs == 0 || !lane_last[lane][lane_last[lane].size() - 1])
        push_beat(lane, encode_beat(1'b0, bx, 0, 0, 0, 0), 1'b1);
    end
    next_bx = (next_bx + 1) % 256;
  endtask

  function automatic int queued_beats();
    int total;
    total = 0;
    for (int lane = 0; lane < PART_LANES; lane++)
      total += lane_data[lane].size() + int'(presenting[lane]);
    return total;
  endfunction

  // Waits until every beat is taken, every stub is granted and every FIFO is empty.
  task automatic drain();
    int saved;
    saved = pop_percent;
    if (pop_percent < 50)
      pop_percent = 80;
    while (queued_beats() > 0 || !model.idle())
      @(posedge clk);
    while (1) begin
      bit busy;
      busy = 1'b0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (model.occupancy(output_index) != 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk);
    end
    wait_cycles(4);
    pop_percent = saved;
  endtask

  task automatic link_reset(bit [3:0] lanes = 4'hF);
    for (int lane = 0; lane < PART_LANES; lane++) begin
      if (!lanes[lane])
        continue;
      lane_data[lane].delete();
      lane_last[lane].delete();
      presenting[lane] = 1'b0;
    end
  endtask

  task automatic pulse_reset(bit core, bit config_side, int length);
    @(posedge clk);
    if (core)
      link_reset();
    core_reset = core;
    config_reset = config_side;
    wait_cycles(length);
    core_reset = 1'b0;
    config_reset = 1'b0;
    wait_cycles(1);
  endtask

  task automatic setup(int style, bit [3:0] enables);
    write_tables();
    write_windows(style);
    write_enables(enables);
    wait_writes();
  endtask

  // Windows, r_ref, k and tables of an edge plan, then three stubs at every edge of every region on every
  // lane, in crossings of 24 stubs.
  task automatic run_edges(dtc_edge_plan plan);
    int stubs;
    for (int region = 0; region < OUTPUTS; region++) begin
      write_register(10'(256 + 4*region + 0), 46'(plan.settings.phi_min[region]));
      write_register(10'(256 + 4*region + 1), 46'(plan.settings.phi_max[region]));
      write_register(10'(256 + 4*region + 2), 46'(plan.settings.z_min[region]));
      write_register(10'(256 + 4*region + 3), 46'(plan.settings.z_max[region]));
    end
    write_register(10'(512 + 0), 46'(plan.settings.r_ref));
    write_register(10'(512 + 1), 46'(plan.settings.k));
    for (int lane = 0; lane < PART_LANES; lane++)
      for (int entry = 0; entry < ENTRIES; entry++)
        write_register(10'(32*lane + entry), plan.settings.table_entry[lane][entry]);
    wait_writes();
    for (int lane = 0; lane < PART_LANES; lane++) begin
      stubs = 0;
      for (int entry = 0; entry < ENTRIES; entry++)
        for (int step = 0; step < EDGE_STEPS; step++) begin
          push_beat(lane, plan.stub_beat(lane, entry, step, (next_bx + stubs / 24) % 256), stubs % 24 == 23);
          stubs++;
        end
    end
    next_bx = (next_bx + ENTRIES * EDGE_STEPS / 24) % 256;
    drain();
  endtask

  // TESTS
  task automatic test_random();
    dtc_edge_plan plan;
    setup(STYLE_RANDOM, 4'hF);
    gap_percent = 20;
    pop_percent = 70;
    for (int crossing = 0; crossing < 60; crossing++) begin
      queue_crossing(4'hF, 0, 12);
      if (crossing % 20 == 19) begin
        pop_percent = int'($urandom_range(90, 30));
        gap_percent = int'($urandom_range(40));
      end
    end
    drain();

    // window edges
    plan = new();
    for (int round = 0; round < 6; round++) begin
      plan.choose(round);
      run_edges(plan);
    end
  endtask

  task automatic test_full();
    setup(STYLE_RANDOM, 4'hF);
    gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      pop_percent = 0;
      for (int crossing = 0; crossing < 8; crossing++)
        queue_crossing(4'hF, 20, 40);
      wait_cycles(600);
      pop_percent = 15;
      wait_cycles(300);
      pop_percent = 100;
      wait_cycles(200);
    end
    drain();

    // Every stub for every output: 64 stubs fill every FIFO and the tokens behind them reach the
    // heads, so the marker waits for the full FIFOs.
    write_windows(STYLE_FULL);
    wait_writes();
    pop_percent = 0;
    for (int lane = 0; lane < PART_LANES; lane++) begin
      for (int index = 0; index < FIFO_DEPTH / PART_LANES; index++)
        push_beat(lane, random_stub(next_bx), 1'b0);
      push_beat(lane, encode_beat(1'b0, next_bx, 0, 0, 0, 0), 1'b1);
    end
    next_bx++;
    wait_cycles(150);
    pop_percent = 100;
    drain();

    // the protocol model's counterexamples of the full flag, the marker and the pop
    if (stage_full_refusals == 0 || marker_full_waits == 0 || earliest_pops == 0)
      fail("full: no stub refused by a FIFO filled from its write stage, no marker held by a full FIFO or no earliest pop");
  endtask

  task automatic test_markers();
    setup(STYLE_RANDOM, 4'hF);
    gap_percent = 10;
    pop_percent = 80;
    for (int crossing = 0; crossing < 80; crossing++)
      queue_crossing(4'hF, 0, 2);
    drain();
    for (int round = 0; round < 4; round++) begin
      queue_crossing(4'hF, 0, 3, round);
      queue_crossing(4'hF, 0, 3);
      drain();
      wait_cycles(8);
      write_register(10'h300, 46'(1));
      wait_writes();
      queue_crossing(4'hF, 1, 3);
      drain();
    end
    write_enables(4'b0110);
    wait_writes();
    for (int crossing = 0; crossing < 20; crossing++)
      queue_crossing(4'b0110, 0, 3, (crossing % 5 == 0) ? 2 : -1);
    drain();
  endtask

  task automatic test_contention();
    setup(STYLE_FULL, 4'hF);
    gap_percent = 0;
    pop_percent = 100;
    for (int crossing = 0; crossing < 20; crossing++)
      queue_crossing(4'hF, 8, 24);
    drain();
    pop_percent = 60;
    for (int crossing = 0; crossing < 10; crossing++)
      queue_crossing(4'hF, 8, 24);
    drain();
  endtask

  task automatic test_unmatched();
    setup(STYLE_SPARSE, 4'hF);
    gap_percent = 5;
    pop_percent = 90;
    for (int crossing = 0; crossing < 30; crossing++)
      queue_crossing(4'hF, 0, 40);
    drain();
  endtask

  task automatic test_resets();
    setup(STYLE_RANDOM, 4'hF);
    gap_percent = 10;
    pop_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int crossing = 0; crossing < 10; crossing++)
        queue_crossing(4'hF, 0, 10);
      wait_cycles(40 + 37 * round);
      pulse_reset(1'b1, 1'b0, 8);
      for (int crossing = 0; crossing < 5; crossing++)
        queue_crossing(4'hF, 0, 10);
      drain();
    end

    // The configuration reset comes with 64 stubs in every FIFO and two in every head queue.
    write_windows(STYLE_FULL);
    wait_writes();
    pop_percent = 0;
    for (int lane = 0; lane < PART_LANES; lane++)
      for (int index = 0; index < 18; index++)
        push_beat(lane, random_stub(next_bx), 1'b0);
    while (queued_beats() > 0 || !model.pipeline_empty())
      @(posedge clk);
    pulse_reset(1'b0, 1'b1, 8);
    pop_percent = 70;
    wait_cycles(100);
    write_windows(STYLE_RANDOM);
    write_enables(4'hF);
    wait_writes();
    for (int lane = 0; lane < PART_LANES; lane++)
      push_beat(lane, encode_beat(1'b0, next_bx, 0, 0, 0, 0), 1'b1);
    next_bx++;
    for (int crossing = 0; crossing < 5; crossing++)
      queue_crossing(4'hF, 0, 10);
    wait_cycles(30);
    pulse_reset(1'b1, 1'b1, 8);
    write_windows(STYLE_RANDOM);
    write_enables(4'hF);
    wait_writes();
    for (int crossing = 0; crossing < 10; crossing++)
      queue_crossing(4'hF, 0, 10);
    drain();
  endtask

  task automatic test_enables();
    setup(STYLE_RANDOM, 4'b0000);
    gap_percent = 0;
    pop_percent = 80;
    for (int lane = 0; lane < PART_LANES; lane++)
      push_beat(lane, random_stub(next_bx), 1'b1);
    wait_cycles(50);
    if (accepted_beats != 0)
      fail("a disabled lane took a beat");
    link_reset();
    write_enables(4'b0101);
    wait_writes();
    for (int crossing = 0; crossing < 20; crossing++)
      queue_crossing(4'b0101, 0, 10);
    for (int index = 0; index < 6; index++) begin
      push_beat(1, random_stub(next_bx), 1'b1);
      push_beat(3, random_stub(next_bx), 1'b1);
    end
    wait_cycles(300);
    link_reset(4'b1010);
    drain();
    write_enables(4'b1000);
    wait_writes();
    for (int crossing = 0; crossing < 10; crossing++)
      queue_crossing(4'b1000, 0, 10);
    drain();
    write_enables(4'hF);
    wait_writes();
    for (int crossing = 0; crossing < 10; crossing++)
      queue_crossing(4'hF, 0, 10);
    drain();
  endtask

  // A 200-stub crossing on every lane: the status counts stop at 127.
  task automatic test_long();
    setup(STYLE_RANDOM, 4'hF);
    gap_percent = 0;
    pop_percent = 90;
    for (int index = 0; index < 200; index++)
      for (int lane = 0; lane < PART_LANES; lane++)
        push_beat(lane, random_stub(next_bx), 1'b0);
    drain();
    for (int lane = 0; lane < PART_LANES; lane++)
      if (model.count[lane] != SATURATE)
        fail($sformatf("model count %0d on lane %0d after 200 stubs", model.count[lane], lane));
    for (int lane = 0; lane < PART_LANES; lane++)
      push_beat(lane, encode_beat(1'b0, next_bx, 0, 0, 0, 0), 1'b1);
    next_bx++;
    drain();
    for (int crossing = 0; crossing < 10; crossing++)
      queue_crossing(4'hF, 0, 10);
    drain();
  endtask

  // MAIN
  initial begin
    model = new(PHI_BITS);
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle_limit = 60000;
    core_reset = 1'b1;
    config_reset = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_q = 1'b1;
    cfg_rst_q = 1'b1;
    in_tvalid = '0;
    in_tlast = '0;
    in_tdata = '0;
    xfer_pop = '0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_rsel = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    checking = 1'b0;
    errors = 0;
    accepted_beats = 0;
    grant_cycles = 0;
    popped_words = 0;
    rdata_update_checks = 0;
    earliest_pops = 0;
    stage_full_refusals = 0;
    marker_full_waits = 0;
    next_bx = 0;
    gap_percent = 0;
    pop_percent = 0;
    window_style = STYLE_RANDOM;
    for (int lane = 0; lane < PART_LANES; lane++)
      presenting[lane] = 1'b0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      available[output_index] = 0;
      fresh[output_index] = 1'b0;
    end

    wait_cycles(10);
    core_reset = 1'b0;
    config_reset = 1'b0;
    wait_cycles(2);

    case (test_name)
      "random": test_random();
      "full": test_full();
      "markers": test_markers();
      "contention": test_contention();
      "unmatched": test_unmatched();
      "resets": test_resets();
      "enables": test_enables();
      "long": test_long();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
