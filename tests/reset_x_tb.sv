module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_GAP_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic clk_core;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [7:0] smp_ant0_i = '0;
  logic [7:0] smp_ant0_q = '0;
  logic [7:0] smp_ant1_i = '0;
  logic [7:0] smp_ant1_q = '0;

  logic sym_valid;
  logic sym_ready = 1'b0;
  logic [7:0] sym_data;
  logic sym_first;
  logic sym_header;
  logic sym_last;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = '0;

  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [31:0] rpt_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  revelstoke_each dut (.*);

  core_clock u_core_clock (.clk(clk_core));

  real core_period;
  longint period_ps;

  initial begin : period
    core_period = core_clock_pkg::period_ns();
    period_ps = core_clock_pkg::period_ps();
    $display("core period %0.3f ns", core_period);
  end

  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  // The releases are timed from clk_fab, so where they fall in the clk_core
  // cycle depends on the core period. One in the time step of a clk_core edge
  // would race that edge.
  task automatic release_phase(string pins);
    longint phase_ps = (longint'($realtime * 1000.0) - period_ps / 2) % period_ps;
    if (phase_ps == 0 || phase_ps == period_ps - period_ps / 2)
      $fatal(1, "%s released on an edge of clk_core at %t", pins, $realtime);
    $display("%t, %s released %0.3f ns after a rising edge of clk_core", $realtime, pins, phase_ps / 1000.0);
  endtask

  bit checking;
  int samples;
  int unknown_samples;

  function automatic string unknown_controls();
    string names;
    if ($isunknown(cmd_ready)) names = {names, " cmd_ready"};
    if ($isunknown(rpt_valid)) names = {names, " rpt_valid"};
    if ($isunknown(sym_valid)) names = {names, " sym_valid"};
    if ($isunknown(sym_first)) names = {names, " sym_first"};
    if ($isunknown(sym_header)) names = {names, " sym_header"};
    if ($isunknown(sym_last)) names = {names, " sym_last"};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    end
    return names;
  endfunction

  task automatic sample(string clock_name);
    string names = unknown_controls();
    samples++;
    if (names != "") begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("%t, falling %s: unknown%s", $realtime, clock_name, names);
      end
    end
  endtask

  always @(negedge clk_core) if (checking) sample("clk_core");
  always @(negedge clk_fab) if (checking) sample("clk_fab");

  // both resets from time 0, released off the clock edges in the order
  // +release=core_first (default) or +release=fab_first
  initial begin
    string order;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("release=%s", order)) order = "core_first";
    if (order != "core_first" && order != "fab_first") $fatal(1, "unknown release order %s", order);

    repeat (RESET_CYCLES) @(posedge clk_fab);
    #1.3;
    if (order == "core_first") begin
      rst_core_n = 1'b1;
      release_phase("rst_core_n");
    end else begin
      rst_fab_n = 1'b1;
      release_phase("rst_fab_n");
    end
    repeat (RELEASE_GAP_CYCLES) @(posedge clk_fab);
    #2.1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    release_phase(order == "core_first" ? "rst_fab_n" : "rst_core_n");

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    if (samples == 0) begin
      $error("no output was sampled");
    end else if (unknown_samples > 0) begin
      $error("%0d of %0d samples after reset hold an unknown control output", unknown_samples, samples);
    end else begin
      $display("reset check passed: %0d samples after release (%s), no unknown control output, core period %0.3f ns",
               samples, order, core_period);
    end
    $finish;
  end

endmodule
