module search_load_proof (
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

  localparam LOAD = 3'd1;
  localparam EXPIRE = 3'd3;
  localparam RUN = 3'd5;
  localparam IDLE = 3'd0;

  wire [2:0] state;
  wire       code_load;
  wire       code_save;
  wire       code_restore;
  wire       code_step;
  wire       in_stream;
  wire       feeding;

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
    .code_load      (code_load),
    .code_save      (code_save),
    .code_restore   (code_restore),
    .code_step      (code_step),
    .state          (state),
    .in_stream      (in_stream),
    .feeding        (feeding)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // the stream runs only in RUN, as the drain proof shows
  always @* begin
    if (!started) assume (!rst_n);
    assume (!test_mode);
    if (rst_n && state != RUN) assume (!feeding);
  end

  // Code load as the mutant drives it, with state[1] stuck at 0 in
  // 'state == LOAD', so that EXPIRE matches too. The bad run takes bit 2 stuck
  // at 1 instead, which matches RUN, and must fail.
`ifdef BIT_2_STUCK_AT_1
  wire mutant_load = {1'b1, state[1:0]} == LOAD;
`else
  wire mutant_load = {state[2], 1'b0, state[0]} == LOAD;
`endif

  // set by a load that the RTL does not make, cleared by the next load of
  // both
  reg stale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (code_load) begin
      stale <= 1'b0;
    end else if (mutant_load) begin
      stale <= 1'b1;
    end
  end

  // Until both load again, the code generator is not stepped, saved or
  // restored, and no pn bit enters the window with a valid chip.
  always @* begin
    if (rst_n) begin
      if (mutant_load != code_load) assert (state == EXPIRE);
      if (stale) assert (state == IDLE || state == LOAD || state == EXPIRE);
      if (stale || mutant_load != code_load) assert (!code_step && !code_save && !code_restore && !in_stream);
    end
  end

endmodule
