// Three-entry skid buffer that drives one output stream from registers.
module dtc_output_lane (
  input         clk,
  input         core_reset_n,
  input         scan_en,
  input         push,
  input  [63:0] push_word,
  input         push_last,
  output [1:0]  occupancy,
  output        out_tvalid,
  output [63:0] out_tdata,
  output        out_tlast,
  input         out_tready
);

  // Entry 0 drives the port. Valid bits are a thermometer code.
  reg [2:0]  valid;
  reg [64:0] entry_0;
  reg [64:0] entry_1;
  reg [64:0] entry_2;

  wire [64:0] incoming = {push_last, push_word};
  wire        pop = valid[0] & out_tready;

  // OCCUPANCY
  always @(posedge clk) begin
    if (!core_reset_n) begin
      valid <= 3'b000;
    end else if (push & ~pop) begin
      valid <= {valid[1:0], 1'b1};
    end else if (pop & ~push) begin
      valid <= {1'b0, valid[2:1]};
    end
  end

  assign occupancy = {valid[1], valid[2] | (valid[0] & ~valid[1])};

  // LOAD ENABLES
  wire load_0 = pop ? (valid[1] | push) : (push & ~valid[0]);
  wire load_1 = pop ? (valid[2] | (push & valid[1])) : (push & valid[0] & ~valid[1]);
  wire load_2 = push & (pop ? valid[2] : (valid[1] & ~valid[2]));

  // ENTRIES
  wire entry_0_clk;
  wire entry_1_clk;
  wire entry_2_clk;

  dtc_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (load_0),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  dtc_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  dtc_clock_gate u_entry_2_gate (
    .clk         (clk),
    .enable      (load_2),
    .test_enable (scan_en),
    .gated_clk   (entry_2_clk)
  );

  always @(posedge entry_0_clk) begin
    entry_0 <= (pop & valid[1]) ? entry_1 : incoming;
  end

  always @(posedge entry_1_clk) begin
    entry_1 <= (pop & valid[2]) ? entry_2 : incoming;
  end

  always @(posedge entry_2_clk) begin
    entry_2 <= incoming;
  end

  assign out_tvalid = valid[0];
  assign out_tdata = entry_0[63:0];
  assign out_tlast = entry_0[64];

endmodule
