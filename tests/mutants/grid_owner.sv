module grid_owner_proof (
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
  input  [35:0]  dump_data,
  input  [63:0]  grid_rdata,
  input          detect_ready,
  input          paths_ready,
  input          free_handoff_valid,
  input          free_handoff_grid
);

  localparam IDLE = 3'd0;
  localparam RUN = 3'd5;
  localparam SCAN = 3'd1;

  wire         dump_valid;
  wire [8:0]   dump_offset;
  wire         dump_first;
  wire         dump_grid;
  wire         energy_pending;
  wire [1:0]   grid_held;
  wire         handoff_valid;
  wire         handoff_ready;
  wire [246:0] handoff_attempt;
  wire         handoff_grid;
  wire [23:0]  handoff_cycles;
  wire [2:0]   search_state;
  wire         search_grid;
  wire         drain_active;

  each_search search (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .stored_chip     (stored_chip),
    .first_chip      (first_chip),
    .ring_full       (ring_full),
    .attempt_valid   (attempt_valid),
    .attempt         (attempt),
    .expired_ready   (expired_ready),
    .write_req       (write_req),
    .word_valid      (word_valid),
    .word            (word),
    .dump_valid      (dump_valid),
    .dump_offset     (dump_offset),
    .dump_first      (dump_first),
    .dump_grid       (dump_grid),
    .energy_pending  (energy_pending),
    .grid_held       (grid_held),
    .handoff_valid   (handoff_valid),
    .handoff_ready   (handoff_ready),
    .handoff_attempt (handoff_attempt),
    .handoff_grid    (handoff_grid),
    .handoff_cycles  (handoff_cycles),
    .state           (search_state),
    .grid            (search_grid),
    .drain_active    (drain_active)
  );

  wire [1:0] energy_req;
  wire       input_valid;
  wire       product_valid;
  wire       energy_valid;
  wire       write_pending;
  wire       input_grid;
  wire       product_grid;
  wire       energy_grid;
  wire       write_grid;

  each_energy energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .dump_valid    (dump_valid),
    .dump_i        (dump_data[17:0]),
    .dump_q        (dump_data[35:18]),
    .dump_offset   (dump_offset),
    .dump_first    (dump_first),
    .dump_grid     (dump_grid),
    .pending       (energy_pending),
    .grid_req      (energy_req),
    .grid_rdata    (grid_rdata),
    .input_valid   (input_valid),
    .product_valid (product_valid),
    .energy_valid  (energy_valid),
    .write_pending (write_pending),
    .input_grid    (input_grid),
    .product_grid  (product_grid),
    .energy_grid   (energy_grid),
    .write_grid    (write_grid)
  );

  // the bad run lets the peak unit take hand-offs that the searcher did not
  // make, and must fail
`ifdef FREE_HANDOFF
  wire peak_handoff_valid = free_handoff_valid;
  wire peak_handoff_grid = free_handoff_grid;
`else
  wire peak_handoff_valid = handoff_valid;
  wire peak_handoff_grid = handoff_grid;
`endif

  wire [1:0] peak_req;
  wire [2:0] peak_state;
  wire       peak_grid;
  wire       reading;
  wire [1:0] returning;
  wire [8:0] read_offset;
  wire       sample_valid;
  wire [8:0] sample_offset;

  each_peak peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .handoff_valid   (peak_handoff_valid),
    .handoff_ready   (handoff_ready),
    .handoff_attempt (handoff_attempt),
    .handoff_grid    (peak_handoff_grid),
    .handoff_cycles  (handoff_cycles),
    .grid_held       (grid_held),
    .grid_req        (peak_req),
    .grid_rdata      (grid_rdata),
    .detect_ready    (detect_ready),
    .paths_ready     (paths_ready),
    .state           (peak_state),
    .grid            (peak_grid),
    .reading         (reading),
    .returning       (returning),
    .read_offset     (read_offset),
    .sample_valid    (sample_valid),
    .sample_offset   (sample_offset)
  );

`include "start_reset.svh"

  // dumps come only from an active drain, and the drain runs only in RUN, as
  // the drain proof shows
  always @* begin
    assume (!test_mode);
    if (rst_n && dump_valid) assume (drain_active);
    if (rst_n && search_state != RUN) assume (!drain_active);
  end

  wire [9:0] taken = {1'b0, sample_offset} + {9'd0, returning[0]} + {9'd0, returning[1]} + {9'd0, sample_valid};

  always @* begin
    if (rst_n) begin
      // the peak unit holds the grid it scans, and only that one
      if (peak_state != SCAN) assert (!reading && returning == 2'b00 && !sample_valid && read_offset == 9'd0
                                      && sample_offset == 9'd0);
      if (peak_state == SCAN && reading) assert (taken == {1'b0, read_offset});
      if (peak_state == SCAN && !reading) assert (taken == 10'd512 && read_offset == 9'd0);
      assert (grid_held == (reading ? (peak_grid ? 2'b10 : 2'b01) : 2'b00));

      // the searcher works on a grid that is neither held nor handed off
      if (search_state != IDLE) assert (!grid_held[search_grid] && !(handoff_valid && handoff_grid == search_grid));

      // every term in the energy unit belongs to the searcher's grid in RUN
      if (input_valid || product_valid || energy_valid || write_pending) assert (energy_pending);
      if (input_valid) assert (search_state == RUN && input_grid == search_grid);
      if (product_valid) assert (search_state == RUN && product_grid == search_grid);
      if (energy_valid) assert (search_state == RUN && energy_grid == search_grid);
      if (write_pending) assert (search_state == RUN && write_grid == search_grid);

      // one owner per grid
      assert ((energy_req & peak_req) == 2'b00);
    end
  end

endmodule
