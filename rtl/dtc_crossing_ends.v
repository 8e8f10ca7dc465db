// Small shift FIFO of crossing ends for one partition and output.
module dtc_crossing_ends #(
  parameter WIDTH = 6,
  parameter DEPTH = 4
) (
  input              clk,
  input              reset_n,
  input              push,
  input  [WIDTH-1:0] push_value,
  input              pop,
  output [WIDTH-1:0] head,
  output             occupied
);

  reg [DEPTH-1:0] valid;
  reg [WIDTH-1:0] entry [0:DEPTH-1];

  // Valid bits are a thermometer code, so entry n is the last one exactly when
  // valid[n] is set and valid[n+1] is clear.
  wire [DEPTH:0] valid_above = {1'b0, valid};
  wire [DEPTH-1:0] valid_below = {valid[DEPTH-2:0], 1'b1};

  // OCCUPANCY
  always @(posedge clk) begin
    if (!reset_n) begin
      valid <= {DEPTH{1'b0}};
    end else if (push & ~pop & ~valid[DEPTH-1]) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      valid <= {1'b0, valid[DEPTH-1:1]};
    end
  end

  // ENTRIES
  genvar position;
  generate
    for (position = 0; position < DEPTH; position = position + 1) begin : g_entry
      wire shift = pop & valid_above[position+1];
      wire fill_after_pop = pop & valid_above[position] & ~valid_above[position+1];
      wire fill = ~pop & ~valid_above[position] & valid_below[position];
      wire [WIDTH-1:0] behind;

      if (position == DEPTH - 1) begin : g_last
        assign behind = push_value;
      end else begin : g_inner
        assign behind = entry[position+1];
      end

      always @(posedge clk) begin
        if (shift) begin
          entry[position] <= behind;
        end else if (push & (fill | fill_after_pop)) begin
          entry[position] <= push_value;
        end
      end
    end
  endgenerate

  assign head = entry[0];
  assign occupied = valid[0];

endmodule
