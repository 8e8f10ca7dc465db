// Two-stage conversion of a stub to global phi, r and z.
module dtc_converter #(
  parameter PHI_BITS = 16
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     advance,
  input      [9:0]          r_ref,
  input                     entry_valid,
  input                     entry_token,
  input      [7:0]          entry_bx,
  input      [10:0]         entry_strip,
  input      [4:0]          entry_column,
  input      [3:0]          entry_bend,
  input      [PHI_BITS-1:0] entry_offset,
  input      [9:0]          entry_pitch,
  input      [8:0]          entry_radius,
  input      [8:0]          entry_z,
  input                     entry_endcap,
  output reg                point_valid,
  output reg                point_token,
  output reg [7:0]          point_bx,
  output reg [3:0]          point_bend,
  output reg [PHI_BITS-1:0] point_phi,
  output reg [9:0]          point_radius,
  output reg [9:0]          point_z,
  output reg [9:0]          point_distance   // abs(r - r_ref)
);

  localparam SHIFT = 22 - PHI_BITS;

  reg                product_valid;
  reg                product_token;
  reg [7:0]          product_bx;
  reg [3:0]          product_bend;
  reg [PHI_BITS-1:0] product_offset;
  reg [15:0]         product_low;
  reg [15:0]         product_high;
  reg [9:0]          product_radius;
  reg [9:0]          product_z;

  // STAGE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_token <= 1'b0;
      point_valid <= 1'b0;
      point_token <= 1'b0;
    end else if (advance) begin
      product_valid <= entry_valid;
      product_token <= entry_token;
      point_valid <= product_valid;
      point_token <= product_token;
    end
  end

  // PARTIAL PRODUCTS
  // The strip times pitch product is split on the pitch into two 5-bit
  // halves so that the multiply spans both stages.
  wire signed [10:0] strip_centred = {~entry_strip[10], entry_strip[9:0]};
  wire signed [5:0]  pitch_low = {1'b0, entry_pitch[4:0]};
  wire signed [5:0]  pitch_high = {1'b0, entry_pitch[9:5]};
  wire signed [15:0] partial_low = strip_centred * pitch_low;
  wire signed [15:0] partial_high = strip_centred * pitch_high;

  // RADIUS AND Z
  wire [9:0] radius_table = {1'b0, entry_radius};
  wire [9:0] z_table = {entry_z[8], entry_z};
  wire [9:0] column = {5'b00000, entry_column};
  wire [9:0] radius = entry_endcap ? radius_table + column : radius_table;
  wire [9:0] z = entry_endcap ? z_table : z_table + column;

  wire product_clk;

  dtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & entry_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product_bx <= entry_bx;
    product_bend <= entry_bend;
    product_offset <= entry_offset;
    product_low <= partial_low;
    product_high <= partial_high;
    product_radius <= radius;
    product_z <= z;
  end

  // GLOBAL PHI
  // Adding the offset below the shifted-out bits keeps the arithmetic shift
  // of the delta exact, with rounding towards minus infinity.
  wire [21:0] offset_aligned = {product_offset, {SHIFT{1'b0}}};
  wire [21:0] low_extended = {{6{product_low[15]}}, product_low};
  wire [21:0] high_extended = {product_high[15], product_high, 5'b00000};
  wire [21:0] phi_sum = offset_aligned + low_extended + high_extended;

  // RADIUS DISTANCE
  wire [10:0] radius_difference = {1'b0, product_radius} - {1'b0, r_ref};
  wire [9:0]  distance = radius_difference[10] ? 10'd0 - radius_difference[9:0] : radius_difference[9:0];

  wire point_clk;

  dtc_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always @(posedge point_clk) begin
    point_bx <= product_bx;
    point_bend <= product_bend;
    point_phi <= phi_sum[21:SHIFT];
    point_radius <= product_radius;
    point_z <= product_z;
    point_distance <= distance;
  end

endmodule
