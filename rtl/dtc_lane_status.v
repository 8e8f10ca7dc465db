// Status counters of one lane.
module dtc_lane_status (
  input         clk,
  input         rst_n,
  input         stub_left,     // a stub left the head, sent or discarded
  input         discarded,     // that stub had an empty mask
  input         closed,        // the lane's token left with a marker
  input  [7:0]  token_bx,
  input         bx_error,
  output [31:0] status
);

  reg [6:0] count;
  reg       truncated;         // reserved, reads zero in this revision
  reg [6:0] last_count;
  reg [7:0] last_bx;
  reg [6:0] unmatched;

  assign status = {unmatched, bx_error, last_bx, 1'b0, last_count, truncated, count};

  // CROSSING COUNT
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      last_count <= 7'd0;
      last_bx <= 8'd0;
    end else if (closed) begin
      count <= 7'd0;
      last_count <= count;
      last_bx <= token_bx;
    end else if (stub_left & ~&count) begin
      count <= count + 7'd1;
    end
  end

  // UNMATCHED COUNT
  always @(posedge clk) begin
    if (!rst_n) begin
      unmatched <= 7'd0;
    end else if (discarded & ~&unmatched) begin
      unmatched <= unmatched + 7'd1;
    end
  end

  // TRUNCATION FLAG
  // Held as a flop that only resets, so that the truncation change later
  // adds logic in front of it and no new clock sink.
  always @(posedge clk) begin
    if (!rst_n) begin
      truncated <= 1'b0;
    end
  end

endmodule
