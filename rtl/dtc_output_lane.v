// Three-entry skid buffer that drives one output stream from registers.
module dtc_output_lane #(
  parameter PHI_BITS = 16
) (
  input         clk,
  input         core_reset_n,
  input         scan_en,
  input         push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] push_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input         push_last,
  output [1:0]  occupancy,
  output        out_tvalid,
  output [63:0] out_tdata,
  output        out_tlast,
  input         out_tready
);

  // Entry 0 drives the port. Valid bits are a thermometer code. The phi
  // bits below PHI_BITS are zero in stubs and trailers alike and are not
  // stored.
  localparam PAD = 16 - PHI_BITS;
  localparam STORED = 65 - PAD;

  reg [2:0]        valid;
  reg [STORED-2:0] entry_0;
  reg [STORED-1:0] entry_1;
  reg [STORED-1:0] entry_2;

  wire [STORED-1:0] incoming = {push_last, push_word[63:35+PAD], push_word[34:0]};
  wire              pop = valid[0] & out_tready;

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

  // The merge reads its own copy of the count, because the valid bits also
  // select the data of a whole entry.
  reg [1:0] count;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      count <= 2'd0;
    end else if (push & ~pop) begin
      count <= count + 2'd1;
    end else if (pop & ~push) begin
      count <= count - 2'd1;
    end
  end

  assign occupancy = count;

  // LOAD ENABLES
  wire load_0 = pop ? (valid[1] | push) : (push & ~valid[0]);
  wire load_1 = pop ? (valid[2] | (push & valid[1])) : (push & valid[0] & ~valid[1]);
  wire load_2 = push & (pop ? valid[2] : (valid[1] & ~valid[2]));

  // ENTRIES
  // An entry loads only through its clock gate, so the data select can come
  // from the valid bits alone and out_tready drives just the three gates.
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
    entry_0 <= valid[1] ? entry_1[STORED-2:0] : incoming[STORED-2:0];
  end

  always @(posedge entry_1_clk) begin
    entry_1 <= valid[2] ? entry_2 : incoming;
  end

  always @(posedge entry_2_clk) begin
    entry_2 <= incoming;
  end

  // The last flag of entry 0 is kept apart on the free-running clock, so
  // that out_tlast is known from reset on like out_tvalid.
  reg last_0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      last_0 <= 1'b0;
    end else if (load_0) begin
      last_0 <= valid[1] ? entry_1[STORED-1] : push_last;
    end
  end

  // The valid bits clear one edge after the synchronized reset asserts, so
  // the reset register itself holds out_tvalid low in that first cycle. A pop
  // in that cycle is no transfer, and the clear discards it.
  assign out_tvalid = valid[0] & core_reset_n;
  assign out_tdata = {entry_0[STORED-2:35], {(35+PAD){1'b0}}} | {29'd0, entry_0[34:0]};
  assign out_tlast = last_0;

endmodule
