// Marker crossing number and crossing mismatch flag of a partition.
module dtc_crossing_check (
  input             clk,
  input             rst_n,
  input             marker,
  input      [3:0]  lane_enable,
  input      [31:0] head_bx,
  input             clear,
  output reg [7:0]  marker_bx,
  output reg        bx_error
);

  reg     mismatch;
  integer lane;

  // LOWEST ENABLED LANE
  always @* begin
    marker_bx = head_bx[31:24];
    for (lane = 2; lane >= 0; lane = lane - 1) begin
      if (lane_enable[lane]) begin
        marker_bx = head_bx[8*lane +: 8];
      end
    end
  end

  // CROSSING COMPARE
  always @* begin
    mismatch = 1'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      mismatch = mismatch | (lane_enable[lane] & (head_bx[8*lane +: 8] != marker_bx));
    end
  end

  // STICKY ERROR
  // A mismatch in the cycle of a clear is kept, so no error is lost.
  always @(posedge clk) begin
    if (!rst_n) begin
      bx_error <= 1'b0;
    end else if (marker & mismatch) begin
      bx_error <= 1'b1;
    end else if (clear) begin
      bx_error <= 1'b0;
    end
  end

endmodule
