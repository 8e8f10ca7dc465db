// Two-stage test of a stub against the eight region windows.
module dtc_window_test #(
  parameter PHI_BITS = 16
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,
  input                       advance,
  input      [7:0]            k,
  input      [8*PHI_BITS-1:0] phi_min,
  input      [8*PHI_BITS-1:0] phi_max,
  input      [79:0]           z_min,
  input      [79:0]           z_max,
  input                       point_valid,
  input                       point_token,
  input      [7:0]            point_bx,
  input      [3:0]            point_bend,
  input      [PHI_BITS-1:0]   point_phi,
  input      [9:0]            point_radius,
  input      [9:0]            point_z,
  input      [9:0]            point_distance,
  output reg                  tested_valid,
  output reg                  tested_token,
  output reg [7:0]            tested_bx,
  output reg [3:0]            tested_bend,
  output reg [PHI_BITS-1:0]   tested_phi,
  output reg [9:0]            tested_radius,
  output reg [9:0]            tested_z,
  output reg [7:0]            tested_mask
);

  localparam ALLOW_SHIFT = 18 - PHI_BITS;

  reg                allow_valid;
  reg                allow_token;
  reg [7:0]          allow_bx;
  reg [3:0]          allow_bend;
  reg [PHI_BITS-1:0] allow_phi;
  reg [9:0]          allow_radius;
  reg [9:0]          allow_z;
  reg [12:0]         curvature_low;
  reg [12:0]         curvature_high;
  reg [7:0]          z_inside;

  integer region;

  // STAGE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      allow_valid <= 1'b0;
      allow_token <= 1'b0;
      tested_valid <= 1'b0;
      tested_token <= 1'b0;
    end else if (advance) begin
      allow_valid <= point_valid;
      allow_token <= point_token;
      tested_valid <= allow_valid;
      tested_token <= allow_token;
    end
  end

  // CURVATURE PARTIAL PRODUCTS
  // The product k * abs(r - r_ref) is split on the distance into two 5-bit
  // halves, which the second stage adds before the phi compares.
  wire [12:0] partial_low = k * point_distance[4:0];
  wire [12:0] partial_high = k * point_distance[9:5];

  // Z WINDOWS
  reg [7:0] z_match;

  always @* begin
    for (region = 0; region < 8; region = region + 1) begin
      z_match[region] = ($signed(point_z) >= $signed(z_min[10*region +: 10])) & ($signed(point_z) <= $signed(z_max[10*region +: 10]));
    end
  end

  wire allow_clk;

  dtc_clock_gate u_allow_gate (
    .clk         (clk),
    .enable      (advance & point_valid),
    .test_enable (scan_en),
    .gated_clk   (allow_clk)
  );

  always @(posedge allow_clk) begin
    allow_bx <= point_bx;
    allow_bend <= point_bend;
    allow_phi <= point_phi;
    allow_radius <= point_radius;
    allow_z <= point_z;
    curvature_low <= partial_low;
    curvature_high <= partial_high;
    z_inside <= z_match;
  end

  // CURVATURE ALLOWANCE
  wire [17:0]         curvature = {curvature_high, 5'b00000} + {5'b00000, curvature_low};
  wire [PHI_BITS-1:0] allowance = curvature[17:ALLOW_SHIFT];

  // PHI WINDOWS
  // Both bounds are compared against phi moved by the allowance, so that
  // the eight regions share one adder and one subtractor.
  wire [PHI_BITS:0]   phi_raised = {1'b0, allow_phi} + {1'b0, allowance};
  wire [PHI_BITS+1:0] phi_lowered = {2'b00, allow_phi} - {2'b00, allowance};
  reg  [7:0]          mask;

  always @* begin
    for (region = 0; region < 8; region = region + 1) begin
      mask[region] = z_inside[region] & (phi_raised >= {1'b0, phi_min[PHI_BITS*region +: PHI_BITS]}) & ($signed(phi_lowered) <= $signed({2'b00, phi_max[PHI_BITS*region +: PHI_BITS]}));
    end
  end

  wire tested_clk;

  dtc_clock_gate u_tested_gate (
    .clk         (clk),
    .enable      (advance & allow_valid),
    .test_enable (scan_en),
    .gated_clk   (tested_clk)
  );

  always @(posedge tested_clk) begin
    tested_bx <= allow_bx;
    tested_bend <= allow_bend;
    tested_phi <= allow_phi;
    tested_radius <= allow_radius;
    tested_z <= allow_z;
    tested_mask <= mask;
  end

endmodule
