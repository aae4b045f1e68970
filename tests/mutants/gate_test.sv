module gate_test_proof (
  input clk,
  input enable,
  input test_mode
);

  wire gclk;
  wire mutant_gclk;

  // the gate as the RTL wires it, and as the mutant does, with SCE at 0
  each_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  each_clock_gate mutant (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gclk        (mutant_gclk)
  );

  // Both latches start from any value, so the outputs are compared only once
  // the clock has been low and opened them. In functional use scan_mode is
  // tied to 0. The bad run lets it rise and must fail.
  reg opened = 1'b0;

  always @($global_clock) opened <= opened || !clk;

  always @* begin
`ifndef ANY_TEST_MODE
    assume (!test_mode);
`endif
    if (opened) assert (gclk == mutant_gclk);
  end

endmodule
