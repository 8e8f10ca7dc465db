`timescale 1ns/1ps
module dtc_tb;
  import dtc_model_pkg::*;
  import dtc_traffic_pkg::*;

  // RUN SETTINGS
  real period_ns;
  string test_name;
  string readies_mode;
  int seed;
  int cycle_limit;

  localparam int LATENCY_LIMIT = 18;
  localparam real RATE_LIMIT = 5.2;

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
  wire cfg_clk_out;
  logic [1023:0] in_tdata;
  logic [15:0] in_tvalid;
  logic [15:0] in_tlast;
  wire [15:0] in_tready;
  wire [511:0] out_tdata;
  wire [7:0] out_tvalid;
  wire [7:0] out_tlast;
  logic [7:0] out_tready;
  logic cfg_awvalid;
  wire cfg_awready;
  logic [15:0] cfg_awaddr;
  logic cfg_wvalid;
  wire cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  wire cfg_bvalid;
  logic cfg_bready;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid;
  wire cfg_arready;
  logic [15:0] cfg_araddr;
  wire cfg_rvalid;
  logic cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  dtc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_clk_out(cfg_clk_out),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  dtc_stream_model model;
  int cycle;
  int errors;
  bit core_reset;                        // reset levels asked for by the test, driven at the next cycle
  bit config_reset;
  bit [7:0] core_history;                // driven rst_n, bit 0 for the current cycle
  bit [7:0] config_history;
  bit started;

  // input link models
  dtc_traffic traffic;
  bit presenting [LANES];
  int gap_percent;
  int accepted_stubs;
  int last_accept [LANES];

  // output link models
  int ready_percent;
  int pause_length [OUTPUTS];
  dtc_output_crossing current [OUTPUTS];
  dtc_output_crossing seen [OUTPUTS][$];
  int delivered_words;

  // workload figure
  bit measuring;
  int first_delivery;
  int window_start;
  real window_stubs;

  // latency probe
  bit probe_armed;
  bit probe_pending;
  int probe_start;
  int probe_age;
  int probe_worst;
  int probe_lane;
  int probe_copies;

  // PARTITION BOUNDARY WATCH
  // While the partition models are exact they give every push at each partition's boundary. With the
  // stubs that leave each output, they show the situations of the protocol model's counterexamples
  // (Plan of tocantins-dtc, Protocol model), which the bench counts and the directed phases require.
  typedef struct {
    bit [63:0] word;
    int crossing;                        // markers the partition had pushed before it
    int pushed;                          // cycle in which xfer_push showed it
    int depth;                           // stubs of its partition for its output inside before it
  } pushed_stub_t;
  pushed_stub_t stub_inside [PARTITIONS][OUTPUTS][$];
  int marker_pushes [PARTITIONS];
  int marker_cycle [PARTITIONS][$];
  int marker_depth [PARTITIONS][$];      // most stubs of the partition for one output inside at the marker
  int trailers_out [OUTPUTS];
  bit watch_valid;                       // every partition model exact since the last core reset
  bit [7:0] held_links;                  // output links held not ready by a directed phase
  int last_input_cycle;
  int sit_contention;                    // cycles with stubs of two or more partitions pushed for one output
  int max_marker_lead;                   // crossings that one partition closed ahead of another
  int sit_queue_full;                    // stalled cycles with more of one partition's stubs inside than its queue holds
  int sit_trailer_wait;                  // stubs that left 20 cycles or more after every marker of their crossing
  int sit_ahead_read;                    // stubs of a partition a crossing ahead, pushed before the lagging marker
  int max_ahead_stubs;                   // most stubs of one partition and output waiting a crossing ahead
  int sit_skid_full;                     // stalled cycles with four or more words of the output inside
  int sit_idle_trailer;                  // trailers that left with no input beat after their crossing
  int max_idle_trailer;                  // cycles from the last input beat to such a trailer
  localparam int QUEUE_WORDS = 32;
  localparam int END_ENTRIES = 4;
  localparam int WATCH_PULLED = 150;     // a word behind fewer than 32 stubs is pulled by then (Pull order)

  // Pull order: while a directed phase watches one output with every link ready, each stub leaves
  // PULL_TO_OUTPUT cycles after its pull, so the bench knows every pull of that output.
  localparam int PULL_TO_OUTPUT = 7;
  localparam int PULL_WAIT_LIMIT = 3;    // Interface of tocantins-dtc, Pull order
  bit pull_watch;
  int pull_output;
  int last_pull [PARTITIONS];
  int pull_checks;
  int pull_wait_worst;
  int pull_wait_least;
  int sit_first_pull;                    // stubs pulled in the first cycle in which their push was seen

  // partition models, for the exact in_tready of every lane
  dtc_part_model part_model [PARTITIONS];
  bit part_exact [PARTITIONS];           // model state known to be the partition's
  bit part_touched [PARTITIONS];         // held items while a write was in flight
  int config_quiet;                      // cycles since the AXI4-Lite master last had a write
  int ready_checks;

  // AXI4-Lite master, on cfg_clk_out
  bit cfg_edge;
  int last_cfg_edge;
  bit cfg_rise_due;                      // cfg_clk_out must rise at the coming clk edge
  bit write_request;
  bit write_active;
  bit write_done;
  bit [15:0] write_address;
  bit [31:0] write_value;
  int write_order;                       // 0 together, 1 address first, 2 data first
  int write_gap;
  int write_wait;
  bit aw_sent;
  bit w_sent;
  bit [1:0] write_resp;
  bit write_aborted;
  bit read_request;
  bit read_active;
  bit read_done;
  bit [15:0] read_address;
  bit ar_sent;
  bit [31:0] read_value;
  bit [1:0] read_resp;
  bit read_aborted;
  bit readies_held;                      // response readies low until the first reset has acted
  bit [15:0] posted_address [$];         // writes whose response must be OKAY, issued back to back
  bit [31:0] posted_value [$];
  bit write_posted;
  int axi_ready_percent;
  int writes_done;
  int reads_done;

  // Lane status reads against the partition models: a read returns the lane's status as it stands after
  // the first clk edge that follows its address handshake.
  bit status_sampling;                   // a status read's address was taken, its sample is due
  int status_sample_cycle;
  int status_read_lane;
  bit status_snapshot_known;
  bit [31:0] status_snapshot;
  bit [31:0] status_neighbours [2];      // the lane's status one cycle before and after the sample
  bit [31:0] status_before [LANES];      // every lane's status in the cycle before
  bit status_bx_cleared [PARTITIONS];    // a bx_error clear that the partition models do not follow
  int status_exact_reads;
  int status_update_reads;
  bit status_snapshot_exact;             // the partition model was exact for the sample, in a reset or not

  // The master gives up the transfers that a configuration reset cuts when the pin falls, or with drop_at_edge at
  // the first cfg_clk edge at which the register file sees the synchronized reset and drops them itself.
  bit drop_at_edge;
  int read_drop_cycle;
  bit read_drop_taken;                   // the dropped read's address had been taken
  bit read_answer_in_reset;              // the read's response handshake fell on that edge

  // port values as sampled for the edge that follows
  bit [15:0] in_tready_seen;
  bit [15:0] in_tvalid_seen;
  bit [15:0] in_tlast_seen;
  bit [1023:0] in_tdata_seen;
  bit [7:0] out_tvalid_seen;
  bit [7:0] out_tready_seen;
  bit [7:0] out_tlast_seen;
  bit [511:0] out_tdata_seen;
  bit awready_seen;
  bit wready_seen;
  bit bvalid_seen;
  bit [1:0] bresp_seen;
  bit arready_seen;
  bit rvalid_seen;
  bit [31:0] rdata_seen;
  bit [1:0] rresp_seen;
  bit awvalid_seen;
  bit [15:0] awaddr_seen;
  bit wvalid_seen;
  bit [31:0] wdata_seen;
  bit bready_seen;
  bit arvalid_seen;
  bit [15:0] araddr_seen;
  bit rready_seen;
  bit core_quiet_seen;
  bit config_quiet_seen;
  bit core_active_seen;                  // synchronized reset active at the top's logic
  bit lanes_held_seen;                   // a reset active at the partitions' logic
  bit config_at_edge;                    // reset seen by the register file at the last cfg_clk edge
  bit core_at_edge;

  // REPORTING
  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, text);
    if (errors == 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles, %0d stubs accepted, %0d crossings, %0d stubs and %0d copies checked",
             test_name, seed, cycle, accepted_stubs, model.crossings_checked, model.stubs_checked,
             model.copies_checked);
    $display("AXI4-Lite: %0d writes, %0d reads; in_tready of %0d partition cycles checked against the models",
             writes_done, reads_done, ready_checks);
    $display("lane status reads checked against the partition models: %0d, of which %0d met an update of their lane",
             status_exact_reads, status_update_reads);
    $display("partition boundary: %0d cycles with stubs of several partitions for one output, crossing lead up to %0d",
             sit_contention, max_marker_lead);
    $display("  %0d stalled cycles past a queue, %0d stubs behind every marker of their crossing, %0d stubs a crossing ahead (up to %0d waiting)",
             sit_queue_full, sit_trailer_wait, sit_ahead_read, max_ahead_stubs);
    $display("  %0d stalled cycles with a full skid, %0d trailers after idle inputs (up to %0d cycles after the last beat)",
             sit_skid_full, sit_idle_trailer, max_idle_trailer);
    if (pull_checks > 0)
      $display("pull order: %0d pulls timed, waits of %0d to %0d cycles at the front of a FIFO, %0d in the first cycle",
               pull_checks, pull_wait_least, pull_wait_worst, sit_first_pull);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults", errors);
    $finish;
  endtask

  // STREAM AND RESET ASSERTIONS
  int hold_failures [29];
  int hold_reported [29];

  for (genvar lane = 0; lane < LANES; lane++) begin : input_hold
    dtc_hold_check #(.WIDTH(65)) check (
      .clk(clk), .enable(core_quiet_seen), .valid(in_tvalid_seen[lane]), .ready(in_tready_seen[lane]),
      .payload({in_tlast_seen[lane], in_tdata_seen[64*lane +: 64]}), .failures(hold_failures[lane]));
  end

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : output_hold
    dtc_hold_check #(.WIDTH(65)) check (
      .clk(clk), .enable(core_quiet_seen), .valid(out_tvalid_seen[output_index]),
      .ready(out_tready_seen[output_index]),
      .payload({out_tlast_seen[output_index], out_tdata_seen[64*output_index +: 64]}),
      .failures(hold_failures[LANES + output_index]));
  end

  dtc_hold_check #(.WIDTH(16)) aw_hold (
    .clk(cfg_clk_out), .enable(config_quiet_seen && started), .valid(awvalid_seen), .ready(awready_seen),
    .payload(awaddr_seen), .failures(hold_failures[24]));
  dtc_hold_check #(.WIDTH(32)) w_hold (
    .clk(cfg_clk_out), .enable(config_quiet_seen && started), .valid(wvalid_seen), .ready(wready_seen),
    .payload(wdata_seen), .failures(hold_failures[25]));
  dtc_hold_check #(.WIDTH(16)) ar_hold (
    .clk(cfg_clk_out), .enable(config_quiet_seen && started), .valid(arvalid_seen), .ready(arready_seen),
    .payload(araddr_seen), .failures(hold_failures[26]));
  dtc_hold_check #(.WIDTH(2)) b_hold (
    .clk(cfg_clk_out), .enable(config_quiet_seen && started), .valid(bvalid_seen), .ready(bready_seen),
    .payload(bresp_seen), .failures(hold_failures[27]));
  dtc_hold_check #(.WIDTH(34)) r_hold (
    .clk(cfg_clk_out), .enable(config_quiet_seen && started), .valid(rvalid_seen), .ready(rready_seen),
    .payload({rresp_seen, rdata_seen}), .failures(hold_failures[28]));

  // A reset holds the ports for the logic behind it: the top's two cycles and the partitions' three
  // cycles after the pin changes. The register file is checked at its edges in the master below.
  a_lanes_in_reset: assert property (@(posedge clk) disable iff (!started) lanes_held_seen |-> in_tready_seen == 0)
    else fail($sformatf("in_tready %h while a reset is active", in_tready_seen));

  a_outputs_in_reset: assert property (@(posedge clk) disable iff (!started)
                                       core_active_seen |-> out_tvalid_seen == 0)
    else fail($sformatf("out_tvalid %h while rst_n is active", out_tvalid_seen));

  // Section 6.3 of "SVA序列操作符详解:throughout/within/intersect等用法与避坑" writes such a bound as
  // first_match(##[1:18] ...). The bench counts the cycles itself, because cycle-delay ranges do not
  // build in Verilator.
  a_latency: assert property (@(posedge clk) disable iff (!probe_armed) probe_pending |-> probe_age < LATENCY_LIMIT)
    else fail($sformatf("stub of lane %0d still inside %0d cycles after its input handshake", probe_lane, probe_age));

  function automatic bit is_status(bit [15:0] address);
    return address[15:2] >= 14'h0440 && address[15:2] < 14'h0450;
  endfunction

  // CYCLE LOOP
  // Inputs change at the falling edge and outputs are read a quarter period later, so that
  // every value is settled for the rising edge that samples it, in RTL and in netlists alike.
  always @(posedge cfg_clk_out)
    cfg_edge = 1'b1;

  always @(negedge clk) begin
    drive();
    #(period_ns / 4.0);
    observe();
  end

  task automatic drive();
    cycle++;
    rst_n = !core_reset;
    cfg_rst_n = !config_reset;
    core_history = {core_history[6:0], rst_n};
    config_history = {config_history[6:0], cfg_rst_n};
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // A reset pin that fell just after clk edge N reloads the cfg_clk phase at edge N+3, so that cfg_clk_out
    // skips edge N+4. Two resets falling in consecutive cycles make it skip two edges, a period of four.
    if (started && cfg_edge && !cfg_rise_due)
      fail($sformatf("cfg_clk_out period of %0d clk cycles", cycle - last_cfg_edge));
    if (started && !cfg_edge && cfg_rise_due)
      fail($sformatf("cfg_clk_out did not rise %0d clk cycles after its last rise", cycle - last_cfg_edge));
    cfg_rise_due = !cfg_edge && core_history[4:3] != 2'b10 && config_history[4:3] != 2'b10;

    if (cfg_edge) begin
      cfg_edge = 1'b0;
      last_cfg_edge = cycle;
      axi_edge();
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        presenting[lane] = 1'b0;
      else if (!presenting[lane] && traffic.lane_data[lane].size() > 0 && $urandom_range(99) >= gap_percent)
        presenting[lane] = 1'b1;
      in_tvalid[lane] = presenting[lane];
      if (presenting[lane]) begin
        in_tdata[64*lane +: 64] = traffic.lane_data[lane][0];
        in_tlast[lane] = traffic.lane_last[lane][0];
      end
      else begin
        in_tdata[64*lane +: 64] = {$urandom, $urandom};
        in_tlast[lane] = 1'($urandom);
      end
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (pause_length[output_index] > 0)
        pause_length[output_index]--;
      else if ($urandom_range(99) >= ready_percent)
        pause_length[output_index] = ($urandom_range(9) == 0) ? int'($urandom_range(60)) : int'($urandom_range(3));
      out_tready[output_index] = rst_n && started && pause_length[output_index] == 0 && !held_links[output_index];
    end
  endtask

  task automatic observe();
    bit [63:0] word;

    in_tready_seen = in_tready;
    in_tvalid_seen = in_tvalid;
    in_tlast_seen = in_tlast;
    in_tdata_seen = in_tdata;
    out_tvalid_seen = out_tvalid;
    out_tready_seen = out_tready;
    out_tlast_seen = out_tlast;
    out_tdata_seen = out_tdata;
    awready_seen = cfg_awready;
    wready_seen = cfg_wready;
    bvalid_seen = cfg_bvalid;
    bresp_seen = cfg_bresp;
    arready_seen = cfg_arready;
    rvalid_seen = cfg_rvalid;
    rdata_seen = cfg_rdata;
    rresp_seen = cfg_rresp;
    awvalid_seen = cfg_awvalid;
    awaddr_seen = cfg_awaddr;
    wvalid_seen = cfg_wvalid;
    wdata_seen = cfg_wdata;
    bready_seen = cfg_bready;
    arvalid_seen = cfg_arvalid;
    araddr_seen = cfg_araddr;
    rready_seen = cfg_rready;
    core_active_seen = !core_history[2];
    lanes_held_seen = !core_history[3] || !config_history[3];
    core_quiet_seen = (core_history[5:0] == 6'h3F);
    config_quiet_seen = (config_history[5:0] == 6'h3F);

    // link partners share rst_n
    if (!rst_n) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        current[output_index] = new();
        seen[output_index].delete();
      end
      probe_pending = 1'b0;
    end

    follow_partitions();

    // input handshakes
    for (int lane = 0; lane < LANES; lane++) begin
      if (presenting[lane] && in_tready[lane] === 1'b1) begin
        model.accept(lane, traffic.lane_data[lane][0], traffic.lane_last[lane][0], cycle);
        if (traffic.lane_data[lane][0][63]) begin
          accepted_stubs++;
          if (probe_armed) begin
            probe_pending = 1'b1;
            probe_start = cycle;
            probe_lane = lane;
            probe_copies = -1;
          end
        end
        void'(traffic.lane_data[lane].pop_front());
        void'(traffic.lane_last[lane].pop_front());
        presenting[lane] = 1'b0;
        last_accept[lane] = cycle;
        last_input_cycle = cycle;
      end
    end

    // output handshakes
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (!(out_tready[output_index] && out_tvalid[output_index] === 1'b1))
        continue;
      word = out_tdata[64*output_index +: 64];
      delivered_words++;
      if (out_tlast[output_index] === 1'b1) begin
        watch_trailer(output_index);
        current[output_index].trailer = word;
        seen[output_index].push_back(current[output_index]);
        current[output_index] = new();
        compare_crossings();
      end
      else begin
        current[output_index].word.push_back(word);
        watch_delivery(output_index, word);
        part_model[int'(word[54:53])].popped_through(output_index, word & ~PARTITION_FIELD);
        if (first_delivery < 0)
          first_delivery = cycle;
        if (measuring && window_start >= 0 && cycle >= window_start)
          window_stubs += 1.0 / real'(ones(word[10:3]));
        if (probe_pending) begin
          if (cycle - probe_start > probe_worst)
            probe_worst = cycle - probe_start;
          if (probe_copies < 0)
            probe_copies = ones(word[10:3]);
          probe_copies--;
          if (probe_copies == 0)
            probe_pending = 1'b0;
        end
      end
    end
    probe_age = probe_pending ? cycle - probe_start : 0;
    for (int part = 0; part < PARTITIONS; part++)
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (part_model[part].occupancy(output_index) >= FIFO_DEPTH)
          part_exact[part] = 1'b0;

    if (started && (^in_tready === 1'bx || ^out_tvalid === 1'bx || ^cfg_awready === 1'bx || ^cfg_bvalid === 1'bx
                    || ^cfg_arready === 1'bx || ^cfg_rvalid === 1'bx))
      fail("unknown value on a handshake output after reset");
    foreach (hold_failures[index])
      if (hold_failures[index] != hold_reported[index]) begin
        fail($sformatf("payload or valid not held on stream check %0d", index));
        hold_reported[index] = hold_failures[index];
      end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  // PARTITION MODELS
  // Each partition's logic sees the resets three cycles after the pins. Its model takes the handshakes seen
  // at the ports, and the settings of the stream model once the AXI4-Lite master has been idle for
  // SETTLE_CYCLES. A write that changes a setting while the partition holds items leaves its model unsure
  // until the next core reset. A FIFO holds at most the words pushed and not yet shown popped by a later
  // word at its output, so no full flag can be set while every model FIFO holds fewer than 64 words.
  localparam int SETTLE_CYCLES = 2;
  localparam int READY_MARGIN = 4;
  localparam bit [63:0] PARTITION_FIELD = 64'h0060_0000_0000_0000;

  // Takes the partition's settings from the stream model; returns whether any changed.
  function automatic bit copy_settings(int part);
    dtc_settings own;
    bit changed;
    own = part_model[part].settings;
    changed = 1'b0;
    for (int lane = 0; lane < PART_LANES; lane++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        changed |= own.table_entry[lane][entry] != model.settings.table_entry[4*part + lane][entry];
        own.table_entry[lane][entry] = model.settings.table_entry[4*part + lane][entry];
      end
    changed |= own.phi_min != model.settings.phi_min || own.phi_max != model.settings.phi_max
               || own.z_min != model.settings.z_min || own.z_max != model.settings.z_max
               || own.r_ref != model.settings.r_ref || own.k != model.settings.k
               || own.enable[3:0] != model.settings.enable[4*part +: 4];
    own.phi_min = model.settings.phi_min;
    own.phi_max = model.settings.phi_max;
    own.z_min = model.settings.z_min;
    own.z_max = model.settings.z_max;
    own.r_ref = model.settings.r_ref;
    own.k = model.settings.k;
    own.enable[3:0] = model.settings.enable[4*part +: 4];
    return changed;
  endfunction

  task automatic follow_partitions();
    bit writing;
    bit [3:0] ready;
    bit [3:0] taken;
    writing = write_request || write_active || write_posted || posted_address.size() > 0
              || model.next_settings != null;
    config_quiet = writing ? 0 : config_quiet + 1;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (!core_history[3])
        part_exact[part] = 1'b1;
      if (writing && !part_model[part].idle())
        part_touched[part] = 1'b1;
      if (config_quiet == SETTLE_CYCLES) begin
        if (copy_settings(part) && part_touched[part])
          part_exact[part] = 1'b0;
        part_touched[part] = 1'b0;
      end
      ready = part_model[part].in_tready(core_history[3], config_history[3]);
      if (started && part_exact[part] && config_quiet > SETTLE_CYCLES + READY_MARGIN) begin
        ready_checks++;
        if (in_tready[4*part +: 4] !== ready)
          fail($sformatf("in_tready of lanes %0d to %0d %b, partition model %b", 4*part, 4*part + 3,
                         in_tready[4*part +: 4], ready));
      end
      for (int lane = 0; lane < PART_LANES; lane++)
        taken[lane] = presenting[4*part + lane] && in_tready[4*part + lane] === 1'b1;
      part_model[part].step(core_history[3], config_history[3], taken, in_tlast[4*part +: 4],
                            in_tdata[256*part +: 256], '0, 1'b0, '0, '0, '0);
      if (!core_history[3])
        status_bx_cleared[part] = 1'b0;
    end
    follow_status_read();
    watch_boundary();
  endtask

  function automatic bit partition_active(int part);
    return model.settings.enable[4*part +: 4] != 0;
  endfunction

  function automatic void watch_reset();
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        stub_inside[part][output_index].delete();
      marker_pushes[part] = 0;
      marker_cycle[part].delete();
      marker_depth[part].delete();
      last_pull[part] = -1000;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      trailers_out[output_index] = 0;
    watch_valid = 1'b1;
  endfunction

  // After the models' step of cycle N, their push registers show the pushes of cycle N+1.
  function automatic void watch_boundary();
    pushed_stub_t entry;
    int pushers;
    int deepest;
    int least;
    int most;
    int ahead;
    int words_inside;
    if (!core_history[3]) begin
      watch_reset();
      return;
    end
    for (int part = 0; part < PARTITIONS; part++)
      if (!part_exact[part])
        watch_valid = 1'b0;
    if (!watch_valid)
      return;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (part_model[part].xfer_mark != 0) begin
        deepest = 0;
        for (int output_index = 0; output_index < OUTPUTS; output_index++)
          if (stub_inside[part][output_index].size() > deepest)
            deepest = stub_inside[part][output_index].size();
        marker_pushes[part]++;
        marker_cycle[part].push_back(cycle + 1);
        marker_depth[part].push_back(deepest);
      end
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (part_model[part].xfer_push[output_index] && !part_model[part].xfer_mark[output_index]) begin
          entry.word = part_model[part].fifo[output_index][part_model[part].fifo[output_index].size() - 1]
                       | (64'(part) << 53);
          entry.crossing = marker_pushes[part];
          entry.pushed = cycle + 1;
          entry.depth = stub_inside[part][output_index].size();
          stub_inside[part][output_index].push_back(entry);
        end
    end

    // stubs of two or more partitions for one output in one cycle
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      pushers = 0;
      for (int part = 0; part < PARTITIONS; part++)
        if (part_model[part].xfer_push[output_index] && !part_model[part].xfer_mark[output_index])
          pushers++;
      if (pushers >= 2)
        sit_contention++;
    end

    // crossing ends: one partition closes crossings ahead of another
    least = -1;
    most = -1;
    for (int part = 0; part < PARTITIONS; part++)
      if (partition_active(part)) begin
        if (least < 0 || marker_pushes[part] < least)
          least = marker_pushes[part];
        if (marker_pushes[part] > most)
          most = marker_pushes[part];
      end
    if (most - least > max_marker_lead)
      max_marker_lead = most - least;

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      words_inside = 0;
      for (int part = 0; part < PARTITIONS; part++) begin
        // a partition's queue full while its link stalls: the rest wait in its FIFO
        if (!out_tready[output_index] && stub_inside[part][output_index].size() > QUEUE_WORDS + 8)
          sit_queue_full++;
        // stubs of a crossing that another partition has not closed
        ahead = 0;
        foreach (stub_inside[part][output_index][index])
          if (stub_inside[part][output_index][index].crossing > least)
            ahead++;
        if (ahead > max_ahead_stubs)
          max_ahead_stubs = ahead;
        words_inside += stub_inside[part][output_index].size();
      end
      // the skid full while the link stalls, with more words behind it
      if (out_tvalid[output_index] === 1'b1 && !out_tready[output_index] && words_inside >= 4)
        sit_skid_full++;
    end
  endfunction

  // A stub left output 'output_index' in this cycle.
  task automatic watch_delivery(int output_index, bit [63:0] word);
    pushed_stub_t entry;
    int part;
    int crossing;
    bit late;
    int ready;
    int pulled;
    int wait_cycles;
    if (!watch_valid)
      return;
    part = int'(word[54:53]);
    if (stub_inside[part][output_index].size() == 0 || stub_inside[part][output_index][0].word != word) begin
      fail($sformatf("output %0d stub %h is not the oldest stub of partition %0d that the partition model pushed",
                     output_index, word, part));
      watch_valid = 1'b0;
      return;
    end
    entry = stub_inside[part][output_index].pop_front();
    crossing = entry.crossing;

    // Every partition had pushed its marker of the crossing, behind no more stubs than a queue holds,
    // WATCH_PULLED cycles before this stub left, and this stub had fitted its queue: the top had pulled
    // them all, and every crossing end was there, while the stub still waited in its queue.
    late = entry.depth < QUEUE_WORDS;
    for (int other = 0; other < PARTITIONS; other++)
      if (partition_active(other) && (marker_cycle[other].size() <= crossing
                                      || marker_cycle[other][crossing] > cycle - WATCH_PULLED
                                      || marker_depth[other][crossing] >= QUEUE_WORDS))
        late = 1'b0;
    if (late)
      sit_trailer_wait++;

    // Pulled into its queue while another partition had not closed the crossing before.
    if (crossing > 0 && entry.depth < QUEUE_WORDS)
      for (int other = 0; other < PARTITIONS; other++)
        if (partition_active(other) && marker_cycle[other].size() >= crossing
            && marker_cycle[other][crossing - 1] > entry.pushed + WATCH_PULLED) begin
          sit_ahead_read++;
          break;
        end

    // pull order on the watched output
    if (pull_watch && output_index == pull_output) begin
      pulled = cycle - PULL_TO_OUTPUT;
      ready = entry.pushed + 1;
      if (last_pull[part] + 1 > ready)
        ready = last_pull[part] + 1;
      wait_cycles = pulled - ready;
      if (wait_cycles == 0 && entry.pushed + 1 > last_pull[part] + 1)
        sit_first_pull++;
      if (wait_cycles > pull_wait_worst)
        pull_wait_worst = wait_cycles;
      if (wait_cycles < pull_wait_least)
        pull_wait_least = wait_cycles;
      pull_checks++;
      if (wait_cycles > PULL_WAIT_LIMIT)
        fail($sformatf("stub %h of partition %0d waited %0d cycles at the front of its FIFO for output %0d",
                       word, part, wait_cycles, output_index));
      if (wait_cycles < 0)
        fail($sformatf("stub %h of partition %0d left output %0d %0d cycles sooner than a pull allows",
                       word, part, output_index, -wait_cycles));
      last_pull[part] = pulled;
    end
  endtask

  // A trailer left output 'output_index' in this cycle. Every partition with an enabled lane had its
  // marker of that crossing pulled from the output's FIFO, so the models drop it and every older word.
  function automatic void watch_trailer(int output_index);
    for (int part = 0; part < PARTITIONS; part++)
      if (partition_active(part))
        foreach (part_model[part].fifo[output_index][index])
          if (part_model[part].fifo[output_index][index][63]) begin
            part_model[part].popped_through(output_index, part_model[part].fifo[output_index][index]);
            break;
          end
    trailers_out[output_index]++;
    if (traffic.queued() == 0 && model.open_items() == 0 && last_input_cycle > 0) begin
      sit_idle_trailer++;
      if (cycle - last_input_cycle > max_idle_trailer)
        max_idle_trailer = cycle - last_input_cycle;
    end
  endfunction

  // The partition models give the status of every cycle while they are exact. The status word of the
  // cycles around the sample tells whether the read met an update of the lane.
  function automatic void follow_status_read();
    int part;
    bit [31:0] word;
    part = status_read_lane / PART_LANES;
    word = part_model[part].status_word(status_read_lane % PART_LANES);
    if (status_sampling && cycle == status_sample_cycle) begin
      status_neighbours[0] = status_before[status_read_lane];
      status_snapshot = word;
      status_snapshot_known = part_exact[part] && !status_bx_cleared[part] && core_history[3];
      status_snapshot_exact = part_exact[part] && !status_bx_cleared[part];
    end
    else if (status_sampling && cycle == status_sample_cycle + 1) begin
      status_neighbours[1] = word;
      status_sampling = 1'b0;
      if (!part_exact[part]) begin
        status_snapshot_known = 1'b0;
        status_snapshot_exact = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      status_before[lane] = part_model[lane / PART_LANES].status_word(lane % PART_LANES);
  endfunction

  task automatic compare_crossings();
    bit [63:0] observed [OUTPUTS][$];
    bit [63:0] trailer [OUTPUTS];
    dtc_output_crossing crossing;
    string report;
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (seen[output_index].size() == 0)
        return;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      crossing = seen[output_index].pop_front();
      observed[output_index] = crossing.word;
      trailer[output_index] = crossing.trailer;
    end
    if (model.check(observed, trailer, report) != 0)
      fail({"crossing mismatch:", report});
  endtask

  // AXI4-LITE MASTER
  // Handshakes of the cfg_clk_out edge just passed are taken from the values sampled before it.
  task automatic axi_edge();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit config_blocked;
    bit core_blocked;

    config_blocked = config_at_edge && !config_history[3];
    core_blocked = core_at_edge && !core_history[3];
    config_at_edge = !config_history[3];
    core_at_edge = !core_history[3];

    if (!cfg_rst_n && !drop_at_edge) begin
      abandon_transfers();
      return;
    end

    aw_handshake = cfg_awvalid && awready_seen;
    w_handshake = cfg_wvalid && wready_seen;
    // Before the first reset has acted the ports hold their start values, so no response counts.
    // With the readies held low until then, every handshake counts. Both sides of a handshake are the
    // values sampled before the edge, which are what the register file saw.
    b_handshake = (started || readies_held) && bvalid_seen && bready_seen;
    ar_handshake = cfg_arvalid && arready_seen;
    r_handshake = (started || readies_held) && rvalid_seen && rready_seen;

    // The register file sees a synchronized reset at its edges. A handshake may still complete at the
    // first edge that sees it, and none after that until the reset is released.
    if (started && config_blocked)
      a_axi_in_reset: assert (!(aw_handshake || w_handshake || b_handshake || ar_handshake || r_handshake))
        else fail("AXI4-Lite handshake while cfg_rst_n is active");
    if (started && core_blocked)
      a_status_in_reset: assert (!(ar_handshake && is_status(cfg_araddr)) && !(aw_handshake && is_status(cfg_awaddr)))
        else fail("lane status access completed while rst_n is active");

    if (aw_handshake) begin
      cfg_awvalid = 1'b0;
      aw_sent = 1'b1;
      write_wait = write_gap;
    end
    if (w_handshake) begin
      cfg_wvalid = 1'b0;
      w_sent = 1'b1;
      write_wait = write_gap;
    end
    if (b_handshake) begin
      if (!(write_active && aw_sent && w_sent))
        fail("write response without a write");
      if (write_posted && bresp_seen !== 2'b00)
        fail($sformatf("write of %h to %h answered %b", cfg_wdata, cfg_awaddr, bresp_seen));
      write_resp = bresp_seen;
      write_active = 1'b0;
      write_done = 1'b1;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      writes_done++;
    end
    if (ar_handshake) begin
      cfg_arvalid = 1'b0;
      ar_sent = 1'b1;
      // The edge just passed took the address; the status is sampled as it stands after the next one.
      status_sampling = is_status(cfg_araddr);
      status_sample_cycle = cycle;
      status_read_lane = int'(cfg_araddr[5:2]);
      status_snapshot_known = 1'b0;
      status_snapshot_exact = 1'b0;
    end
    if (r_handshake) begin
      if (!(read_active && ar_sent))
        fail("read response without a read");
      if (status_snapshot_known) begin
        status_exact_reads++;
        if (status_neighbours[0] != status_snapshot || status_neighbours[1] != status_snapshot)
          status_update_reads++;
        if (rdata_seen !== status_snapshot)
          fail($sformatf("lane %0d status read gave %h, partition model %h after the first edge past its address",
                         status_read_lane, rdata_seen, status_snapshot));
      end
      status_snapshot_known = 1'b0;
      read_value = rdata_seen;
      read_resp = rresp_seen;
      read_answer_in_reset = config_at_edge;
      read_active = 1'b0;
      read_done = 1'b1;
      ar_sent = 1'b0;
      reads_done++;
    end

    // The handshakes of this edge have completed, and the register file drops what is still open.
    if (drop_at_edge && config_at_edge) begin
      if (read_active || read_request) begin
        read_drop_cycle = cycle;
        read_drop_taken = ar_sent;
      end
      abandon_transfers();
      return;
    end

    write_posted = write_posted && write_active;
    if (!write_request && !write_active && posted_address.size() > 0) begin
      write_posted = 1'b1;
      write_address = posted_address.pop_front();
      write_value = posted_value.pop_front();
      write_order = 0;
      write_gap = 0;
      write_request = 1'b1;
    end
    if (write_request && !write_active) begin
      write_request = 1'b0;
      write_active = 1'b1;
      cfg_awaddr = write_address;
      cfg_wdata = write_value;
      cfg_wstrb = 4'($urandom);
      cfg_awvalid = (write_order != 2);
      cfg_wvalid = (write_order != 1);
    end
    else if (write_active) begin
      if (write_wait > 0)
        write_wait--;
      else if (write_order == 1 && aw_sent && !w_sent && !cfg_wvalid)
        cfg_wvalid = 1'b1;
      else if (write_order == 2 && w_sent && !aw_sent && !cfg_awvalid)
        cfg_awvalid = 1'b1;
    end
    if (read_request && !read_active) begin
      read_request = 1'b0;
      read_active = 1'b1;
      cfg_araddr = read_address;
      cfg_arvalid = 1'b1;
    end
    if (readies_held && !started) begin
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
    end
    else begin
      cfg_bready = ($urandom_range(99) < axi_ready_percent);
      cfg_rready = ($urandom_range(99) < axi_ready_percent);
    end
  endtask

  task automatic abandon_transfers();
    if (write_active || write_request) begin
      write_aborted = 1'b1;
      write_done = 1'b1;
    end
    if (read_active || read_request) begin
      read_aborted = 1'b1;
      read_done = 1'b1;
    end
    write_active = 1'b0;
    write_request = 1'b0;
    write_posted = 1'b0;
    posted_address.delete();
    posted_value.delete();
    read_active = 1'b0;
    read_request = 1'b0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    ar_sent = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = !readies_held || started;
    cfg_rready = !readies_held || started;
  endtask

  task automatic axi_write(bit [15:0] address, bit [31:0] value, output logic [1:0] resp, input int order = 0,
                           input int gap = 0);
    wait_posted();
    write_address = address;
    write_value = value;
    write_order = order;
    write_gap = gap;
    write_done = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
    while (!write_done)
      @(posedge clk);
    resp = write_resp;
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] value, output logic [1:0] resp);
    read_address = address;
    read_done = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
    while (!read_done)
      @(posedge clk);
    value = read_value;
    resp = read_resp;
  endtask

  // Register write as software does it, kept in step with the model.
  task automatic set_register(bit [15:0] address, bit [31:0] value);
    logic [1:0] resp;
    axi_write(address, value, resp);
    if (resp !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", value, address, resp));
    model.settings.write_register(address, value);
    model.end_change();
  endtask

  task automatic wait_posted();
    while (posted_address.size() > 0 || write_posted)
      @(posedge clk);
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] value, bit [1:0] expected_resp = 2'b00);
    bit [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read of %h answered %b, expected %b", address, resp, expected_resp));
    else if (resp == 2'b00 && data !== value)
      fail($sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  // SOFTWARE SEQUENCES
  // Loops that call timed tasks run to bounds held in variables, so that Verilator does not unroll
  // them and copy the task into every iteration.
  int lane_count;
  int region_count;
  int poll_count;
  int pull_stubs;
  bit cases_only;                        // +cases_only: only the protocol cases, to try them on broken copies
  int edge_rounds;

  task automatic configure(int layout_value, bit [15:0] lanes);
    bit [15:0] address [$];
    bit [31:0] value [$];
    traffic.layout = layout_value;
    traffic.table_writes(lanes, posted_address, posted_value, model.settings);
    wait_posted();
    traffic.window_writes(address, value);
    address.push_back(16'h1088);
    value.push_back(32'(lanes));
    foreach (address[index])
      set_register(address[index], value[index]);
  endtask

  task automatic write_windows();
    bit [15:0] address [$];
    bit [31:0] value [$];
    traffic.window_writes(address, value);
    foreach (address[index])
      set_register(address[index], value[index]);
  endtask

  function automatic int queued_beats();
    return traffic.queued();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_inputs();
    while (queued_beats() > 0)
      @(posedge clk);
  endtask

  // Waits until every beat is taken and every closed crossing has left on all outputs.
  task automatic drain(int quiet = 40, bit all_closed = 1'b1);
    int saved;
    saved = ready_percent;
    ready_percent = 100;
    wait_inputs();
    while (model.expected.size() > 0)
      @(posedge clk);
    wait_posted();
    wait_cycles(quiet);
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (all_closed && (current[output_index].word.size() != 0 || seen[output_index].size() != 0))
        fail($sformatf("output %0d delivered words of a crossing that never closed at the inputs", output_index));
    ready_percent = saved;
  endtask

  task automatic check_status(bit [15:0] lanes);
    for (int lane = 0; lane < lane_count; lane++)
      if (lanes[lane])
        check_register(16'(16'h1100 + 4*lane), model.status_word(lane));
  endtask

  // Reads a lane's status while its lane is busy; the read is checked against the partition model in
  // the AXI4-Lite master.
  task automatic poll_status(int lane, int count);
    bit [31:0] data;
    logic [1:0] resp;
    for (int index = 0; index < count; index++) begin
      axi_read(16'(16'h1100 + 4*lane), data, resp);
      if (resp !== 2'b00)
        fail($sformatf("status read of lane %0d answered %b", lane, resp));
    end
  endtask

  // Waits for a cfg_clk_out edge, then 'phase' more clk cycles.
  task automatic align_to_cfg(int phase);
    int edge_cycle;
    edge_cycle = last_cfg_edge;
    while (last_cfg_edge == edge_cycle)
      @(posedge clk);
    wait_cycles(phase);
  endtask

  task automatic queue_crossings(int count, bit [15:0] lanes, int low, int high);
    for (int crossing = 0; crossing < count; crossing++)
      traffic.queue_crossing(lanes, low, high);
  endtask

  // PROTOCOL CASES
  // Directed cases for the counterexamples of the protocol model (Plan of tocantins-dtc, Protocol model).
  // A core reset first makes the partition models exact, so that the boundary watch sees every push.
  task automatic resync_models();
    drain();
    core_reset = 1'b1;
    traffic.clear();
    model.reset_core();
    wait_cycles(8);
    core_reset = 1'b0;
    wait_cycles(6);
    if (!watch_valid)
      fail("partition models not exact after a core reset");
  endtask

  // One crossing numbered 'bx' on every lane of 'lanes', with 'stubs' stubs for output 'region' alone on
  // each (an empty crossing for none). The layout must be LAYOUT_STRIPS.
  function automatic void queue_for(bit [15:0] lanes, int bx, int stubs, int region);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane])
        continue;
      for (int index = 0; index < stubs; index++)
        traffic.push_beat(lane, traffic.stub_beat(bx % 256, region), index == stubs - 1);
      if (stubs == 0)
        traffic.push_beat(lane, traffic.empty_beat(bx % 256), 1'b1);
    end
  endfunction

  // Partition 0 closes seven crossings, six of them empty, while the others have not started: its
  // fifth marker finds every crossing end of its outputs taken, and the sixth and seventh are pushed
  // behind it, so the top learns their kind only when it pulls them.
  task automatic lagging_ends();
    int first;
    int contention_before;
    $display("cycle %0d: case ends begins", cycle);
    contention_before = sit_contention;
    first = traffic.next_bx;
    for (int crossing = 0; crossing < 7; crossing++)
      queue_for(16'h000F, first + crossing, (crossing == 6) ? 3 : 0, 2);
    wait_cycles(150);
    for (int crossing = 0; crossing < 7; crossing++)
      queue_for(16'hFFF0, first + crossing, (crossing == 6) ? 2 : 0, 2);
    traffic.next_bx = (first + 7) % 256;
    drain();
    $display("case ends: partition 0 closed up to %0d crossings ahead of the others (crossing ends per output: %0d), %0d cycles with stubs of several partitions for one output",
             max_marker_lead, END_ENTRIES, sit_contention - contention_before);
    if (max_marker_lead < END_ENTRIES + 2)
      fail($sformatf("case ends: crossing lead %0d, no marker behind one waiting for a crossing end", max_marker_lead));
    if (sit_contention == contention_before)
      fail("case ends: no cycle with stubs of several partitions for one output");
  endtask

  // Partition 0 is a crossing ahead with 48 stubs for output 5: 32 fill its queue and the rest wait in
  // its FIFO, while the other partitions' stubs of the crossing before go through their own queues.
  task automatic lagging_queue();
    int first;
    int ahead_before;
    $display("cycle %0d: case ahead begins", cycle);
    first = traffic.next_bx;
    ahead_before = sit_ahead_read;
    queue_for(16'h000F, first, 0, 5);
    queue_for(16'h000F, first + 1, 12, 5);
    wait_cycles(200);
    queue_for(16'hFFF0, first, 4, 5);
    queue_for(16'hFFF0, first + 1, 1, 5);
    traffic.next_bx = (first + 2) % 256;
    drain();
    $display("case ahead: %0d stubs pulled a crossing ahead, up to %0d of one partition for one output waiting",
             sit_ahead_read - ahead_before, max_ahead_stubs);
    if (sit_ahead_read == ahead_before || max_ahead_stubs <= QUEUE_WORDS)
      fail("case ahead: no partition's queue filled with stubs of the crossing after the output's");
  endtask

  // Output 6's link stalls while partition 1 sends it one crossing of 24 stubs, which its queue holds,
  // and then one of 48, which it does not.
  task automatic stalled_link();
    int first;
    int trailer_before;
    int full_before;
    int skid_before;
    $display("cycle %0d: case stall begins", cycle);
    first = traffic.next_bx;
    trailer_before = sit_trailer_wait;
    skid_before = sit_skid_full;
    full_before = sit_queue_full;
    ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      held_links = 8'h40;
      queue_for(16'h00F0, first + round, (round == 0) ? 6 : 12, 6);
      queue_for(16'hFF0F, first + round, 0, 6);
      wait_cycles(250);
      held_links = '0;
      drain();
    end
    traffic.next_bx = (first + 2) % 256;
    $display("case stall: %0d stubs behind every crossing end, %0d stalled cycles past a queue, %0d with a full skid",
             sit_trailer_wait - trailer_before, sit_queue_full - full_before, sit_skid_full - skid_before);
    if (sit_trailer_wait == trailer_before || sit_queue_full == full_before || sit_skid_full == skid_before)
      fail("case stall: a stalled link did not fill its skid and queue, or no stub waited behind its crossing ends");
  endtask

  // TESTS
  task automatic test_workload();
    int end_cycle;
    bit lane_done;
    real rate;
    configure(LAYOUT_WORKLOAD, 16'hFFFF);
    gap_percent = 0;
    ready_percent = 100;
    queue_crossings(24, 16'hFFFF, 24, 40);
    measuring = 1'b1;
    while (first_delivery < 0)
      @(posedge clk);
    window_start = first_delivery + 200;
    lane_done = 1'b0;
    while (!lane_done) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++)
        if (traffic.lane_data[lane].size() == 0 && !presenting[lane])
          lane_done = 1'b1;
    end
    end_cycle = cycle;
    measuring = 1'b0;
    if (end_cycle - window_start < 500)
      fail($sformatf("workload window of %0d cycles is too short", end_cycle - window_start));
    rate = window_stubs / real'(end_cycle - window_start);
    if (rate < RATE_LIMIT)
      fail($sformatf("%0.2f stubs per cycle, below %0.1f", rate, RATE_LIMIT));
    drain();
    check_status(16'hFFFF);
    $display("workload window cycles %0d to %0d, %0.1f stubs delivered", window_start, end_cycle, window_stubs);
    $display("FIGURE stubs_per_cycle %0.2f", rate);
  endtask

  task automatic test_latency();
    configure(LAYOUT_WORKLOAD, 16'hFFFF);
    gap_percent = 0;
    ready_percent = 100;
    probe_worst = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      drain(10);
      probe_armed = 1'b1;
      for (int other = 0; other < LANES; other++)
        traffic.push_beat(other, (other == lane) ? traffic.stub_beat(traffic.next_bx, lane % 14)
                                                 : traffic.empty_beat(traffic.next_bx), 1'b1);
      traffic.next_bx++;
      wait_inputs();
      for (int other = 0; other < LANES; other++)
        if (last_accept[other] != last_accept[lane])
          fail($sformatf("lanes %0d and %0d took the closing beat in different cycles", lane, other));
      drain(30);
      probe_armed = 1'b0;
      if (probe_pending)
        fail($sformatf("stub of lane %0d never left", lane));
    end
    $display("FIGURE latency_cycles %0d", probe_worst);
    $display("case last crossing: %0d trailers left with idle inputs behind them, at most %0d cycles after the last beat",
             sit_idle_trailer, max_idle_trailer);
    if (sit_idle_trailer == 0)
      fail("no trailer left after its crossing's last beat with idle inputs behind it");
    pull_order();
  endtask

  // Pull order (Interface of tocantins-dtc): every lane sends a crossing of stubs for one output alone,
  // output after output, with every link ready. Each stub's pull is timed from its output cycle and
  // its wait counted from the cycle in which it was at the front of its FIFO with its push seen.
  task automatic pull_order();
    int module_index;
    int contention_before;
    $display("cycle %0d: pull order begins", cycle);
    contention_before = sit_contention;
    for (int output_index = 0; output_index < region_count; output_index++) begin
      drain(10);
      module_index = 7 * (output_index % 2) + output_index / 2;
      pull_output = output_index;
      for (int part = 0; part < PARTITIONS; part++)
        last_pull[part] = -1000;
      pull_watch = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < pull_stubs; index++)
          traffic.push_beat(lane, traffic.stub_beat(traffic.next_bx, module_index), index == pull_stubs - 1);
      traffic.next_bx = (traffic.next_bx + 1) % 256;
      drain(20);
      pull_watch = 1'b0;
    end
    if (!watch_valid || pull_checks < region_count * LANES * pull_stubs)
      fail($sformatf("pull order: %0d pulls timed of %0d", pull_checks, region_count * LANES * pull_stubs));
    if (pull_wait_least != 0 || sit_first_pull == 0)
      fail($sformatf("pull order: shortest wait %0d, the timing of pulls from the outputs is off", pull_wait_least));
    if (sit_contention == contention_before)
      fail("pull order: no cycle with stubs of several partitions for one output");
  endtask

  task automatic test_pauses();
    configure(LAYOUT_STRIPS, 16'hFFFF);
    gap_percent = 30;
    ready_percent = 70;
    axi_ready_percent = 60;
    if (!cases_only) begin
      queue_crossings(30, 16'hFFFF, 0, 16);
      wait_inputs();
      gap_percent = 0;
      ready_percent = 20;
      queue_crossings(6, 16'hFFFF, 20, 40);
      wait_inputs();
      drain();
      check_status(16'hFFFF);
    end

    // an output link that stalls for long
    gap_percent = 0;
    resync_models();
    stalled_link();
    check_status(16'hFFFF);
  endtask

  // Windows, r_ref, k and tables of an edge plan.
  task automatic configure_edges(dtc_edge_plan plan);
    bit [45:0] entry_value;
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_value = plan.settings.table_entry[lane][entry];
        posted_address.push_back(16'(256*lane + 8*entry));
        posted_value.push_back(entry_value[31:0]);
        posted_address.push_back(16'(256*lane + 8*entry + 4));
        posted_value.push_back(32'(entry_value[45:32]));
        model.settings.table_entry[lane][entry] = entry_value;
      end
    wait_posted();
    for (int region = 0; region < region_count; region++) begin
      set_register(16'(16'h1000 + 16*region), 32'(plan.settings.phi_min[region]));
      set_register(16'(16'h1004 + 16*region), 32'(plan.settings.phi_max[region]));
      set_register(16'(16'h1008 + 16*region), 32'(plan.settings.z_min[region]));
      set_register(16'(16'h100C + 16*region), 32'(plan.settings.z_max[region]));
    end
    set_register(16'h1080, 32'(plan.settings.r_ref));
    set_register(16'h1084, 32'(plan.settings.k));
  endtask

  // Three stubs at every edge of every region on every lane, in crossings of 24 stubs.
  function automatic void queue_edges(dtc_edge_plan plan);
    int stubs;
    for (int lane = 0; lane < LANES; lane++) begin
      stubs = 0;
      for (int entry = 0; entry < ENTRIES; entry++)
        for (int step = 0; step < EDGE_STEPS; step++) begin
          traffic.push_beat(lane, plan.stub_beat(lane, entry, step, (traffic.next_bx + stubs / 24) % 256),
                            stubs % 24 == 23);
          stubs++;
        end
    end
    traffic.next_bx = (traffic.next_bx + ENTRIES * EDGE_STEPS / 24) % 256;
  endfunction

  task automatic test_crossings();
    dtc_edge_plan plan;
    configure(LAYOUT_STRIPS, 16'hFFFF);
    gap_percent = 0;
    ready_percent = 100;
    if (!cases_only) begin
      queue_crossings(4, 16'hFFFF, 0, 0);
      traffic.queue_crossing(16'hFFFF, 1, 3, -1, MODULE_UNMATCHED);
      traffic.queue_crossing(16'hFFFF, 2, 6, -1, MODULE_EIGHT_WAY);
      for (int pair = 0; pair < 7; pair++)
        traffic.queue_crossing(16'hFFFF, 1, 4, -1, MODULE_FIRST_PAIR + pair);
      for (int region = 0; region < OUTPUTS; region++)
        traffic.queue_crossing(16'hFFFF, 2, 5, -1, region, 16'h8421 << (region % 4));
      drain();
      check_status(16'hFFFF);
      queue_crossings(12, 16'hFFFF, 0, 6);
      traffic.queue_crossing(16'hFFFF, 0, 0);
      drain();
      check_status(16'hFFFF);
    end

    // partitions that close crossings ahead of the others
    resync_models();
    lagging_ends();
    lagging_queue();
    check_status(16'hFFFF);

    // window edges
    plan = new();
    for (int round = 0; round < (cases_only ? 0 : edge_rounds); round++) begin
      plan.choose(round);
      configure_edges(plan);
      queue_edges(plan);
      drain();
      check_status(16'hFFFF);
    end
  endtask

  // A write while stubs are in flight: stubs accepted before its response may see either value.
  task automatic change_register(bit [15:0] address, bit [31:0] value);
    dtc_settings next;
    logic [1:0] resp;
    next = model.settings.copy();
    next.write_register(address, value);
    model.begin_change(next);
    axi_write(address, value, resp);
    if (resp !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", value, address, resp));
    model.end_change();
  endtask

  task automatic change_table(int lane, int entry, bit [45:0] value);
    dtc_settings next;
    logic [1:0] resp;
    next = model.settings.copy();
    next.table_entry[lane][entry] = value;
    model.begin_change(next);
    axi_write(16'(256*lane + 8*entry), value[31:0], resp);
    axi_write(16'(256*lane + 8*entry + 4), 32'(value[45:32]), resp);
    model.end_change();
  endtask

  task automatic test_config_writes();
    configure(LAYOUT_WORKLOAD, 16'hFFFF);
    gap_percent = 60;
    ready_percent = 100;
    queue_crossings(40, 16'hFFFF, 0, 10);
    wait_cycles(150);
    change_register(16'h1014, 32'((4096 + 2048) << 2));
    wait_cycles(150);
    change_table(5, 2, table_value(4096 << 2, 64, 300, -200, 1'b0));
    wait_cycles(150);
    change_register(16'h1084, 32'd255);
    wait_cycles(150);
    change_register(16'h1008, 32'(-100 & 10'h3FF));
    wait_cycles(150);
    change_table(12, 20, table_value(2048 << 2, 64, 285, 100, 1'b1));
    wait_cycles(150);
    change_register(16'h1080, 32'd100);
    drain();
  endtask

  task automatic test_long();
    logic [1:0] resp;
    configure(LAYOUT_WORKLOAD, 16'hFFFF);
    gap_percent = 0;
    ready_percent = 100;
    traffic.queue_crossing(16'hFFFF, 0, 3);
    for (int index = 0; index < 200; index++)
      traffic.push_beat(9, traffic.stub_beat(traffic.next_bx, traffic.workload_module()), 1'b0);
    // status reads that meet the count's updates, and the close of the long crossing below
    poll_status(9, poll_count);
    drain(40, 1'b0);
    check_status(16'h0F00);
    traffic.queue_crossing(16'hFFFF, 0, 3);
    poll_status(9, 6);
    traffic.queue_crossing(16'hFFFF, 1, 3, 6);
    traffic.queue_crossing(16'hFFFF, 1, 3);
    drain();
    check_status(16'hFFFF);
    axi_write(16'h1114, 32'h00FF_FFFF, resp);
    if (resp !== 2'b00)
      fail($sformatf("status write answered %b", resp));
    check_status(16'hFFFF);
    axi_write(16'h1114, 32'h0100_0000, resp);
    if (resp !== 2'b00)
      fail($sformatf("status write answered %b", resp));
    model.clear_bx_error(1);
    status_bx_cleared[1] = 1'b1;
    check_status(16'hFFFF);
    traffic.queue_crossing(16'hFFFF, 0, 3);
    drain();
    check_status(16'hFFFF);
  endtask

  task automatic test_registers();
    bit [15:0] address [$];
    bit [31:0] value [$];
    bit [15:0] unmapped [$];
    logic [1:0] resp;

    // Disabled lanes take nothing, with unwritten tables. The beats wait until the lanes are enabled.
    traffic.layout = LAYOUT_STRIPS;
    traffic.queue_crossing(16'hFFFF, 1, 1, -1, 0);
    wait_cycles(100);
    if (in_tready !== 16'h0000 || accepted_stubs != 0)
      fail($sformatf("in_tready %h with every lane disabled, %0d stubs taken", in_tready, accepted_stubs));

    // readback and unused bits, with address bits 1:0 set and both orders of address and data
    for (int region = 0; region < region_count; region++)
      for (int field = 0; field < 4; field++) begin
        address.push_back(16'(16'h1000 + 16*region + 4*field));
        value.push_back($urandom);
      end
    address.push_back(16'h1080);
    value.push_back(32'hFFFF_FFFF);
    address.push_back(16'h1084);
    value.push_back(32'hFFFF_FFFF);
    foreach (address[index]) begin
      axi_write(address[index] | 16'($urandom_range(3)), value[index], resp, int'($urandom_range(2)),
                int'($urandom_range(3)));
      if (resp !== 2'b00)
        fail($sformatf("write to %h answered %b", address[index], resp));
      model.settings.write_register(address[index], value[index]);
    end
    foreach (address[index])
      check_register(address[index] | 16'($urandom_range(3)), model.settings.read_register(address[index]));
    for (int lane = 0; lane < lane_count; lane += 5) begin
      check_register(16'(256 * lane + 8 * lane), 32'h0);
      check_register(16'(256 * lane + 8 * lane + 4), 32'h0);
    end
    check_status(16'hFFFF);

    // outside the map: DECERR, and nothing changes
    unmapped = '{16'h108C, 16'h10F0, 16'h1140, 16'h2000, 16'h8004, 16'hFFFC};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF, resp, index % 3);
      if (resp !== 2'b11)
        fail($sformatf("write to %h answered %b, expected DECERR", unmapped[index], resp));
      check_register(unmapped[index], 32'h0, 2'b11);
    end
    foreach (address[index])
      check_register(address[index], model.settings.read_register(address[index]));
    check_register(16'h1088, 32'h0);

    // a read and a write at once
    fork
      check_register(16'h1080, 32'h3FF);
      set_register(16'h1084, 32'h5A);
    join
    check_register(16'h1084, 32'h5A);

    configure(LAYOUT_STRIPS, 16'hFFFF);
    drain();

    // part of the lanes enabled: crossings close among the enabled lanes only
    configure(LAYOUT_STRIPS, 16'b1000_1111_0010_0011);
    check_register(16'h1088, 32'h8F23);
    ready_percent = 100;
    queue_crossings(10, 16'b1000_1111_0010_0011, 0, 6);
    drain();
    check_status(16'hFFFF);

    // partitions 0 and 2 without an enabled lane: the trailer takes partition 1's crossing number
    configure(LAYOUT_STRIPS, 16'hF060);
    traffic.queue_crossing(16'hF060, 0, 4);
    traffic.queue_crossing(16'hF060, 0, 4, 5);
    traffic.queue_crossing(16'hF060, 0, 4, 12);
    queue_crossings(4, 16'hF060, 0, 4);
    drain();
    check_status(16'hFFFF);
  endtask

  // Core reset alone in mid-traffic, at the minimum length and at both phases against cfg_clk.
  task automatic test_reset_core();
    logic [1:0] resp;
    int round;
    configure(LAYOUT_STRIPS, 16'hFFFF);
    gap_percent = 20;
    ready_percent = 80;
    for (round = 0; round < 4; round++) begin
      queue_crossings(8, 16'hFFFF, 0, 12);
      wait_cycles(60 + 13 * round);
      align_to_cfg(round % 2);
      fork
        begin
          core_reset = 1'b1;
          traffic.clear();
          model.reset_core();
          wait_cycles((round == 3) ? 40 : 8);
          core_reset = 1'b0;
        end
        begin
          // a lane status read waits for the end of the core reset, a window read does not
          wait_cycles(3);
          if (round == 3) begin
            check_register(16'h1004, model.settings.read_register(16'h1004));
            if (!core_reset)
              fail("window read held by the core reset");
          end
          check_register(16'(16'h1100 + 4*round), 32'h0);
          if (core_reset)
            fail("status read completed during the core reset");
        end
        begin
          // a write whose data arrives during the core reset
          wait_cycles(1);
          axi_write(16'h1088, 32'hFFFF, resp, 1, 4);
          if (resp !== 2'b00)
            fail($sformatf("enable write across the core reset answered %b", resp));
        end
      join
      queue_crossings(6, 16'hFFFF, 0, 12);
      drain();
      check_status(16'hFFFF);
    end
  endtask

  // Configuration reset alone in mid-traffic: stubs inside are delivered, lanes stop until enabled.
  task automatic test_reset_config();
    int stubs_before;
    logic [1:0] resp;
    dtc_settings cleared;
    int round;
    configure(LAYOUT_STRIPS, 16'hFFFF);
    gap_percent = 20;
    ready_percent = 100;
    for (round = 0; round < 2; round++) begin
      queue_crossings(8, 16'hFFFF, 0, 12);
      wait_cycles(50 + 17 * round);
      align_to_cfg(round);
      cleared = model.settings.copy();
      cleared.clear_registers();
      model.begin_change(cleared, 1'b1);

      // The write sends its address at once and its data 20 cfg_clk cycles later, so the reset cuts it.
      fork
        begin
          wait_cycles(8);
          config_reset = 1'b1;
          wait_cycles(8);
          config_reset = 1'b0;
        end
        begin
          axi_write(16'h1084, 32'd255, resp, 1, 20);
          if (!write_aborted)
            fail("write across the configuration reset was not cut by it");
        end
      join
      model.end_change();

      // access in the first cycle after the reset ends
      check_register(16'h1088, 32'h0);
      stubs_before = accepted_stubs;
      wait_cycles(100);
      if (accepted_stubs != stubs_before)
        fail($sformatf("%0d stubs taken after the configuration reset cleared the lane enables",
                       accepted_stubs - stubs_before));
      write_windows();
      set_register(16'h1088, 32'hFFFF);
      drain();
    end
  endtask

  // Both resets together, at the minimum length and at both phases.
  task automatic test_reset_both();
    int round;
    configure(LAYOUT_STRIPS, 16'hFFFF);
    gap_percent = 20;
    ready_percent = 80;
    for (round = 0; round < 2; round++) begin
      queue_crossings(8, 16'hFFFF, 0, 12);
      wait_cycles(70 + 9 * round);
      align_to_cfg(round);
      core_reset = 1'b1;
      config_reset = 1'b1;
      traffic.clear();
      model.reset_core();
      model.settings.clear_registers();
      wait_cycles(8);
      core_reset = 1'b0;
      config_reset = 1'b0;
      check_register(16'h1100, 32'h0);
      check_register(16'h1088, 32'h0);
      write_windows();
      set_register(16'h1088, 32'hFFFF);
      queue_crossings(6, 16'hFFFF, 0, 12);
      drain();
      check_status(16'hFFFF);
    end
  endtask

  // LANE STATUS ACROSS A RESET
  // Lane 3 takes a stub in every cycle while a read of its status meets the fall of rst_n after clk edge P. The
  // read's address handshake, at cfg_clk edge A, is swept across that fall edge by edge, with rst_n alone and with
  // cfg_rst_n one cycle after or before it. Every answered read must give the status as it stood right after edge
  // A+1 (Interface of tocantins-dtc, Register map), however near the reset, and only the configuration reset may
  // drop one (drop_at_edge). The expected word is exact because partition 0's model steps with every handshake seen
  // at lane 3's port and with both resets as the partition registers them, three clk edges after the pins.
  localparam int SWEEP_LANE = 3;
  localparam int SWEEP_OUTPUT = 5;
  localparam bit [15:0] SWEEP_STATUS = 16'h110C;
  int sweep_delays;

  function automatic string edge_name(int offset);
    return (offset < 0) ? $sformatf("P-%0d", -offset) : $sformatf("P+%0d", offset);
  endfunction

  task automatic test_status_reset();
    string order_name [3];
    int order;
    int delay;
    int target;
    int waited;
    int reset_fall;
    int config_fall;
    string phase;
    int offset;
    bit [31:0] value;
    logic [1:0] resp;
    int judged;
    int dropped;
    int dropped_taken;
    int answered_in_reset;
    bit [15:0] reached;                  // judged offsets A-P from -8 to +7
    string judged_at;
    string dropped_at;
    order_name = '{"rst_n alone", "cfg_rst_n a cycle after rst_n", "cfg_rst_n a cycle before rst_n"};
    configure(LAYOUT_STRIPS, 16'h0008);
    gap_percent = 0;
    ready_percent = 100;
    axi_ready_percent = 100;
    drop_at_edge = 1'b1;
    traffic.next_bx = 240;

    for (order = 0; order < 3; order++) begin
      judged = 0;
      dropped = 0;
      dropped_taken = 0;
      answered_in_reset = 0;
      reached = '0;
      judged_at = "";
      dropped_at = "";
      for (delay = (order == 2) ? 1 : 0; delay < sweep_delays; delay++) begin
        // a closed crossing for last_count and last_bx, then one that stays open
        queue_for(16'h0008, traffic.next_bx, 2 + delay % 5, SWEEP_OUTPUT);
        for (int index = 0; index < 130; index++)
          traffic.push_beat(SWEEP_LANE, traffic.stub_beat((traffic.next_bx + 1) % 256, SWEEP_OUTPUT), 1'b0);
        traffic.next_bx = (traffic.next_bx + 2) % 256;
        // Later reads meet higher counts: unmatched passes 64 once cfg_rst_n has cleared the windows and every
        // stub is discarded.
        target = 12 + 8 * delay + int'($urandom_range(7));
        waited = 0;
        while (part_model[0].count[SWEEP_LANE] < target && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (waited == 200)
          fail($sformatf("case status: lane %0d at count %0d after 200 cycles", SWEEP_LANE,
                         part_model[0].count[SWEEP_LANE]));

        // the read starts at the next cfg_clk edge, the reset 'delay' cycles from now
        align_to_cfg(0);
        fork
          axi_read(SWEEP_STATUS, value, resp);
          begin
            if (order == 2) begin
              wait_cycles(delay - 1);
              config_reset = 1'b1;
              model.settings.clear_registers();
              config_fall = cycle + 1;
              wait_cycles(1);
            end
            else begin
              wait_cycles(delay);
            end
            core_reset = 1'b1;
            traffic.clear();
            model.reset_core();
            reset_fall = cycle + 1;
            wait_cycles(1);
            if (last_cfg_edge == reset_fall)
              phase = "on a cfg_clk edge";
            else
              phase = "between cfg_clk edges";
            if (order == 1) begin
              config_reset = 1'b1;
              model.settings.clear_registers();
              config_fall = cycle + 1;
            end
            wait_cycles(9);
            core_reset = 1'b0;
            config_reset = 1'b0;
          end
        join

        // judge
        if (read_aborted) begin
          if (order == 0)
            fail($sformatf("case status, %s: lane %0d status read dropped with no configuration reset",
                           order_name[order], SWEEP_LANE));
          dropped++;
          dropped_taken += read_drop_taken;
          if (dropped == 1)
            dropped_at = " at";
          dropped_at = {dropped_at, " ", edge_name(read_drop_cycle - reset_fall)};
        end
        else begin
          offset = status_sample_cycle - reset_fall;
          judged++;
          answered_in_reset += read_answer_in_reset;
          judged_at = {judged_at, " ", edge_name(offset)};
          if (offset >= -8 && offset < 8)
            reached[offset + 8] = 1'b1;
          if (resp !== 2'b00)
            fail($sformatf("case status, %s: lane %0d status read answered %b", order_name[order], SWEEP_LANE,
                           resp));
          else if (!status_snapshot_exact)
            fail($sformatf("case status, %s: no exact partition model for the read with its address at %s",
                           order_name[order], edge_name(offset)));
          else if (value !== status_snapshot)
            fail($sformatf("case status, %s: lane %0d status with its address at A = %s (P %s) read %h, right after edge A+1 it was %h",
                           order_name[order], SWEEP_LANE, edge_name(offset), phase, value, status_snapshot));

          // The count must move at every edge near A, or a read one edge off would pass.
          if (offset <= 2 && status_snapshot[6:0] != status_neighbours[0][6:0] + 7'd1)
            fail($sformatf("case status: lane %0d count %0d after edge A and %0d after edge A+1", SWEEP_LANE,
                           status_neighbours[0][6:0], status_snapshot[6:0]));
          if (offset <= 1 && status_neighbours[1][6:0] != status_snapshot[6:0] + 7'd1)
            fail($sformatf("case status: lane %0d count %0d after edge A+1 and %0d after edge A+2", SWEEP_LANE,
                           status_snapshot[6:0], status_neighbours[1][6:0]));
        end

        // the configuration reset cleared the lane enables and windows
        wait_cycles(6);
        if (order != 0)
          set_register(16'h1088, 32'(1 << SWEEP_LANE));
      end

      $display("case status, %s: %0d reads judged, A at%s, %0d answered at the cfg_clk edge that took cfg_rst_n; %0d dropped%s",
               order_name[order], judged, judged_at, answered_in_reset, dropped, dropped_at);
      if (order == 0 && reached[11:7] != 5'h1F)
        fail($sformatf("case status, %s: no judged read at every A from P-1 to P+3 (%b)", order_name[order],
                       reached[11:7]));
      if (order != 0 && (answered_in_reset == 0 || dropped_taken == 0))
        fail($sformatf("case status, %s: %0d reads answered at the cfg_clk edge that took cfg_rst_n and %0d dropped after their address handshake",
                       order_name[order], answered_in_reset, dropped_taken));
    end
    drop_at_edge = 1'b0;
    drain();
  endtask

  // MAIN
  initial begin
    model = new(PHI_BITS);
    traffic = new();
    for (int part = 0; part < PARTITIONS; part++) begin
      part_model[part] = new(PHI_BITS);
      part_model[part].follow_handshakes = 1'b1;
      part_exact[part] = 1'b1;
      part_touched[part] = 1'b0;
    end
    config_quiet = 0;
    ready_checks = 0;
    lane_count = LANES;
    region_count = OUTPUTS;
    poll_count = 24;
    cases_only = $test$plusargs("cases_only");
    pull_stubs = 12;
    edge_rounds = 2;
    sweep_delays = 12;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    readies_held = 1'b0;
    if ($value$plusargs("readies=%s", readies_mode))
      readies_held = (readies_mode == "after_reset");
    watch_reset();
    held_links = '0;
    last_input_cycle = 0;
    sit_contention = 0;
    max_marker_lead = 0;
    sit_queue_full = 0;
    sit_trailer_wait = 0;
    sit_ahead_read = 0;
    max_ahead_stubs = 0;
    sit_skid_full = 0;
    sit_idle_trailer = 0;
    max_idle_trailer = 0;
    pull_watch = 1'b0;
    pull_output = 0;
    pull_checks = 0;
    pull_wait_worst = 0;
    pull_wait_least = 1000;
    sit_first_pull = 0;
    status_sampling = 1'b0;
    status_snapshot_known = 1'b0;
    status_exact_reads = 0;
    status_update_reads = 0;
    status_snapshot_exact = 1'b0;
    drop_at_edge = 1'b0;
    read_drop_cycle = 0;
    read_drop_taken = 1'b0;
    read_answer_in_reset = 1'b0;
    for (int part = 0; part < PARTITIONS; part++)
      status_bx_cleared[part] = 1'b0;
    cycle_limit = 50000;
    core_reset = 1'b0;
    config_reset = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_history = '0;
    config_history = '0;
    config_at_edge = 1'b0;
    core_at_edge = 1'b0;
    started = 1'b0;
    in_tvalid = '0;
    in_tlast = '0;
    in_tdata = '0;
    out_tready = '0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = !readies_held;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = !readies_held;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    cfg_edge = 1'b0;
    last_cfg_edge = 0;
    cfg_rise_due = 1'b0;
    write_request = 1'b0;
    write_active = 1'b0;
    write_done = 1'b0;
    write_posted = 1'b0;
    read_request = 1'b0;
    read_active = 1'b0;
    read_done = 1'b0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    ar_sent = 1'b0;
    write_wait = 0;
    write_gap = 0;
    write_order = 0;
    axi_ready_percent = 100;
    writes_done = 0;
    reads_done = 0;
    gap_percent = 0;
    ready_percent = 100;
    accepted_stubs = 0;
    delivered_words = 0;
    measuring = 1'b0;
    first_delivery = -1;
    window_start = -1;
    window_stubs = 0.0;
    probe_armed = 1'b0;
    probe_pending = 1'b0;
    probe_start = 0;
    probe_age = 0;
    probe_worst = 0;
    probe_lane = 0;
    probe_copies = 0;
    foreach (hold_reported[index])
      hold_reported[index] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      presenting[lane] = 1'b0;
      last_accept[lane] = 0;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      current[output_index] = new();
      pause_length[output_index] = 0;
    end

    // The cfg_clk phase is loaded when a reset asserts, so both resets start released and then pulse
    // together. Nothing is judged before they have acted.
    wait_cycles(4);
    core_reset = 1'b1;
    config_reset = 1'b1;
    wait_cycles(12);
    core_reset = 1'b0;
    config_reset = 1'b0;
    wait_cycles(4);
    started = 1'b1;
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "pauses": test_pauses();
      "crossings": test_crossings();
      "config_writes": test_config_writes();
      "long": test_long();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_config": test_reset_config();
      "reset_both": test_reset_both();
      "status_reset": test_status_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
