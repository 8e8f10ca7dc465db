// Stub router top level with four input partitions, transport, merge, output lanes and register file.
module dtc_top #(
  parameter PHI_BITS = 16
) (
  input           clk,
  input           rst_n,
  input           cfg_rst_n,
  output          cfg_clk_out,
  input  [1023:0] in_tdata,
  input  [15:0]   in_tvalid,
  input  [15:0]   in_tlast,
  output [15:0]   in_tready,
  output [511:0]  out_tdata,
  output [7:0]    out_tvalid,
  output [7:0]    out_tlast,
  input  [7:0]    out_tready,
  input           cfg_awvalid,
  output          cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]   cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input           cfg_wvalid,
  output          cfg_wready,
  input  [31:0]   cfg_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]    cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output          cfg_bvalid,
  input           cfg_bready,
  output [1:0]    cfg_bresp,
  input           cfg_arvalid,
  output          cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]   cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output          cfg_rvalid,
  input           cfg_rready,
  output [31:0]   cfg_rdata,
  output [1:0]    cfg_rresp,
  input           test_mode,
  input           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]    scan_out
);

  // The partition is hardened with its own PHI_BITS default, so the value
  // here must stay equal to it.

  // RESETS
  wire core_reset_n;
  wire config_reset_n;

  dtc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n)
  );

  dtc_reset_sync u_config_reset_sync (
    .clk           (clk),
    .reset_n_async (cfg_rst_n),
    .reset_n       (config_reset_n)
  );

  // CONFIGURATION CLOCK
  wire cfg_clk;

  dtc_clock_divider u_clock_divider (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .config_reset_n (config_reset_n),
    .test_mode      (test_mode),
    .cfg_clk        (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // REGISTER FILE
  wire        bus_request;
  wire [9:0]  bus_addr;
  wire [45:0] bus_data;
  wire [3:0]  bus_targets;
  wire        bus_split;
  wire        bus_done;
  wire        read_request;
  wire [3:0]  status_lane;
  wire [31:0] status_data;
  wire [15:0] lane_enable;

  dtc_regfile u_regfile (
    .cfg_clk        (cfg_clk),
    .config_reset_n (config_reset_n),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr[15:2]),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr[15:2]),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .bus_request    (bus_request),
    .bus_addr       (bus_addr),
    .bus_data       (bus_data),
    .bus_targets    (bus_targets),
    .bus_split      (bus_split),
    .bus_done       (bus_done),
    .read_request   (read_request),
    .status_lane    (status_lane),
    .status_data    (status_data),
    .lane_enable    (lane_enable)
  );

  // REGISTER BUS
  wire [3:0]   reg_wr;
  wire [9:0]   reg_addr;
  wire [45:0]  reg_wdata;
  wire [1:0]   reg_rsel;
  wire [127:0] reg_rdata;

  dtc_reg_bus u_reg_bus (
    .clk            (clk),
    .config_reset_n (config_reset_n),
    .scan_en        (scan_en),
    .bus_request    (bus_request),
    .bus_addr       (bus_addr),
    .bus_data       (bus_data),
    .bus_targets    (bus_targets),
    .bus_split      (bus_split),
    .bus_done       (bus_done),
    .read_request   (read_request),
    .status_lane    (status_lane),
    .status_data    (status_data),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rsel       (reg_rsel),
    .reg_rdata      (reg_rdata)
  );

  // PARTITIONS
  wire [31:0]   xfer_push;
  wire [31:0]   xfer_mark;
  wire [31:0]   xfer_pop;
  wire [1023:0] xfer_data;

  // Grant traces are compared at the partition boundary, and the partition
  // chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0]   trace_grant;
  wire [31:0]   partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dtc_part u_part0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .cfg_rst_n   (config_reset_n),
    .in_tdata    (in_tdata[255:0]),
    .in_tvalid   (in_tvalid[3:0]),
    .in_tlast    (in_tlast[3:0]),
    .in_tready   (in_tready[3:0]),
    .xfer_push   (xfer_push[7:0]),
    .xfer_mark   (xfer_mark[7:0]),
    .xfer_pop    (xfer_pop[7:0]),
    .xfer_data   (xfer_data[255:0]),
    .reg_wr      (reg_wr[0]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rsel    (reg_rsel),
    .reg_rdata   (reg_rdata[31:0]),
    .trace_grant (trace_grant[3:0]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (partition_scan_out[7:0])
  );

  dtc_part u_part1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .cfg_rst_n   (config_reset_n),
    .in_tdata    (in_tdata[511:256]),
    .in_tvalid   (in_tvalid[7:4]),
    .in_tlast    (in_tlast[7:4]),
    .in_tready   (in_tready[7:4]),
    .xfer_push   (xfer_push[15:8]),
    .xfer_mark   (xfer_mark[15:8]),
    .xfer_pop    (xfer_pop[15:8]),
    .xfer_data   (xfer_data[511:256]),
    .reg_wr      (reg_wr[1]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rsel    (reg_rsel),
    .reg_rdata   (reg_rdata[63:32]),
    .trace_grant (trace_grant[7:4]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (partition_scan_out[15:8])
  );

  dtc_part u_part2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .cfg_rst_n   (config_reset_n),
    .in_tdata    (in_tdata[767:512]),
    .in_tvalid   (in_tvalid[11:8]),
    .in_tlast    (in_tlast[11:8]),
    .in_tready   (in_tready[11:8]),
    .xfer_push   (xfer_push[23:16]),
    .xfer_mark   (xfer_mark[23:16]),
    .xfer_pop    (xfer_pop[23:16]),
    .xfer_data   (xfer_data[767:512]),
    .reg_wr      (reg_wr[2]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rsel    (reg_rsel),
    .reg_rdata   (reg_rdata[95:64]),
    .trace_grant (trace_grant[11:8]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (partition_scan_out[23:16])
  );

  dtc_part u_part3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .cfg_rst_n   (config_reset_n),
    .in_tdata    (in_tdata[1023:768]),
    .in_tvalid   (in_tvalid[15:12]),
    .in_tlast    (in_tlast[15:12]),
    .in_tready   (in_tready[15:12]),
    .xfer_push   (xfer_push[31:24]),
    .xfer_mark   (xfer_mark[31:24]),
    .xfer_pop    (xfer_pop[31:24]),
    .xfer_data   (xfer_data[1023:768]),
    .reg_wr      (reg_wr[3]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rsel    (reg_rsel),
    .reg_rdata   (reg_rdata[127:96]),
    .trace_grant (trace_grant[15:12]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (partition_scan_out[31:24])
  );

  // OUTPUT PAIRS
  // Pair j holds outputs 2j and 2j+1, which share return bus j of every
  // partition. Inside a pair, bit 4*i+p stands for output 2j+i and partition p.
  genvar pair;
  genvar side;
  genvar partition;

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire [7:0]   push;
      wire [7:0]   mark;
      wire [7:0]   pop;
      wire [255:0] return_bus;
      wire [7:0]   queue_release;
      wire [7:0]   end_release;
      wire [1:0]   stub_valid;
      wire [127:0] stub_word;
      wire [3:0]   stub_partition;
      wire [7:0]   crossing_end;
      wire [31:0]  returned_bx;
      wire [3:0]   partition_active;

      for (partition = 0; partition < 4; partition = partition + 1) begin : g_partition
        for (side = 0; side < 2; side = side + 1) begin : g_side
          assign push[4*side+partition] = xfer_push[8*partition+2*pair+side];
          assign mark[4*side+partition] = xfer_mark[8*partition+2*pair+side];
          assign xfer_pop[8*partition+2*pair+side] = pop[4*side+partition];
        end
        assign return_bus[64*partition +: 64] = xfer_data[256*partition+64*pair +: 64];
      end

      dtc_transport #(
        .PHI_BITS (PHI_BITS)
      ) u_transport (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .lane_enable      (lane_enable),
        .xfer_push        (push),
        .xfer_mark        (mark),
        .xfer_pop         (pop),
        .return_bus       (return_bus),
        .queue_release    (queue_release),
        .end_release      (end_release),
        .stub_valid       (stub_valid),
        .stub_word        (stub_word),
        .stub_partition   (stub_partition),
        .crossing_end     (crossing_end),
        .returned_bx      (returned_bx),
        .partition_active (partition_active)
      );

      for (side = 0; side < 2; side = side + 1) begin : g_output
        localparam OUTPUT = 2 * pair + side;

        wire [1:0]  skid_occupancy;
        wire        skid_push;
        wire [63:0] skid_word;
        wire        skid_last;

        dtc_merge u_merge (
          .clk              (clk),
          .core_reset_n     (core_reset_n),
          .scan_en          (scan_en),
          .stub_valid       (stub_valid[side]),
          .stub_word        (stub_word[64*side +: 64]),
          .stub_partition   (stub_partition[2*side +: 2]),
          .crossing_end     (crossing_end[4*side +: 4]),
          .returned_bx      (returned_bx),
          .partition_active (partition_active),
          .skid_occupancy   (skid_occupancy),
          .queue_release    (queue_release[4*side +: 4]),
          .end_release      (end_release[4*side +: 4]),
          .skid_push        (skid_push),
          .skid_word        (skid_word),
          .skid_last        (skid_last)
        );

        dtc_output_lane #(
          .PHI_BITS (PHI_BITS)
        ) u_output_lane (
          .clk          (clk),
          .core_reset_n (core_reset_n),
          .scan_en      (scan_en),
          .push         (skid_push),
          .push_word    (skid_word),
          .push_last    (skid_last),
          .occupancy    (skid_occupancy),
          .out_tvalid   (out_tvalid[OUTPUT]),
          .out_tdata    (out_tdata[64*OUTPUT +: 64]),
          .out_tlast    (out_tlast[OUTPUT]),
          .out_tready   (out_tready[OUTPUT])
        );
      end
    end
  endgenerate

  // SCAN
  assign scan_out = 8'd0;

endmodule
