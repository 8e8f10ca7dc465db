// Configuration bus decode, window and setting copies and status read of a partition.
module dtc_part_config #(
  parameter PHI_BITS = 16
) (
  input                       clk,
  input                       cfg_rst_n,
  input                       scan_en,
  input                       reg_wr,
  input      [9:0]            reg_addr,
  input      [45:0]           reg_wdata,
  input      [1:0]            reg_rsel,
  input      [127:0]          status,
  output     [31:0]           reg_rdata,
  output     [3:0]            table_write,
  output                      bx_error_clear,
  output reg [8*PHI_BITS-1:0] phi_min,
  output reg [8*PHI_BITS-1:0] phi_max,
  output reg [79:0]           z_min,
  output reg [79:0]           z_max,
  output reg [9:0]            r_ref,
  output reg [7:0]            k,
  output reg [3:0]            lane_enable
);

  integer region;

  // ADDRESS DECODE
  wire [1:0] space = reg_addr[9:8];
  wire [1:0] table_lane = reg_addr[6:5];
  wire [2:0] window_region = reg_addr[4:2];
  wire [1:0] field = reg_addr[1:0];

  wire [7:0] region_hit = 8'd1 << window_region;
  wire       window_write = reg_wr & (space == 2'd1);
  wire       setting_write = reg_wr & (space == 2'd2);

  assign table_write[0] = reg_wr & (space == 2'd0) & (table_lane == 2'd0);
  assign table_write[1] = reg_wr & (space == 2'd0) & (table_lane == 2'd1);
  assign table_write[2] = reg_wr & (space == 2'd0) & (table_lane == 2'd2);
  assign table_write[3] = reg_wr & (space == 2'd0) & (table_lane == 2'd3);
  assign bx_error_clear = reg_wr & (space == 2'd3) & reg_wdata[0];

  // WINDOWS AND SETTINGS
  wire config_clk;

  dtc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (window_write | setting_write | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (!cfg_rst_n) begin
      phi_min <= {(8*PHI_BITS){1'b0}};
      phi_max <= {(8*PHI_BITS){1'b0}};
      z_min <= 80'd0;
      z_max <= 80'd0;
      r_ref <= 10'd0;
      k <= 8'd0;
      lane_enable <= 4'd0;
    end else begin
      for (region = 0; region < 8; region = region + 1) begin
        if (window_write & region_hit[region] & (field == 2'd0)) begin
          phi_min[PHI_BITS*region +: PHI_BITS] <= reg_wdata[15:16-PHI_BITS];
        end
        if (window_write & region_hit[region] & (field == 2'd1)) begin
          phi_max[PHI_BITS*region +: PHI_BITS] <= reg_wdata[15:16-PHI_BITS];
        end
        if (window_write & region_hit[region] & (field == 2'd2)) begin
          z_min[10*region +: 10] <= reg_wdata[9:0];
        end
        if (window_write & region_hit[region] & (field == 2'd3)) begin
          z_max[10*region +: 10] <= reg_wdata[9:0];
        end
      end
      if (setting_write & (field == 2'd0)) begin
        r_ref <= reg_wdata[9:0];
      end
      if (setting_write & (field == 2'd1)) begin
        k <= reg_wdata[7:0];
      end
      if (setting_write & (field == 2'd2)) begin
        lane_enable <= reg_wdata[3:0];
      end
    end
  end

  // STATUS READ
  // Bit 15 of every status word is zero and is not stored.
  wire [31:0] status_selected = status[32*reg_rsel +: 32];
  reg  [30:0] status_read;

  always @(posedge clk) begin
    status_read <= {status_selected[31:16], status_selected[14:0]};
  end

  assign reg_rdata = {status_read[30:15], 1'b0, status_read[14:0]};

endmodule
