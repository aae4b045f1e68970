module each_link (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_pin_n,
  input  logic        rst_fab_pin_n,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  output logic        core_flush,

  output logic        cmd_word_valid,
  input  logic        cmd_word_ready,
  output logic [31:0] cmd_word,

  input  logic        rpt_word_valid,
  output logic        rpt_word_ready,
  input  logic [31:0] rpt_word
);

  // link reset, asserted only while both reset pins are low
  logic link_pin_n;
  logic fab_link_rst_n;
  logic core_link_rst_n;

  assign link_pin_n = rst_core_pin_n | rst_fab_pin_n;

  each_reset_sync u_fab_link_reset (
    .clk       (clk_fab),
    .rst_in_n  (link_pin_n),
    .test_mode (test_mode),
    .rst_out_n (fab_link_rst_n)
  );

  each_reset_sync u_core_link_reset (
    .clk       (clk_core),
    .rst_in_n  (link_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  // flush handshake after a reset of either domain
  logic fab_open;
  logic fab_zero;
  logic core_open;

  each_link_flush u_flush (
    .clk_fab         (clk_fab),
    .clk_core        (clk_core),
    .rst_core_pin_n  (rst_core_pin_n),
    .rst_fab_pin_n   (rst_fab_pin_n),
    .fab_link_rst_n  (fab_link_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .fab_open        (fab_open),
    .fab_zero        (fab_zero),
    .core_open       (core_open),
    .core_flush      (core_flush)
  );

  // The fabric reset closes cmd_ready and rpt_valid at once, and reaches the
  // link only through them and the request flop. The stop stays on until its
  // synchronized copy has risen, which covers the request synchronizer, so
  // that the side never opens between the reset and its flush.
  logic fab_run;
  logic fab_stop_n;

  each_sync u_fab_run_sync (
    .clk   (clk_fab),
    .rst_n (fab_link_rst_n),
    .d     (fab_rst_n),
    .q     (fab_run)
  );

  assign fab_stop_n = test_mode ? 1'b1 : fab_rst_n & fab_run;

  // command words, fabric to core
  each_async_fifo #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_cmd_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_fab),
    .wr_rst_n  (fab_link_rst_n),
    .wr_open   (fab_open),
    .wr_stop_n (fab_stop_n),
    .wr_zero   (fab_zero),
    .wr_valid  (cmd_valid),
    .wr_ready  (cmd_ready),
    .wr_data   (cmd_data),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_link_rst_n),
    .rd_open   (core_open),
    .rd_zero   (core_flush),
    .rd_valid  (cmd_word_valid),
    .rd_ready  (cmd_word_ready),
    .rd_data   (cmd_word)
  );

  // report words, core to fabric
  logic        rpt_word_out_valid;
  logic        rpt_word_out_ready;
  logic [31:0] rpt_word_out;

  each_async_fifo #(
    .DEPTH (16),
    .WIDTH (32)
  ) u_rpt_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_link_rst_n),
    .wr_open   (core_open),
    .wr_stop_n (1'b1),
    .wr_zero   (core_flush),
    .wr_valid  (rpt_word_valid),
    .wr_ready  (rpt_word_ready),
    .wr_data   (rpt_word),
    .rd_clk    (clk_fab),
    .rd_rst_n  (fab_link_rst_n),
    .rd_open   (fab_open),
    .rd_zero   (fab_zero),
    .rd_valid  (rpt_word_out_valid),
    .rd_ready  (rpt_word_out_ready),
    .rd_data   (rpt_word_out)
  );

  // report output register
  // A word that the stop hides at an edge where rpt_ready is 1 is dropped, as
  // the flush that follows drops the rest of its report.
  logic rpt_held;
  logic rpt_shown;
  logic rpt_load;
  logic rpt_clk;

  assign rpt_shown = rpt_held & fab_open;
  assign rpt_valid = rpt_shown & fab_stop_n;
  assign rpt_word_out_ready = ~rpt_shown | rpt_ready;
  assign rpt_load = rpt_word_out_valid & rpt_word_out_ready;

  always_ff @(posedge clk_fab or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      rpt_held <= 1'b0;
    end else if (!fab_open) begin
      rpt_held <= 1'b0;
    end else if (rpt_word_out_ready) begin
      rpt_held <= rpt_word_out_valid;
    end
  end

  each_clock_gate u_rpt_gate (
    .clk         (clk_fab),
    .enable      (rpt_load),
    .test_enable (test_mode),
    .gclk        (rpt_clk)
  );

  always_ff @(posedge rpt_clk or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= rpt_word_out;
    end
  end

  // no transfer on a closed side
  assert property (@(posedge clk_fab) !fab_open |-> !cmd_ready && !rpt_valid);
  assert property (@(posedge clk_core) !core_open |-> !cmd_word_valid && !rpt_word_ready);

endmodule
