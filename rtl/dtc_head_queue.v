// Two-entry head queue of one lane, presenting its front item to the allocator.
module dtc_head_queue #(
  parameter PHI_BITS = 16
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  output                    advance,
  input                     tested_valid,
  input                     tested_token,
  input      [7:0]          tested_bx,
  input      [3:0]          tested_bend,
  input      [PHI_BITS-1:0] tested_phi,
  input      [9:0]          tested_radius,
  input      [9:0]          tested_z,
  input      [7:0]          tested_mask,
  input                     pop,
  output reg                front_request,   // stub with a non-empty mask
  output reg                front_discard,   // stub with an empty mask
  output reg                front_token,
  output     [7:0]          front_bx,
  output     [PHI_BITS-1:0] front_phi,
  output     [9:0]          front_radius,
  output     [9:0]          front_z,
  output     [3:0]          front_bend,
  output     [7:0]          front_mask
);

  localparam WIDTH = 43 + PHI_BITS;

  reg [1:0]       count;            // entries held, 0 to 2
  reg [WIDTH-4:0] front;             // kind flags held apart, below
  reg [WIDTH-1:0] back;

  wire empty = (count == 2'd0);
  wire holds_one = (count == 2'd1);
  wire holds_two = count[1];

  // The whole lane pipeline moves when the queue had room at the start of
  // the cycle, whether or not the front leaves in this cycle.
  assign advance = ~holds_two;

  wire push = advance & tested_valid;

  // INCOMING ITEM
  wire       matched = |tested_mask;
  wire [2:0] tested_kind = {tested_token, ~tested_token & ~matched, ~tested_token & matched};
  wire [WIDTH-1:0] incoming = {tested_kind, tested_bx, tested_phi, tested_radius, tested_z, tested_bend, tested_mask};

  wire [2:0] back_kind = back[WIDTH-1 -: 3];

  assign front_bx = front[WIDTH-4 -: 8];
  assign front_phi = front[32 +: PHI_BITS];
  assign front_radius = front[31:22];
  assign front_z = front[21:12];
  assign front_bend = front[11:8];
  assign front_mask = front[7:0];

  // OCCUPANCY AND FRONT KIND
  // The kind flags feed the allocator straight from flops, so they are kept
  // apart from the gated entry and cleared whenever the queue runs empty.
  reg [2:0] next_kind;

  always @* begin
    if (pop) begin
      next_kind = holds_two ? back_kind : (push ? tested_kind : 3'b000);
    end else begin
      next_kind = empty ? (push ? tested_kind : 3'b000) : {front_token, front_discard, front_request};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      front_token <= 1'b0;
      front_discard <= 1'b0;
      front_request <= 1'b0;
    end else begin
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end
      front_token <= next_kind[2];
      front_discard <= next_kind[1];
      front_request <= next_kind[0];
    end
  end

  // ENTRY STORAGE
  wire load_front = pop | (empty & push);
  wire load_back = push & holds_one;
  wire front_clk;
  wire back_clk;

  dtc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (load_front),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  dtc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (load_back),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always @(posedge front_clk) begin
    front <= holds_two ? back[WIDTH-4:0] : incoming[WIDTH-4:0];
  end

  always @(posedge back_clk) begin
    back <= incoming;
  end

endmodule
