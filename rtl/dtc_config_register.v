// Configuration register with its own clock gate, cleared by the configuration reset.
module dtc_config_register #(
  parameter WIDTH = 16
) (
  input                  clk,
  input                  reset_n,
  input                  scan_en,
  input                  write,
  input      [WIDTH-1:0] write_value,
  output reg [WIDTH-1:0] value
);

  wire register_clk;

  dtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always @(posedge register_clk) begin
    if (!reset_n) begin
      value <= {WIDTH{1'b0}};
    end else begin
      value <= write_value;
    end
  end

endmodule
