// Makes cfg_clk from every other clk pulse through a clock gate.
module dtc_clock_divider (
  input  clk,
  input  core_reset_n,
  input  config_reset_n,
  input  test_mode,
  output cfg_clk
);

  // RESET EDGE DETECT
  reg core_reset_seen_n;
  reg config_reset_seen_n;

  always @(posedge clk) begin
    core_reset_seen_n <= core_reset_n;
    config_reset_seen_n <= config_reset_n;
  end

  wire core_asserting = core_reset_seen_n & ~core_reset_n;
  wire config_asserting = config_reset_seen_n & ~config_reset_n;

  // PHASE
  // Loading zero can only drop the next pulse, so the reload never shortens a
  // cfg_clk period. It stretches one to three clk periods, or to four when
  // the two resets assert in consecutive cycles.
  reg phase;

  always @(posedge clk) begin
    if (core_asserting | config_asserting) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // GATE
  dtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
