// Two-flop synchronizer that passes both edges of an active-low reset to clk.
module dtc_reset_sync (
  input  clk,
  input  reset_n_async,
  output reset_n
);

  // Neither flop has an asynchronous reset, so assertion waits for the second
  // edge like release does and no flop downstream sees an asynchronous change.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
  end

  assign reset_n = second_stage;

endmodule
