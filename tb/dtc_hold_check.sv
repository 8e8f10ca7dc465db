module dtc_hold_check #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic enable,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload,
  output int failures
);

  // The article "SVA序列操作符详解:throughout/within/intersect等用法与避坑" (SVA sequence operators
  // explained), section 3.3, writes this as "$stable(payload) throughout (valid ##[1:$] ready)".
  // Sequence operators do not build in Verilator, so the window is checked one edge at a time. That
  // is the same property, and it has the finite end point that section 3.2 asks for.
  initial failures = 0;

  a_hold: assert property (@(posedge clk) disable iff (!enable) valid && !ready |=> valid && $stable(payload))
    else failures++;

endmodule
