module search_grid_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [31:0]  stored_chip,
  input  [31:0]  first_chip,
  input          ring_full,
  input          attempt_valid,
  input  [246:0] attempt,
  input          expired_ready,
  input          write_req,
  input  [1:0]   word_valid,
  input  [127:0] word,
  input          energy_pending,
  input  [1:0]   grid_held,
  input          handoff_ready
);

  localparam IDLE = 3'd0;

  wire [2:0] state;
  wire       next_grid;
  wire       attempt_ready;
  wire       handoff_valid;
  wire       handoff_grid;

  each_search dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .stored_chip    (stored_chip),
    .first_chip     (first_chip),
    .ring_full      (ring_full),
    .attempt_valid  (attempt_valid),
    .attempt        (attempt),
    .expired_ready  (expired_ready),
    .write_req      (write_req),
    .word_valid     (word_valid),
    .word           (word),
    .energy_pending (energy_pending),
    .grid_held      (grid_held),
    .handoff_ready  (handoff_ready),
    .attempt_ready  (attempt_ready),
    .handoff_valid  (handoff_valid),
    .handoff_grid   (handoff_grid),
    .state          (state),
    .next_grid      (next_grid)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // the bad run starts from any state, with no reset, and must fail
  always @* begin
`ifndef ANY_START
    if (!started) assume (!rst_n);
`endif
    assume (!test_mode);
  end

  // the hand-off slot always holds the grid that the next attempt leaves alone
  always @* begin
    if (rst_n) begin
      if (handoff_valid) assert (handoff_grid != next_grid);
      assert (attempt_ready == (state == IDLE && !grid_held[next_grid]));
    end
  end

endmodule
