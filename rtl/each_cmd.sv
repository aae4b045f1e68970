module each_cmd
  import each_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,

  input  logic        cmd_word_valid,
  output logic        cmd_word_ready,
  input  logic [31:0] cmd_word,

  output logic        rpt_word_valid,
  input  logic        rpt_word_ready,
  output logic [31:0] rpt_word,

  input  logic [31:0] stored_chip,
  output logic        time_load,
  output logic [31:0] time_value,
  input  logic        time_taken,

  output logic        attempt_valid,
  input  logic        attempt_ready,
  output attempt_t    attempt,

  input  logic        search_busy,
  input  logic        peak_busy,
  input  logic        finger_busy,

  input  logic        expired_valid,
  output logic        expired_ready,
  input  event_t      expired,
  input  logic        detect_valid,
  output logic        detect_ready,
  input  detect_t     detect,
  input  logic        finger_event_valid,
  output logic        finger_event_ready,
  input  event_t      finger_event,

  input  logic        symbol_clipped,
  output logic        symmetric
);

  // attempt queue
  logic       push;
  attempt_t   incoming;
  logic       pop;
  logic [1:0] waiting;
  logic       head;
  logic       tail;
  logic       queue_full;
  logic       handed_over;
  logic       idle;

  attempt_t [1:0] slots;

  assign pop = attempt_valid & attempt_ready;
  assign tail = head ^ waiting[0];
  assign queue_full = waiting == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      head <= 1'b0;
      handed_over <= 1'b0;
    end else begin
      waiting <= waiting + 2'(push) - 2'(pop);
      head <= head ^ pop;
      handed_over <= pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : u_slot
    logic slot_clk;

    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == 1'(i)),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slots[i] <= '0;
      end else begin
        slots[i] <= incoming;
      end
    end
  end

  assign attempt_valid = waiting != 2'd0;
  assign attempt = slots[head];

  // the searcher may raise busy one cycle after it takes the head, so the
  // cycle after a hand-over does not count as idle
  assign idle = waiting == 2'd0 && !handed_over && !search_busy && !peak_busy && !finger_busy;

  // packets in
  logic       own_valid;
  logic       own_ready;
  logic [3:0] own_kind;
  logic [7:0] own_tag;
  logic [7:0] own_code;

  each_cmd_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .flush          (flush),
    .cmd_word_valid (cmd_word_valid),
    .cmd_word_ready (cmd_word_ready),
    .cmd_word       (cmd_word),
    .stored_chip    (stored_chip),
    .queue_full     (queue_full),
    .idle           (idle),
    .time_taken     (time_taken),
    .push           (push),
    .incoming       (incoming),
    .time_load      (time_load),
    .time_value     (time_value),
    .own_valid      (own_valid),
    .own_ready      (own_ready),
    .own_kind       (own_kind),
    .own_tag        (own_tag),
    .own_code       (own_code),
    .symmetric      (symmetric)
  );

  // reports out
  each_cmd_report u_report (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .flush              (flush),
    .own_valid          (own_valid),
    .own_ready          (own_ready),
    .own_kind           (own_kind),
    .own_tag            (own_tag),
    .own_code           (own_code),
    .stored_chip        (stored_chip),
    .waiting            (waiting),
    .search_busy        (search_busy),
    .peak_busy          (peak_busy),
    .finger_busy        (finger_busy),
    .detect_valid       (detect_valid),
    .detect_ready       (detect_ready),
    .detect             (detect),
    .expired_valid      (expired_valid),
    .expired_ready      (expired_ready),
    .expired            (expired),
    .finger_event_valid (finger_event_valid),
    .finger_event_ready (finger_event_ready),
    .finger_event       (finger_event),
    .symbol_clipped     (symbol_clipped),
    .rpt_word_valid     (rpt_word_valid),
    .rpt_word_ready     (rpt_word_ready),
    .rpt_word           (rpt_word)
  );

  assert property (@(posedge clk) disable iff (!rst_n) waiting <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_full));

endmodule
