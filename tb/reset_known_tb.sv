// Four-state run of dtc_top that fails when a control output is unknown after reset.
`timescale 1ns/1ps
module reset_known_tb;

  // CLOCK
  real period = 1.176;
  logic clk = 1'b0;

  always #(period / 2.0) clk = ~clk;

  // DUT
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire cfg_clk_out;
  logic [15:0] in_tvalid = '0;
  wire [15:0] in_tready;
  wire [511:0] out_tdata;
  wire [7:0] out_tvalid;
  wire [7:0] out_tlast;
  logic cfg_awvalid = 1'b0;
  wire cfg_awready;
  logic [15:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  wire cfg_wready;
  logic [31:0] cfg_wdata = '0;
  wire cfg_bvalid;
  logic cfg_bready = 1'b0;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  wire cfg_arready;
  logic [15:0] cfg_araddr = '0;
  wire cfg_rvalid;
  logic cfg_rready = 1'b0;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [7:0] scan_out;

  dtc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk_out (cfg_clk_out),
    .in_tdata    (1024'd0),
    .in_tvalid   (in_tvalid),
    .in_tlast    (16'd0),
    .in_tready   (in_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (8'hff),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (4'hf),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // Outputs are read a quarter period after each rising edge, while cfg_clk_out is high when its gate is open.
  bit checking = 1'b0;
  bit shifting = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic report_unknown(string name, string value);
    if (unknown_cycles < 20)
      $display("%.3f ns: %s is %s", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    bit bad;
    #(period / 4.0);
    if (checking) begin
      bad = 1'b0;
      if ($isunknown(in_tready)) begin report_unknown("in_tready", $sformatf("%b", in_tready)); bad = 1'b1; end
      if ($isunknown(out_tvalid)) begin report_unknown("out_tvalid", $sformatf("%b", out_tvalid)); bad = 1'b1; end
      if ($isunknown(out_tlast)) begin report_unknown("out_tlast", $sformatf("%b", out_tlast)); bad = 1'b1; end
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid})) begin
        report_unknown("cfg awready wready bvalid arready rvalid",
                       $sformatf("%b", {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}));
        bad = 1'b1;
      end
      if ($isunknown(cfg_clk_out)) begin report_unknown("cfg_clk_out", $sformatf("%b", cfg_clk_out)); bad = 1'b1; end
      if (shifting && $isunknown(scan_out)) begin report_unknown("scan_out", $sformatf("%b", scan_out)); bad = 1'b1; end
      checked_cycles++;
      if (bad)
        unknown_cycles++;
    end
  end

  // AXI4-LITE
  // Ready and valid are sampled at the falling edge of cfg_clk_out, where they hold what the next rising edge sees.
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk_out);
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    for (int edge_index = 0; edge_index < 40 && (cfg_awvalid || cfg_wvalid); edge_index++) begin
      bit address_taken;
      bit data_taken;
      address_taken = cfg_awvalid && cfg_awready === 1'b1;
      data_taken = cfg_wvalid && cfg_wready === 1'b1;
      @(negedge cfg_clk_out);
      if (address_taken)
        cfg_awvalid = 1'b0;
      if (data_taken)
        cfg_wvalid = 1'b0;
    end
    cfg_bready = 1'b1;
    for (int edge_index = 0; edge_index < 40 && cfg_bvalid !== 1'b1; edge_index++)
      @(negedge cfg_clk_out);
    @(negedge cfg_clk_out);
    cfg_bready = 1'b0;
    if (cfg_awvalid || cfg_wvalid)
      $error("RESET FAIL: the write to %h was not taken", address);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    @(negedge cfg_clk_out);
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    for (int edge_index = 0; edge_index < 40 && cfg_arready !== 1'b1; edge_index++)
      @(negedge cfg_clk_out);
    @(negedge cfg_clk_out);
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    for (int edge_index = 0; edge_index < 40 && cfg_rvalid !== 1'b1; edge_index++)
      @(negedge cfg_clk_out);
    data = cfg_rdata;
    @(negedge cfg_clk_out);
    cfg_rready = 1'b0;
  endtask

  // SEQUENCE
  // The cfg_clk phase is loaded only when a reset asserts, so both resets stay released for four cycles first,
  // long enough for the synchronizers and the edge detector to hold known values.
  initial begin
    logic [31:0] enables;
    int shift_cycles;
    shift_cycles = 3000;
    void'($value$plusargs("shift_cycles=%d", shift_cycles));

    // The design's own assertions are judged only once the reset has reached every register.
    $assertoff(0);
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    $asserton(0);
    checking = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    write_register(16'h1088, 32'h0000_ffff);
    read_register(16'h1088, enables);
    $display("lane enables read back as %h", enables);
    repeat (20) @(posedge clk);

    // Shift mode runs clk at 100 MHz and reads scan_out once every chain has been filled from scan_in.
    checking = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    period = 10.0;
    repeat (shift_cycles) @(posedge clk);
    shifting = 1'b1;
    checking = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    $finish;
  end

endmodule
