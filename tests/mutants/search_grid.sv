module search_grid_proof (
`include "search_ports.svh"
);

  localparam IDLE = 3'd0;

  wire [2:0] state;
  wire       next_grid;
  wire       attempt_ready;
  wire       handoff_valid;
  wire       handoff_grid;

  each_search dut (
`include "search_inputs.svh"
    .attempt_ready  (attempt_ready),
    .handoff_valid  (handoff_valid),
    .handoff_grid   (handoff_grid),
    .state          (state),
    .next_grid      (next_grid)
  );

  // the bad run starts from any state, with no reset, and must fail
`ifndef ANY_START
`include "start_reset.svh"
`endif

  always @* begin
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
