// Input partition with four lanes, an allocator and eight output FIFOs.
module dtc_part #(
  parameter PHI_BITS = 16
) (
  input          clk,
  input          rst_n,
  input          cfg_rst_n,
  input  [255:0] in_tdata,
  input  [3:0]   in_tvalid,
  input  [3:0]   in_tlast,
  output [3:0]   in_tready,
  output [7:0]   xfer_push,
  output [7:0]   xfer_mark,
  input  [7:0]   xfer_pop,
  output [255:0] xfer_data,
  input          reg_wr,
  input  [9:0]   reg_addr,
  input  [45:0]  reg_wdata,
  input  [1:0]   reg_rsel,
  output [31:0]  reg_rdata,
  output [3:0]   trace_grant,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  localparam PAYLOAD = 42 + PHI_BITS;

  // RESETS
  // Both resets are registered once more at the boundary, so that in_tready
  // is an AND of local registers and no path runs from an input port to it.
  reg core_reset_n;
  reg config_reset_n;

  always @(posedge clk) begin
    core_reset_n <= rst_n;
    config_reset_n <= cfg_rst_n;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 8'h00;

  // CONFIGURATION
  wire [3:0]            table_write;
  wire                  bx_error_clear;
  wire [8*PHI_BITS-1:0] phi_min;
  wire [8*PHI_BITS-1:0] phi_max;
  wire [79:0]           z_min;
  wire [79:0]           z_max;
  wire [9:0]            r_ref;
  wire [7:0]            k;
  wire [3:0]            lane_enable;
  wire [127:0]          status;

  dtc_part_config #(
    .PHI_BITS (PHI_BITS)
  ) u_config (
    .clk            (clk),
    .cfg_rst_n      (config_reset_n),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rsel       (reg_rsel),
    .status         (status),
    .reg_rdata      (reg_rdata),
    .table_write    (table_write),
    .bx_error_clear (bx_error_clear),
    .phi_min        (phi_min),
    .phi_max        (phi_max),
    .z_min          (z_min),
    .z_max          (z_max),
    .r_ref          (r_ref),
    .k              (k),
    .lane_enable    (lane_enable)
  );

  // LANES
  wire [3:0]           stub_request;
  wire [3:0]           head_token;
  wire [31:0]          head_bx;
  wire [31:0]          head_mask;
  wire [4*PAYLOAD-1:0] lane_payload;
  wire [3:0]           grant;
  wire [3:0]           close;
  wire                 bx_error;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      localparam [1:0] LANE = i;

      wire [PHI_BITS-1:0] head_phi;
      wire [9:0]          head_radius;
      wire [9:0]          head_z;
      wire [3:0]          head_bend;

      dtc_lane #(
        .PHI_BITS (PHI_BITS)
      ) u_lane (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .cfg_rst_n     (config_reset_n),
        .scan_en       (scan_en),
        .lane_enable   (lane_enable[i]),
        .in_tdata      (in_tdata[64*i +: 64]),
        .in_tvalid     (in_tvalid[i]),
        .in_tlast      (in_tlast[i]),
        .in_tready     (in_tready[i]),
        .table_write   (table_write[i]),
        .table_address (reg_addr[4:0]),
        .table_data    (reg_wdata),
        .r_ref         (r_ref),
        .k             (k),
        .phi_min       (phi_min),
        .phi_max       (phi_max),
        .z_min         (z_min),
        .z_max         (z_max),
        .stub_request  (stub_request[i]),
        .head_token    (head_token[i]),
        .head_bx       (head_bx[8*i +: 8]),
        .head_phi      (head_phi),
        .head_radius   (head_radius),
        .head_z        (head_z),
        .head_bend     (head_bend),
        .head_mask     (head_mask[8*i +: 8]),
        .grant         (grant[i]),
        .close         (close[i]),
        .bx_error      (bx_error),
        .status        (status[32*i +: 32])
      );

      assign lane_payload[PAYLOAD*i +: PAYLOAD] = {head_bx[8*i +: 8], LANE, head_phi, head_radius, head_z, head_bend, head_mask[8*i +: 8]};
    end
  endgenerate

  // ALLOCATOR
  wire        marker;
  wire [31:0] fifo_select;
  wire [7:0]  fifo_write;
  wire [7:0]  full;

  dtc_allocator u_allocator (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .request     (stub_request),
    .token       (head_token),
    .mask        (head_mask),
    .lane_enable (lane_enable),
    .full        (full),
    .grant       (grant),
    .close       (close),
    .marker      (marker),
    .fifo_select (fifo_select),
    .fifo_write  (fifo_write),
    .trace_grant (trace_grant)
  );

  // CROSSING CHECK
  wire [7:0] marker_bx;

  dtc_crossing_check u_crossing (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .marker      (marker),
    .lane_enable (lane_enable),
    .head_bx     (head_bx),
    .clear       (bx_error_clear),
    .marker_bx   (marker_bx),
    .bx_error    (bx_error)
  );

  // FIFOS
  wire [511:0] read_data;

  genvar f;
  generate
    for (f = 0; f < 8; f = f + 1) begin : g_fifo
      dtc_part_fifo #(
        .PHI_BITS (PHI_BITS)
      ) u_fifo (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .write        (fifo_write[f]),
        .marker       (marker),
        .select       (fifo_select[4*f +: 4]),
        .lane_payload (lane_payload),
        .marker_bx    (marker_bx),
        .pop          (xfer_pop[f]),
        .push         (xfer_push[f]),
        .mark         (xfer_mark[f]),
        .full         (full[f]),
        .read_data    (read_data[64*f +: 64])
      );
    end
  endgenerate

  // RETURN BUSES
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_return
      dtc_part_return #(
        .PHI_BITS (PHI_BITS)
      ) u_return (
        .clk       (clk),
        .pop_even  (xfer_pop[2*j]),
        .pop_odd   (xfer_pop[2*j+1]),
        .data_even (read_data[128*j +: 64]),
        .data_odd  (read_data[128*j+64 +: 64]),
        .bus_data  (xfer_data[64*j +: 64])
      );
    end
  endgenerate

endmodule
