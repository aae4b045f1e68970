module search_dump_proof (
`include "search_ports.svh"
);

  localparam DONE = 3'd6;

  wire       dump_valid;
  wire [8:0] dump_offset;
  wire       dump_first;
  wire       dump_grid;
  wire       handoff_valid;
  wire [7:0] segment;
  wire       grid;
  wire       next_grid;
  wire [2:0] state;
  wire       drain_start;
  wire       drain_active;
  wire       drain_wait;
  wire [4:0] drain_lane;
  wire [5:0] drain_pass;
  wire [9:0] drain_base;
  wire [9:0] drain_offset;

  each_search dut (
`include "search_inputs.svh"
    .dump_valid     (dump_valid),
    .dump_offset    (dump_offset),
    .dump_first     (dump_first),
    .dump_grid      (dump_grid),
    .handoff_valid  (handoff_valid),
    .segment        (segment),
    .grid           (grid),
    .next_grid      (next_grid),
    .state          (state),
    .drain_start    (drain_start),
    .drain_active   (drain_active),
    .drain_wait     (drain_wait),
    .drain_lane     (drain_lane),
    .drain_pass     (drain_pass),
    .drain_base     (drain_base),
    .drain_offset   (drain_offset)
  );

  // the bad run may start from any state without a reset, and must fail
`ifndef NO_START_RESET
`include "start_reset.svh"
`endif

  always @* begin
    assume (!test_mode);
  end

  // dump valid as the mutant drives it, with drain_active stuck at 1 where it
  // selects the drain steps
  reg mutant_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_valid <= 1'b0;
    end else if (drain_start) begin
      mutant_valid <= !drain_base[9];
    end else if (!drain_wait && drain_lane != 5'd17) begin
      mutant_valid <= drain_offset < 10'd511;
    end else begin
      mutant_valid <= 1'b0;
    end
  end

  // set by the first drain after reset
  reg drained;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (drain_start) begin
      drained <= 1'b1;
    end
  end

  // The extra dumps come only between reset and the first drain, as first
  // terms at offset 0 of grid 0 with no attempt handed off. That drain then
  // starts at offset 0 of grid 0 in segment 0, whose first dump is a first
  // term too and overwrites the word.
  always @* begin
    if (rst_n) begin
      if (!drained) begin
        assert (!drain_active && !drain_wait && drain_lane == 5'd0 && drain_base == 10'd0 && drain_offset == 10'd0);
        assert (drain_pass == 6'd0 && segment == 8'd0 && !grid && !next_grid && state != DONE && !handoff_valid);
      end
      if (drained) assert (drain_active || drain_lane == 5'd17);
      if (mutant_valid != dump_valid) assert (!drained && mutant_valid && dump_offset == 9'd0 && dump_first && !dump_grid);
    end
  end

endmodule
