// One input lane, from the input slice to the head queue and its status.
module dtc_lane #(
  parameter PHI_BITS = 16
) (
  input                   clk,
  input                   rst_n,
  input                   cfg_rst_n,
  input                   scan_en,
  input                   lane_enable,
  input  [63:0]           in_tdata,
  input                   in_tvalid,
  input                   in_tlast,
  output                  in_tready,
  input                   table_write,
  input  [4:0]            table_address,
  input  [45:0]           table_data,
  input  [9:0]            r_ref,
  input  [7:0]            k,
  input  [8*PHI_BITS-1:0] phi_min,
  input  [8*PHI_BITS-1:0] phi_max,
  input  [79:0]           z_min,
  input  [79:0]           z_max,
  output                  stub_request,   // request to the allocator
  output                  head_token,
  output [7:0]            head_bx,
  output [PHI_BITS-1:0]   head_phi,
  output [9:0]            head_radius,
  output [9:0]            head_z,
  output [3:0]            head_bend,
  output [7:0]            head_mask,
  input                   grant,
  input                   close,
  input                   bx_error,
  output [31:0]           status
);

  wire advance;

  // INPUT SLICE
  wire        item_stub;
  wire        item_token;
  wire [7:0]  item_bx;
  wire [4:0]  item_module;
  wire [10:0] item_strip;
  wire [4:0]  item_column;
  wire [3:0]  item_bend;

  dtc_input_slice u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (scan_en),
    .lane_enable (lane_enable),
    .in_beat     (in_tdata[63:30]),
    .in_tvalid   (in_tvalid),
    .in_tlast    (in_tlast),
    .in_tready   (in_tready),
    .advance     (advance),
    .item_stub   (item_stub),
    .item_token  (item_token),
    .item_bx     (item_bx),
    .item_module (item_module),
    .item_strip  (item_strip),
    .item_column (item_column),
    .item_bend   (item_bend)
  );

  // TABLE LOOKUP
  wire                entry_valid;
  wire                entry_token;
  wire [7:0]          entry_bx;
  wire [10:0]         entry_strip;
  wire [4:0]          entry_column;
  wire [3:0]          entry_bend;
  wire [PHI_BITS-1:0] entry_offset;
  wire [9:0]          entry_pitch;
  wire [8:0]          entry_radius;
  wire [8:0]          entry_z;
  wire                entry_endcap;

  dtc_table_lookup #(
    .PHI_BITS (PHI_BITS)
  ) u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .item_stub     (item_stub),
    .item_token    (item_token),
    .item_bx       (item_bx),
    .item_module   (item_module),
    .item_strip    (item_strip),
    .item_column   (item_column),
    .item_bend     (item_bend),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .entry_valid   (entry_valid),
    .entry_token   (entry_token),
    .entry_bx      (entry_bx),
    .entry_strip   (entry_strip),
    .entry_column  (entry_column),
    .entry_bend    (entry_bend),
    .entry_offset  (entry_offset),
    .entry_pitch   (entry_pitch),
    .entry_radius  (entry_radius),
    .entry_z       (entry_z),
    .entry_endcap  (entry_endcap)
  );

  // CONVERSION
  wire                point_valid;
  wire                point_token;
  wire [7:0]          point_bx;
  wire [3:0]          point_bend;
  wire [PHI_BITS-1:0] point_phi;
  wire [9:0]          point_radius;
  wire [9:0]          point_z;
  wire [9:0]          point_distance;

  dtc_converter #(
    .PHI_BITS (PHI_BITS)
  ) u_converter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .r_ref          (r_ref),
    .entry_valid    (entry_valid),
    .entry_token    (entry_token),
    .entry_bx       (entry_bx),
    .entry_strip    (entry_strip),
    .entry_column   (entry_column),
    .entry_bend     (entry_bend),
    .entry_offset   (entry_offset),
    .entry_pitch    (entry_pitch),
    .entry_radius   (entry_radius),
    .entry_z        (entry_z),
    .entry_endcap   (entry_endcap),
    .point_valid    (point_valid),
    .point_token    (point_token),
    .point_bx       (point_bx),
    .point_bend     (point_bend),
    .point_phi      (point_phi),
    .point_radius   (point_radius),
    .point_z        (point_z),
    .point_distance (point_distance)
  );

  // WINDOW TEST
  wire                tested_valid;
  wire                tested_token;
  wire [7:0]          tested_bx;
  wire [3:0]          tested_bend;
  wire [PHI_BITS-1:0] tested_phi;
  wire [9:0]          tested_radius;
  wire [9:0]          tested_z;
  wire [7:0]          tested_mask;

  dtc_window_test #(
    .PHI_BITS (PHI_BITS)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .k              (k),
    .phi_min        (phi_min),
    .phi_max        (phi_max),
    .z_min          (z_min),
    .z_max          (z_max),
    .point_valid    (point_valid),
    .point_token    (point_token),
    .point_bx       (point_bx),
    .point_bend     (point_bend),
    .point_phi      (point_phi),
    .point_radius   (point_radius),
    .point_z        (point_z),
    .point_distance (point_distance),
    .tested_valid   (tested_valid),
    .tested_token   (tested_token),
    .tested_bx      (tested_bx),
    .tested_bend    (tested_bend),
    .tested_phi     (tested_phi),
    .tested_radius  (tested_radius),
    .tested_z       (tested_z),
    .tested_mask    (tested_mask)
  );

  // HEAD QUEUE
  wire front_request;
  wire front_discard;
  wire pop;

  dtc_head_queue #(
    .PHI_BITS (PHI_BITS)
  ) u_head (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .tested_valid  (tested_valid),
    .tested_token  (tested_token),
    .tested_bx     (tested_bx),
    .tested_bend   (tested_bend),
    .tested_phi    (tested_phi),
    .tested_radius (tested_radius),
    .tested_z      (tested_z),
    .tested_mask   (tested_mask),
    .pop           (pop),
    .front_request (front_request),
    .front_discard (front_discard),
    .front_token   (head_token),
    .front_bx      (head_bx),
    .front_phi     (head_phi),
    .front_radius  (head_radius),
    .front_z       (head_z),
    .front_bend    (head_bend),
    .front_mask    (head_mask)
  );

  // HEAD REQUEST
  // A stub with an empty mask leaves without arbitrating.
  assign stub_request = front_request;
  assign pop = grant | close | front_discard;

  // STATUS
  dtc_lane_status u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .stub_left (grant | front_discard),
    .discarded (front_discard),
    .closed    (close),
    .token_bx  (head_bx),
    .bx_error  (bx_error),
    .status    (status)
  );

endmodule
