module link_stage_proof (
`include "link_ports.svh"
);

  // resets as the top level makes them
  wire core_rst_n;
  wire fab_rst_n;

  each_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  each_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

`include "link_outputs.svh"

  wire        fab_link_rst_n;
  wire        core_link_rst_n;
  wire        fab_link_stage;
  wire        core_link_stage;
  wire        flush_request;
  wire        flush_request_stage;

  each_link dut (
`include "link_connections.svh"
    .fab_link_rst_n                    (fab_link_rst_n),
    .core_link_rst_n                   (core_link_rst_n),
    .\u_fab_link_reset.stage1          (fab_link_stage),
    .\u_core_link_reset.stage1         (core_link_stage),
    .\u_flush.flush_request            (flush_request),
    .\u_flush.u_flush_request_sync.stage1 (flush_request_stage)
  );

`include "link_start.svh"

  always @* begin
    assume (!test_mode);
  end

  // clock ratio
  // clk_core (8.477 ns) is faster than clk_fab (10 ns), so a clk_core edge
  // lies between any two clk_fab edges. fab_since_core is set by a clk_fab
  // edge and cleared by a clk_core edge alone. The bad run drops the ratio,
  // and must fail.
  reg  core_before;
  reg  fab_before;
  reg  fab_since_core_before;
  wire core_rise = clk_core && !core_before;
  wire fab_rise = clk_fab && !fab_before;
  wire fab_since_core = fab_rise || (!core_rise && fab_since_core_before);

  always @($global_clock) begin
    core_before <= clk_core;
    fab_before <= clk_fab;
    fab_since_core_before <= fab_since_core;
  end

`ifndef ANY_CLOCK_RATIO
  always @* begin
    if (fab_rise && fab_since_core_before) assume (core_rise);
  end
`endif

  // the first stage as the mutant holds it, without a reset
  reg mutant_stage;

  always @(posedge clk_core) mutant_stage <= flush_request;

  // Each link synchronizer stage of clk_fab is followed by one of clk_core,
  // at the latest on the next clk_fab edge. flush_request can therefore rise
  // only once the core link reset has ended, and the mutant's stage takes 0
  // at every clk_core edge before that.
`ifndef ANY_CLOCK_RATIO
  always @* begin
    if (fab_link_stage && !core_link_stage) assert (fab_since_core);
    if (fab_link_rst_n) assert (core_link_stage);
    if (fab_link_rst_n && !core_link_rst_n) assert (fab_since_core);
    if (flush_request) assert (core_link_rst_n);
  end
`endif

  // the stage is read only once the core link reset has ended
  always @* begin
    if (core_link_rst_n) assert (mutant_stage == flush_request_stage);
  end

endmodule
