// Turns register file writes into one-cycle partition write strobes and returns the selected lane status.
module dtc_reg_bus (
  input              clk,
  input              config_reset_n,
  input              scan_en,
  input              bus_request,
  input      [9:0]   bus_addr,
  input      [45:0]  bus_data,
  input      [3:0]   bus_targets,
  input              bus_split,
  output reg         bus_done,
  input              read_request,
  input      [3:0]   status_lane,
  output reg [31:0]  status_data,
  output reg [3:0]   reg_wr,
  output reg [9:0]   reg_addr,
  output reg [45:0]  reg_wdata,
  output reg [1:0]   reg_rsel,
  input      [127:0] reg_rdata
);

  // A request is a toggle from cfg_clk, seen here for two clk cycles or
  // more, so only its change starts a write. The register file holds the
  // address and data until bus_done toggles back.

  // WRITE SEQUENCE
  // Lane enables differ per partition, so a lane enable write goes to one
  // partition per cycle with that partition's four bits.
  reg       request_seen;
  reg [3:0] remaining;
  reg       finishing;

  wire [3:0] first_target = remaining & (~remaining + 4'd1);
  wire [3:0] issued = bus_split ? first_target : remaining;
  wire [3:0] left = remaining & ~issued;
  wire       issuing = |remaining;

  always @(posedge clk) begin
    if (!config_reset_n) begin
      request_seen <= 1'b0;
      remaining <= 4'd0;
      finishing <= 1'b0;
      bus_done <= 1'b0;
      reg_wr <= 4'd0;
    end else begin
      request_seen <= bus_request;
      if (bus_request != request_seen) begin
        remaining <= bus_targets;
      end else begin
        remaining <= left;
      end
      reg_wr <= issued;
      finishing <= issuing & ~(|left);
      bus_done <= bus_done ^ finishing;
    end
  end

  // ADDRESS AND DATA
  wire [3:0] enable_nibble = ({4{first_target[0]}} & bus_data[3:0])
                           | ({4{first_target[1]}} & bus_data[7:4])
                           | ({4{first_target[2]}} & bus_data[11:8])
                           | ({4{first_target[3]}} & bus_data[15:12]);
  wire       issue_clk;

  dtc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issuing),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    reg_addr <= bus_addr;
    reg_wdata <= bus_split ? {42'd0, enable_nibble} : bus_data;
  end

  // STATUS READ
  // A read address is a toggle of read_request from cfg_clk. The partition
  // registers the word that reg_rsel selects, so the status as it stands
  // after the first clk edge past the address arrives at the third edge and
  // is held there until the register file answers, whatever the length of the
  // cfg_clk periods between.
  reg       read_seen;
  reg [1:0] capture_delay;

  always @(posedge clk) begin
    if (!config_reset_n) begin
      read_seen <= 1'b0;
      capture_delay <= 2'd0;
    end else begin
      read_seen <= read_request;
      capture_delay <= {capture_delay[0], read_request != read_seen};
    end
  end

  always @(posedge clk) begin
    reg_rsel <= status_lane[1:0];
  end

  always @(posedge clk) begin
    if (!config_reset_n) begin
      status_data <= 32'd0;
    end else if (capture_delay[1]) begin
      status_data <= reg_rdata[32*status_lane[3:2] +: 32];
    end
  end

endmodule
