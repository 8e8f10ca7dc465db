// Return register of the bus that two partition FIFOs have in common.
module dtc_part_return #(
  parameter PHI_BITS = 16
) (
  input         clk,
  input         pop_even,
  input         pop_odd,
  input  [63:0] data_even,
  input  [63:0] data_odd,
  output [63:0] bus_data
);

  localparam PAD = 16 - PHI_BITS;

  reg odd_selected;

  always @(posedge clk) begin
    if (pop_even | pop_odd) begin
      odd_selected <= pop_odd;
    end
  end

  wire [63:0] word = odd_selected ? data_odd : data_even;

  // RETURN REGISTER
  // Bits that every stub and marker word holds at zero are not stored.
  reg [8:0]          head;
  reg [1:0]          lane;
  reg [PHI_BITS-1:0] phi;
  reg [31:0]         tail;

  always @(posedge clk) begin
    head <= word[63:55];
    lane <= word[52:51];
    phi <= word[50 -: PHI_BITS];
    tail <= word[34:3];
  end

  assign bus_data = {head, 2'b00, lane, phi, {PAD{1'b0}}, tail, 3'b000};

endmodule
