module link_resets_proof (
`include "link_ports.svh"
);

  // resets as the top level makes them
  wire core_rst_n;
  wire fab_rst_n;
  wire core_reset_stage;
  wire fab_reset_stage;

  each_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n),
    .stage1    (core_reset_stage)
  );

  each_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n),
    .stage1    (fab_reset_stage)
  );

`include "link_outputs.svh"

  wire        fab_link_rst_n;
  wire        core_link_rst_n;
  wire        fab_link_stage;
  wire        fab_open;
  wire        core_open;
  wire        rpt_held;
  wire        rpt_out_valid;
  wire        rpt_out_ready;
  wire        request_stage;
  wire        request_seen;
  wire        flush_request_stage;
  wire        flush_request_seen;
  wire [3:0]  wr_gray_stage;
  wire [3:0]  wr_gray_at_rd;

  each_link dut (
`include "link_connections.svh"
    .fab_link_rst_n                    (fab_link_rst_n),
    .core_link_rst_n                   (core_link_rst_n),
    .\u_fab_link_reset.stage1          (fab_link_stage),
    .fab_open                          (fab_open),
    .core_open                         (core_open),
    .rpt_held                          (rpt_held),
    .rpt_word_out_valid                (rpt_out_valid),
    .rpt_word_out_ready                (rpt_out_ready),
    .\u_flush.u_request_sync.stage1    (request_stage),
    .\u_flush.u_request_sync.q         (request_seen),
    .\u_flush.u_flush_request_sync.stage1 (flush_request_stage),
    .\u_flush.u_flush_request_sync.q   (flush_request_seen),
    .\u_cmd_fifo.u_wr_gray_sync.stage1 (wr_gray_stage),
    .\u_cmd_fifo.u_wr_gray_sync.q      (wr_gray_at_rd)
  );

`include "link_start.svh"

  always @* begin
`ifndef ANY_TEST_MODE
    assume (!test_mode);
`endif
  end

  // Each register below is the flop as its mutant holds it: it takes its
  // input at every edge of its clock and keeps its value through the link
  // or fabric reset. It starts from any value. The bad run lets scan mode
  // rise, which takes the resets past their synchronizers, and must fail.
  reg [3:0] mutant_wr_gray;
  reg       mutant_flush_request;
  reg       mutant_request;
  reg       mutant_rpt_held;

  always @(posedge clk_core) begin
    mutant_wr_gray <= core_open ? wr_gray_stage : 4'd0;
    mutant_flush_request <= flush_request_stage;
  end

  always @(posedge clk_fab) begin
    mutant_request <= request_stage;
    if (!fab_open) begin
      mutant_rpt_held <= 1'b0;
    end else if (rpt_out_ready) begin
      mutant_rpt_held <= rpt_out_valid;
    end
  end

  // the fabric reset is in force wherever the link reset is
  always @* begin
    if (fab_reset_stage) assert (fab_link_stage);
    if (fab_rst_n) assert (fab_link_rst_n);
  end

  // the synchronizer outputs are read only once their reset has ended, and
  // rpt_held only while the fabric side is open
  always @* begin
    if (core_link_rst_n) assert (mutant_wr_gray == wr_gray_at_rd);
    if (core_link_rst_n) assert (mutant_flush_request == flush_request_seen);
    if (fab_link_rst_n) assert (mutant_request == request_seen);
    if (fab_open) assert (mutant_rpt_held == rpt_held);
  end

endmodule
