// Multicast allocator that grants head-of-line stubs into the partition FIFOs.
module dtc_allocator (
  input             clk,
  input             rst_n,
  input      [3:0]  request,      // front item is a stub with a non-empty mask
  input      [3:0]  token,        // front item is an end-of-crossing token
  input      [31:0] mask,         // front masks, eight bits per lane
  input      [3:0]  lane_enable,
  input      [7:0]  full,
  output     [3:0]  grant,
  output     [3:0]  close,
  output            marker,
  output     [31:0] fifo_select,  // lane i into FIFO f at bit 4*f+i
  output     [7:0]  fifo_write,
  output reg [3:0]  trace_grant
);

  reg  [3:0]  pointer;            // one-hot rotating priority
  reg  [3:0]  blocked;
  reg  [15:0] overlap;
  reg  [15:0] grant_by_start;
  reg  [15:0] first_by_start;
  reg  [3:0]  grant_any_start;
  reg  [3:0]  first_any_start;
  reg         candidate;
  reg         seen;
  integer     start;
  integer     step;
  integer     earlier;
  integer     lane;
  integer     other;

  // MARKER
  wire tokens_ready = &(token | ~lane_enable);

  assign marker = tokens_ready & (|lane_enable) & ~(|full);
  assign close = {4{marker}} & token & lane_enable;

  // ELIGIBLE LANES
  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      blocked[lane] = |(mask[8*lane +: 8] & full);
      for (other = 0; other < 4; other = other + 1) begin
        overlap[4*lane + other] = |(mask[8*lane +: 8] & mask[8*other +: 8]);
      end
    end
  end

  wire [3:0] eligible = request & ~blocked & ~{4{marker}};

  // GRANTS FOR EVERY POINTER VALUE
  // The first eligible lane in visiting order is always granted, so the
  // pointer update needs only the eligible lanes and not the grant chain.
  always @* begin
    for (start = 0; start < 4; start = start + 1) begin
      seen = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        lane = (start + step) % 4;
        candidate = eligible[lane];
        for (earlier = 0; earlier < step; earlier = earlier + 1) begin
          other = (start + earlier) % 4;
          candidate = candidate & ~(grant_by_start[4*start + other] & overlap[4*lane + other]);
        end
        grant_by_start[4*start + lane] = candidate;
        first_by_start[4*start + lane] = eligible[lane] & ~seen;
        seen = seen | eligible[lane];
      end
    end
  end

  // POINTER SELECT
  always @* begin
    grant_any_start = 4'b0000;
    first_any_start = 4'b0000;
    for (start = 0; start < 4; start = start + 1) begin
      grant_any_start = grant_any_start | ({4{pointer[start]}} & grant_by_start[4*start +: 4]);
      first_any_start = first_any_start | ({4{pointer[start]}} & first_by_start[4*start +: 4]);
    end
  end

  assign grant = grant_any_start;

  // FIFO WRITES
  genvar f;
  genvar i;
  generate
    for (f = 0; f < 8; f = f + 1) begin : g_fifo
      for (i = 0; i < 4; i = i + 1) begin : g_lane
        assign fifo_select[4*f + i] = grant[i] & mask[8*i + f];
      end
      assign fifo_write[f] = (|fifo_select[4*f +: 4]) | marker;
    end
  endgenerate

  // POINTER AND TRACE
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'b0001;
      trace_grant <= 4'b0000;
    end else begin
      if (|eligible) begin
        pointer <= {first_any_start[2:0], first_any_start[3]};
      end
      trace_grant <= grant;
    end
  end

endmodule
