package core_clock_pkg;

  localparam real CHIP_NS = 1000.0 / 1.2288;

  function automatic real period_ns();
    real value = 8.477;
    void'($value$plusargs("period_ns=%f", value));
    if (value < 4.0 || value > 20.0) $fatal(1, "core period %0.3f ns is outside 4 to 20 ns", value);
    return value;
  endfunction

  function automatic longint period_ps();
    return longint'(period_ns() * 1000.0);
  endfunction

  // a chip must last an even number of core cycles, two sample instants
  function automatic int chip_cycles();
    real period = period_ns();
    int cycles = $rtoi(CHIP_NS / period + 0.5);
    if (cycles % 2 != 0 || cycles * period < CHIP_NS * 0.999 || cycles * period > CHIP_NS * 1.001)
      $fatal(1, "a chip of %0.3f ns is no even number of %0.3f ns cycles", CHIP_NS, period);
    return cycles;
  endfunction

endpackage

// The cycle is split into two halves of whole picoseconds, because a half
// period such as 4.2385 ns would round on the time grid and stretch every
// cycle.
module core_clock (
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    longint period = core_clock_pkg::period_ps();
    clk = 1'b0;
    forever begin
      #((period / 2) * 1ps) clk = 1'b1;
      #((period - period / 2) * 1ps) clk = 1'b0;
    end
  end

endmodule
