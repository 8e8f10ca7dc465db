// Shifts a random pattern through every scan chain of a netlist and checks it at scan_out after the chain's length.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 64;
  localparam real PERIOD = 10.0;

  // CLOCK AND STATIC INPUTS
  // The clock starts high, so that the first edge is a falling one and the pattern is driven ahead of edge 1.
  logic clk = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  // DUT
`ifdef SCAN_TOP
  dtc_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .cfg_clk_out (),
    .in_tdata    (1024'd0),
    .in_tvalid   (16'd0),
    .in_tlast    (16'd0),
    .in_tready   (),
    .out_tdata   (),
    .out_tvalid  (),
    .out_tlast   (),
    .out_tready  (8'hff),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  (16'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  (16'd0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dtc_part dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .in_tdata    (256'd0),
    .in_tvalid   (4'd0),
    .in_tlast    (4'd0),
    .in_tready   (),
    .xfer_push   (),
    .xfer_mark   (),
    .xfer_pop    (8'd0),
    .xfer_data   (),
    .reg_wr      (1'b0),
    .reg_addr    (10'd0),
    .reg_wdata   (46'd0),
    .reg_rsel    (2'd0),
    .reg_rdata   (),
    .trace_grant (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // PATTERNS
  int length [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int errors;
  int matched [CHAINS];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      for (int bit_index = 0; bit_index <= length[chain] + CHECKED; bit_index++)
        pattern[chain].push_back($urandom_range(1));
    end
  end

  // SHIFT AND COMPARE
  // A bit driven for rising edge k has passed every flop after edge k + length - 1, so it is read just before edge
  // k + length, once the lockup latch has opened on the falling edge. Each SDFH stage inverts it.
  int edges = 0;

  always @(posedge clk)
    edges++;

  initial begin
    int next;
    errors = 0;
    forever begin
      @(negedge clk);
      next = edges + 1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next < pattern[chain].size() ? pattern[chain][next] : 1'b0;
      #(PERIOD / 2.0 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        bit expected;
        source = next - length[chain];
        if (source < 1 || source > CHECKED)
          continue;
        expected = pattern[chain][source] ^ length[chain][0];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          errors++;
          if (errors <= 16)
            $display("chain %0d, edge %0d: scan_out is %b, expected %b (bit %0d of the pattern)", chain, next,
                     scan_out[chain], expected, source);
        end
      end
      if (next >= longest + CHECKED)
        break;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d stages, %0d of %0d bits came out", chain, length[chain], matched[chain], CHECKED);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
