// Picks the first of four requests at or after a rotating start position.
module dtc_rotating_priority (
  input  [3:0] request,
  input  [1:0] start,
  output [3:0] grant
);

  // Rotate so that the start position is bit 0, take the lowest request, and
  // rotate back.
  wire [7:0] doubled = {request, request};
  wire [3:0] rotated = doubled[{1'b0, start} +: 4];
  wire [3:0] first = rotated & (~rotated + 4'd1);
  wire [7:0] shifted = {4'd0, first} << start;

  assign grant = shifted[7:4] | shifted[3:0];

endmodule
