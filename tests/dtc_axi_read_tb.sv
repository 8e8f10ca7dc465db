`timescale 1ns/1ps
// AXI4-Lite read bench of dtc_top.
//
// A master on cfg_clk_out writes every read-write register with a value of its own, then reads addresses across
// the whole map and checks each answer against Interface of tocantins-dtc (AXI4-Lite, Register map). The read
// address channel changes whenever an AXI4-Lite master may change it, so each answer must belong to the address
// of its own handshake:
//   +test=idle_address  while cfg_arvalid is low, cfg_araddr takes a new value at every cfg_clk_out edge;
//   +test=next_address  the next read is presented at the edge after each address handshake, so its address
//                       stands on cfg_araddr while the read before it is answered.
// cfg_rready is drawn at every edge, so answers wait from none to several cycles. No stub traffic runs.
module dtc_axi_read_tb;

  // RUN SETTINGS
  real period_ns;
  string test_name;
  int seed;
  int read_count;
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

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] DECERR = 2'b11;

  // BENCH STATE
  int cycle;
  int errors;
  bit cfg_edge;
  bit started;                           // both resets have acted and been released
  bit next_address;                      // +test=next_address

  // register contents as written, by word address 0x1000 to 0x108C
  bit [31:0] written [36];

  // writes still to make, and reads still to present
  bit [15:0] write_address [$];
  bit [31:0] write_value [$];
  bit [15:0] read_address [$];
  // reads whose address handshake has completed, oldest first, with their expected answers
  bit [15:0] issued_address [$];
  bit [31:0] issued_data [$];
  bit [1:0] issued_resp [$];

  bit write_open;
  bit aw_done;
  bit w_done;
  bit read_presented;
  int read_gap;
  int writes_done;
  int reads_done;
  int reads_decerr;
  int reads_waited;
  bit [15:0] idle_araddr;

  // values seen a quarter period after each falling edge of clk, before the rising edge that may take them
  bit awready_seen;
  bit wready_seen;
  bit bvalid_seen;
  bit [1:0] bresp_seen;
  bit arready_seen;
  bit rvalid_seen;
  bit [31:0] rdata_seen;
  bit [1:0] rresp_seen;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, text);
    if (errors == 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles, %0d writes, %0d reads (%0d DECERR, %0d answers held by cfg_rready)",
             test_name, seed, cycle, writes_done, reads_done, reads_decerr, reads_waited);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults", errors);
    $finish;
  endtask

  // EXPECTED ANSWERS (Interface of tocantins-dtc, Register map)
  // Tables are write-only and read as zero; the lane status reads zero after rst_n while no stub has arrived;
  // unused register bits read as zero; an address outside the map answers DECERR, with no data defined.
  function automatic bit [31:0] field_mask(bit [15:0] address);
    bit [15:0] word = address & 16'hFFFC;
    if (word < 16'h1080)
      return (word[3:2] < 2) ? 32'h0000_FFFF : 32'h0000_03FF;
    if (word == 16'h1080)
      return 32'h0000_03FF;
    if (word == 16'h1084)
      return 32'h0000_00FF;
    return 32'h0000_FFFF;
  endfunction

  function automatic bit [1:0] expected_resp(bit [15:0] address);
    bit [15:0] word = address & 16'hFFFC;
    if (word < 16'h1000)
      return OKAY;
    if (word < 16'h108C)
      return OKAY;
    if (word >= 16'h1100 && word < 16'h1140)
      return OKAY;
    return DECERR;
  endfunction

  function automatic bit [31:0] expected_data(bit [15:0] address);
    bit [15:0] word = address & 16'hFFFC;
    if (word >= 16'h1000 && word < 16'h108C)
      return written[(word - 16'h1000) >> 2] & field_mask(word);
    return 32'h0;
  endfunction

  // A read address drawn over the map: read-write registers, tables, lane status and addresses outside the map,
  // each with random bits 1:0, which the register file ignores.
  function automatic bit [15:0] draw_read_address();
    int kind = $urandom_range(99);
    bit [15:0] word;
    if (kind < 50)
      word = 16'(16'h1000 + 4 * $urandom_range(34));
    else if (kind < 62)
      word = 16'(4 * $urandom_range(16'h3FF));
    else if (kind < 74)
      word = 16'(16'h1100 + 4 * $urandom_range(15));
    else if (kind < 80)
      word = 16'h108C;
    else if (kind < 88)
      word = 16'(16'h1090 + 4 * $urandom_range(27));
    else
      word = 16'(16'h1140 + 4 * $urandom_range(16'h3BAF));
    return word | 16'($urandom_range(3));
  endfunction

  // CYCLE LOOP
  // Inputs change at the falling edge of clk and outputs are read a quarter period later, so that every value is
  // settled for the rising edge that samples it.
  always @(posedge cfg_clk_out)
    cfg_edge = 1'b1;

  always @(negedge clk) begin
    cycle++;
    if (cfg_edge) begin
      cfg_edge = 1'b0;
      if (started)
        axi_edge();
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      finish_run();
    end
    #(period_ns / 4.0);
    awready_seen = cfg_awready;
    wready_seen = cfg_wready;
    bvalid_seen = cfg_bvalid;
    bresp_seen = cfg_bresp;
    arready_seen = cfg_arready;
    rvalid_seen = cfg_rvalid;
    rdata_seen = cfg_rdata;
    rresp_seen = cfg_rresp;
  end

  // AXI4-LITE MASTER
  // Both sides of every handshake are the values from before the cfg_clk_out edge just passed.
  task automatic axi_edge();
    bit aw_handshake = cfg_awvalid && awready_seen;
    bit w_handshake = cfg_wvalid && wready_seen;
    bit b_handshake = cfg_bready && bvalid_seen;
    bit ar_handshake = cfg_arvalid && arready_seen;
    bit r_handshake = cfg_rready && rvalid_seen;

    // write channel: one write at a time, address and data together
    if (aw_handshake) begin
      cfg_awvalid = 1'b0;
      aw_done = 1'b1;
    end
    if (w_handshake) begin
      cfg_wvalid = 1'b0;
      w_done = 1'b1;
    end
    if (b_handshake) begin
      if (!(write_open && aw_done && w_done))
        fail("write response without a write");
      else if (bresp_seen !== OKAY)
        fail($sformatf("write of %h to %h answered %b", cfg_wdata, cfg_awaddr, bresp_seen));
      write_open = 1'b0;
      writes_done++;
    end
    if (!write_open && write_address.size() > 0) begin
      write_open = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      cfg_awaddr = write_address.pop_front();
      cfg_wdata = write_value.pop_front();
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
    end

    // read answers, in the order of the address handshakes
    if (r_handshake) begin
      if (issued_address.size() == 0)
        fail("read response without a read");
      else begin
        bit [15:0] address = issued_address.pop_front();
        bit [31:0] data = issued_data.pop_front();
        bit [1:0] resp = issued_resp.pop_front();
        if (rresp_seen !== resp)
          fail($sformatf("read of %h answered %b, expected %b", address, rresp_seen, resp));
        else if (resp == OKAY && rdata_seen !== data)
          fail($sformatf("read of %h gave %h, expected %h", address, rdata_seen, data));
        if (resp == DECERR)
          reads_decerr++;
        reads_done++;
      end
    end
    else if (rvalid_seen)
      reads_waited++;

    // read address channel
    if (ar_handshake) begin
      issued_address.push_back(cfg_araddr);
      issued_data.push_back(expected_data(cfg_araddr));
      issued_resp.push_back(expected_resp(cfg_araddr));
      cfg_arvalid = 1'b0;
      read_presented = 1'b0;
      read_gap = next_address ? 0 : int'($urandom_range(3));
    end
    if (!read_presented && write_address.size() == 0 && !write_open && read_address.size() > 0
        && (next_address || (issued_address.size() == 0 && read_gap == 0))) begin
      cfg_araddr = read_address.pop_front();
      cfg_arvalid = 1'b1;
      read_presented = 1'b1;
    end
    else if (!cfg_arvalid) begin
      if (read_gap > 0 && issued_address.size() == 0)
        read_gap--;
      // 16-bit maximal-length LFSR, x^16 + x^14 + x^13 + x^11 + 1
      idle_araddr = {idle_araddr[14:0], idle_araddr[15] ^ idle_araddr[13] ^ idle_araddr[12] ^ idle_araddr[10]};
      cfg_araddr = idle_araddr;
    end

    cfg_bready = ($urandom_range(99) < 60);
    cfg_rready = ($urandom_range(99) < 60);

    if (read_address.size() == 0 && issued_address.size() == 0 && !read_presented && !write_open
        && write_address.size() == 0)
      finish_run();
  endtask

  initial begin
    test_name = "idle_address";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name != "idle_address" && test_name != "next_address") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    next_address = (test_name == "next_address");
    read_count = 600;
    cycle_limit = 40000;
    cycle = 0;
    errors = 0;
    cfg_edge = 1'b0;
    started = 1'b0;
    write_open = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    read_presented = 1'b0;
    read_gap = 0;
    writes_done = 0;
    reads_done = 0;
    reads_decerr = 0;
    reads_waited = 0;
    idle_araddr = 16'hACE1;
    awready_seen = 1'b0;
    wready_seen = 1'b0;
    bvalid_seen = 1'b0;
    bresp_seen = 2'b00;
    arready_seen = 1'b0;
    rvalid_seen = 1'b0;
    rdata_seen = '0;
    rresp_seen = 2'b00;

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_tdata = '0;
    in_tvalid = '0;
    in_tlast = '0;
    out_tready = '1;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Every read-write register gets a value of its own: windows, r_ref, k and the lane enables.
    for (int word = 0; word < 35; word++) begin
      written[word] = $urandom;
      write_address.push_back(16'(16'h1000 + 4 * word));
      write_value.push_back(written[word]);
    end
    written[35] = 32'h0;
    for (int index = 0; index < read_count; index++)
      read_address.push_back(draw_read_address());

    // Both resets released for the first cycles, then held low together for 12 cycles (Interface of
    // tocantins-dtc, Clocks and resets); the master starts 16 cycles after their release.
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    started = 1'b1;
  end

endmodule
