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

  // flush, asserted by either reset pin and released in each domain
  logic flush_pin_n;
  logic fab_flush_n;
  logic core_flush_n;
  logic fab_open_n;
  logic core_open_n;

  assign flush_pin_n = rst_core_pin_n & rst_fab_pin_n;

  each_reset_sync u_fab_flush (
    .clk       (clk_fab),
    .rst_in_n  (flush_pin_n),
    .test_mode (test_mode),
    .rst_out_n (fab_flush_n)
  );

  each_reset_sync u_core_flush (
    .clk       (clk_core),
    .rst_in_n  (flush_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_flush_n)
  );

  // the two synchronizers of a side can resolve a release one cycle apart,
  // so each side stays closed until both its reset and its flush are released
  assign fab_open_n = fab_rst_n & fab_flush_n;
  assign core_open_n = core_rst_n & core_flush_n;
  assign core_flush = ~core_flush_n;

  // command words, fabric to core
  logic cmd_room;

  each_async_fifo #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_cmd_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_fab),
    .wr_rst_n  (fab_open_n),
    .wr_valid  (cmd_valid),
    .wr_ready  (cmd_room),
    .wr_data   (cmd_data),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_open_n),
    .rd_valid  (cmd_word_valid),
    .rd_ready  (cmd_word_ready),
    .rd_data   (cmd_word)
  );

  // cmd_ready is the registered full flag gated by the release, because a
  // register of its own would rise one edge after the release, and the first
  // edge after the release must already take a word
  assign cmd_ready = cmd_room & fab_open_n;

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
    .wr_rst_n  (core_open_n),
    .wr_valid  (rpt_word_valid),
    .wr_ready  (rpt_word_ready),
    .wr_data   (rpt_word),
    .rd_clk    (clk_fab),
    .rd_rst_n  (fab_open_n),
    .rd_valid  (rpt_word_out_valid),
    .rd_ready  (rpt_word_out_ready),
    .rd_data   (rpt_word_out)
  );

  // report output register
  logic rpt_load;
  logic rpt_clk;

  assign rpt_word_out_ready = ~rpt_valid | rpt_ready;
  assign rpt_load = rpt_word_out_valid & rpt_word_out_ready;

  always_ff @(posedge clk_fab or negedge fab_open_n) begin
    if (!fab_open_n) begin
      rpt_valid <= 1'b0;
    end else if (rpt_word_out_ready) begin
      rpt_valid <= rpt_word_out_valid;
    end
  end

  each_clock_gate u_rpt_gate (
    .clk         (clk_fab),
    .enable      (rpt_load),
    .test_enable (test_mode),
    .gclk        (rpt_clk)
  );

  always_ff @(posedge rpt_clk or negedge fab_open_n) begin
    if (!fab_open_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= rpt_word_out;
    end
  end

  assert property (@(posedge clk_fab) !fab_open_n |-> !cmd_ready && !rpt_valid);

endmodule
