module cmd_handoff_proof (
  input          clk,
  input          rst_pin_n,
  input          test_mode,
  input          flush,
  input          cmd_word_valid,
  input  [31:0]  cmd_word,
  input          rpt_word_ready,
  input  [31:0]  stored_chip,
  input          time_taken,
  input          attempt_ready,
  input          search_busy,
  input          peak_busy,
  input          finger_busy,
  input          expired_valid,
  input  [19:0]  expired,
  input          detect_valid,
  input  [274:0] detect,
  input          finger_event_valid,
  input  [19:0]  finger_event,
  input          symbol_clipped
);

  wire rst_n;
  wire attempt_valid;
  wire handed_over;

  // the command unit takes the core reset through its synchronizer, and the
  // bad run takes it straight from the pin instead, and must fail
`include "core_reset.svh"

  cmd_view view (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .flush              (flush),
    .cmd_word_valid     (cmd_word_valid),
    .cmd_word           (cmd_word),
    .rpt_word_ready     (rpt_word_ready),
    .stored_chip        (stored_chip),
    .time_taken         (time_taken),
    .attempt_ready      (attempt_ready),
    .search_busy        (search_busy),
    .peak_busy          (peak_busy),
    .finger_busy        (finger_busy),
    .expired_valid      (expired_valid),
    .expired            (expired),
    .detect_valid       (detect_valid),
    .detect             (detect),
    .finger_event_valid (finger_event_valid),
    .finger_event       (finger_event),
    .symbol_clipped     (symbol_clipped),
    .attempt_valid      (attempt_valid),
    .\dut.handed_over   (handed_over)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_pin_n);
    assume (!test_mode);
  end

  // handed_over as the mutant holds it, with no reset and from any start
  // value; the queue is empty in reset, so it takes 0 at the first edge
  reg mutant_handed_over;

  always @(posedge clk) begin
    mutant_handed_over <= attempt_valid && attempt_ready;
  end

  always @* begin
    if (rst_n) assert (mutant_handed_over == handed_over);
  end

endmodule
