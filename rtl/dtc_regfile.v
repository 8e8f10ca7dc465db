// AXI4-Lite register file on cfg_clk holding the configuration and forwarding writes to the register bus.
module dtc_regfile (
  input             cfg_clk,
  input             config_reset_n,
  input             core_reset_n,
  input             scan_en,
  input             cfg_awvalid,
  output reg        cfg_awready,
  input      [15:2] cfg_awaddr,
  input             cfg_wvalid,
  output reg        cfg_wready,
  input      [31:0] cfg_wdata,
  output reg        cfg_bvalid,
  input             cfg_bready,
  output reg [1:0]  cfg_bresp,
  input             cfg_arvalid,
  output reg        cfg_arready,
  input      [15:2] cfg_araddr,
  output reg        cfg_rvalid,
  input             cfg_rready,
  output reg [31:0] cfg_rdata,
  output reg [1:0]  cfg_rresp,
  output reg        bus_request,
  output     [9:0]  bus_addr,
  output     [45:0] bus_data,
  output     [3:0]  bus_targets,
  output            bus_split,
  input             bus_done,
  output reg        read_request,
  output     [3:0]  status_lane,
  input      [31:0] status_data,
  output     [15:0] lane_enable
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] DECERR = 2'b11;

  // Ready outputs are registers, so each is raised one cycle after its valid
  // from the address that the master holds meanwhile. A lane status access
  // waits there until the core reset has ended.

  // WRITE ADDRESS AND DATA
  reg        address_held;
  reg        data_held;
  reg [13:0] write_address;
  reg [31:0] write_data;
  reg        bus_waiting;
  reg        done_seen;

  // ADDRESS MAP
  // Word addresses (byte address over four): tables below 0x400, windows at
  // 0x400, settings at 0x420 to 0x422, lane status at 0x440 to 0x44F.
  wire write_status_request = cfg_awaddr[15:6] == 10'h044;

  wire aw_handshake = cfg_awvalid & cfg_awready;
  wire w_handshake = cfg_wvalid & cfg_wready;
  wire b_handshake = cfg_bvalid & cfg_bready;

  always @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      cfg_awready <= cfg_awvalid & ~cfg_awready & ~address_held & ~(write_status_request & ~core_reset_n);
      cfg_wready <= cfg_wvalid & ~cfg_wready & ~data_held;
      if (b_handshake) begin
        address_held <= 1'b0;
      end else if (aw_handshake) begin
        address_held <= 1'b1;
      end
      if (b_handshake) begin
        data_held <= 1'b0;
      end else if (w_handshake) begin
        data_held <= 1'b1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (aw_handshake) begin
      write_address <= cfg_awaddr;
    end
    if (w_handshake) begin
      write_data <= cfg_wdata;
    end
  end

  // WRITE DECODE
  wire write_table = write_address[13:10] == 4'h0;
  wire write_window = write_address[13:5] == 9'h020;
  wire write_setting = (write_address[13:2] == 12'h108) & (write_address[1:0] != 2'd3);
  wire write_status = write_address[13:4] == 10'h044;
  wire write_mapped = write_table | write_window | write_setting | write_status;

  wire       write_high = write_address[0];
  wire [3:0] write_lane = write_status ? write_address[3:0] : write_address[9:6];
  wire [4:0] write_entry = write_address[5:1];
  wire [2:0] write_region = write_address[4:2];
  wire [1:0] write_field = write_address[1:0];
  wire [3:0] lane_partition = 4'd1 << write_lane[3:2];

  // A write executes once both halves are held. Only a table low word and an
  // address outside the map answer at once, because they touch no partition.
  wire executing = address_held & data_held & ~bus_waiting & ~cfg_bvalid;
  wire to_bus = (write_table & write_high) | write_window | write_setting | write_status;

  // REGISTER BUS REQUEST
  wire [31:0] table_low;

  wire [31:0] write_value = write_window ? (write_field[1] ? {22'd0, write_data[9:0]} : {16'd0, write_data[15:0]})
                          : (write_field == 2'd0) ? {22'd0, write_data[9:0]}
                          : (write_field == 2'd1) ? {24'd0, write_data[7:0]}
                          : {16'd0, write_data[15:0]};

  assign bus_targets = (write_table | write_status) ? lane_partition : 4'hf;
  assign bus_split = write_setting & (write_field == 2'd2);

  assign bus_addr[9:8] = write_table ? 2'd0 : write_window ? 2'd1 : write_setting ? 2'd2 : 2'd3;
  assign bus_addr[7] = 1'b0;
  assign bus_addr[6:5] = write_table ? write_lane[1:0] : 2'd0;
  assign bus_addr[4:0] = write_table ? write_entry : write_window ? {write_region, write_field} : write_setting ? {3'd0, write_field} : 5'd0;

  assign bus_data = write_table ? {write_data[13:0], table_low} : write_status ? {45'd0, write_data[24]} : {14'd0, write_value};

  always @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      bus_request <= 1'b0;
      bus_waiting <= 1'b0;
      done_seen <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= OKAY;
    end else begin
      done_seen <= bus_done;
      if (executing & to_bus) begin
        bus_request <= ~bus_request;
        bus_waiting <= 1'b1;
      end else if (bus_waiting & (bus_done != done_seen)) begin
        bus_waiting <= 1'b0;
      end
      if (executing & ~to_bus) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= write_mapped ? OKAY : DECERR;
      end else if (bus_waiting & (bus_done != done_seen)) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= OKAY;
      end else if (b_handshake) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // Window word 4*m+f holds field f of region m. The z fields use the low ten
  // bits.
  wire [511:0] window_words;
  wire [9:0]   r_ref;
  wire [7:0]   k;

  wire store_low = executing & write_table & ~write_high;
  wire store_window = executing & write_window;
  wire store_setting = executing & write_setting;

  dtc_config_register #(
    .WIDTH (32)
  ) u_table_low (
    .clk         (cfg_clk),
    .reset_n     (config_reset_n),
    .scan_en     (scan_en),
    .write       (store_low),
    .write_value (write_data),
    .value       (table_low)
  );

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : g_window
      localparam WIDTH = (word % 4 < 2) ? 16 : 10;

      wire [WIDTH-1:0] value;

      dtc_config_register #(
        .WIDTH (WIDTH)
      ) u_window (
        .clk         (cfg_clk),
        .reset_n     (config_reset_n),
        .scan_en     (scan_en),
        .write       (store_window & (write_address[4:0] == word)),
        .write_value (write_data[WIDTH-1:0]),
        .value       (value)
      );

      if (WIDTH == 16) begin : g_phi
        assign window_words[16*word +: 16] = value;
      end else begin : g_z
        assign window_words[16*word +: 16] = {6'd0, value};
      end
    end
  endgenerate

  dtc_config_register #(
    .WIDTH (10)
  ) u_r_ref (
    .clk         (cfg_clk),
    .reset_n     (config_reset_n),
    .scan_en     (scan_en),
    .write       (store_setting & (write_field == 2'd0)),
    .write_value (write_data[9:0]),
    .value       (r_ref)
  );

  dtc_config_register #(
    .WIDTH (8)
  ) u_k (
    .clk         (cfg_clk),
    .reset_n     (config_reset_n),
    .scan_en     (scan_en),
    .write       (store_setting & (write_field == 2'd1)),
    .write_value (write_data[7:0]),
    .value       (k)
  );

  dtc_config_register #(
    .WIDTH (16)
  ) u_lane_enable (
    .clk         (cfg_clk),
    .reset_n     (config_reset_n),
    .scan_en     (scan_en),
    .write       (store_setting & (write_field == 2'd2)),
    .write_value (write_data[15:0]),
    .value       (lane_enable)
  );

  // READ
  // Every read answers at the second cfg_clk edge after its address
  // handshake. read_request toggles with each address taken, and the register
  // bus holds the lane status that it captures for the read until then.
  reg        read_busy;
  reg        read_stage;
  reg [13:0] read_address;

  wire read_status_request = cfg_araddr[15:6] == 10'h044;

  wire read_table = read_address[13:10] == 4'h0;
  wire read_window = read_address[13:5] == 9'h020;
  wire read_setting = (read_address[13:2] == 12'h108) & (read_address[1:0] != 2'd3);
  wire read_status = read_address[13:4] == 10'h044;
  wire read_mapped = read_table | read_window | read_setting | read_status;

  wire [1:0] read_field = read_address[1:0];

  wire [15:0] window_value = window_words[16*read_address[4:0] +: 16];

  wire [15:0] setting_value = (read_field == 2'd0) ? {6'd0, r_ref}
                            : (read_field == 2'd1) ? {8'd0, k}
                            : lane_enable;

  wire [31:0] read_value = read_status ? status_data
                         : read_window ? {16'd0, window_value}
                         : read_setting ? {16'd0, setting_value}
                         : 32'd0;

  assign status_lane = read_address[3:0];

  wire ar_handshake = cfg_arvalid & cfg_arready;
  wire r_handshake = cfg_rvalid & cfg_rready;

  always @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= OKAY;
      read_busy <= 1'b0;
      read_stage <= 1'b0;
      read_request <= 1'b0;
    end else begin
      cfg_arready <= cfg_arvalid & ~cfg_arready & ~read_busy & ~(read_status_request & ~core_reset_n);
      read_request <= read_request ^ ar_handshake;
      if (ar_handshake) begin
        read_busy <= 1'b1;
      end else if (r_handshake) begin
        read_busy <= 1'b0;
      end
      read_stage <= read_busy & ~read_stage & ~cfg_rvalid;
      if (read_stage) begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= read_mapped ? OKAY : DECERR;
      end else if (r_handshake) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (ar_handshake) begin
      read_address <= cfg_araddr;
    end
  end

  always @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      cfg_rdata <= 32'd0;
    end else if (read_stage) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
