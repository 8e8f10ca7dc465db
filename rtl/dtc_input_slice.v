// Two-beat input slice of one lane that splits beats into pipeline items.
module dtc_input_slice (
  input         clk,
  input         rst_n,
  input         cfg_rst_n,
  input         scan_en,
  input         lane_enable,
  input  [33:0] in_beat,       // in_tdata[63:30]
  input         in_tvalid,
  input         in_tlast,
  output        in_tready,
  input         advance,
  output        item_stub,
  output        item_token,
  output [7:0]  item_bx,
  output [4:0]  item_module,
  output [10:0] item_strip,
  output [4:0]  item_column,
  output [3:0]  item_bend
);

  reg  [1:0]  count;          // beats held, 0 to 2
  reg         stub_sent;      // front beat has released its stub, its token is next
  reg  [34:0] front;
  reg  [34:0] back;

  wire        empty = (count == 2'd0);
  wire        holds_one = (count == 2'd1);
  wire        holds_two = count[1];

  // HANDSHAKE
  assign in_tready = ~holds_two & lane_enable & rst_n & cfg_rst_n;

  wire        push = in_tvalid & in_tready;
  wire [34:0] beat = {in_tlast, in_beat};

  // FRONT BEAT
  wire front_last = front[34];
  wire front_stub = front[33];
  wire stub_pending = front_stub & ~stub_sent;
  wire split = stub_pending & front_last;
  wire pop = advance & ~empty & ~split;

  assign item_stub = ~empty & stub_pending;
  assign item_token = ~empty & front_last & ~stub_pending;
  assign item_bx = front[32:25];
  assign item_module = front[24:20];
  assign item_strip = front[19:9];
  assign item_column = front[8:4];
  assign item_bend = front[3:0];

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      stub_sent <= 1'b0;
    end else begin
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end
      if (pop) begin
        stub_sent <= 1'b0;
      end else if (advance & ~empty & split) begin
        stub_sent <= 1'b1;
      end
    end
  end

  // BEAT STORAGE
  wire load_front = (push & (empty | pop)) | (pop & holds_two);
  wire load_back = push & holds_one & ~pop;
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
    front <= holds_two ? back : beat;
  end

  always @(posedge back_clk) begin
    back <= beat;
  end

endmodule
