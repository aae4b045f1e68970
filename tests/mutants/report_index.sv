module report_index_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          flush,
  input          own_valid,
  input  [3:0]   own_kind,
  input  [7:0]   own_tag,
  input  [7:0]   own_code,
  input  [31:0]  stored_chip,
  input  [1:0]   waiting,
  input          search_busy,
  input          peak_busy,
  input          finger_busy,
  input          detect_valid,
  input  [274:0] detect,
  input          expired_valid,
  input  [19:0]  expired,
  input          finger_event_valid,
  input  [19:0]  finger_event,
  input          symbol_clipped,
  input          rpt_word_ready
);
  wire own_ready, detect_ready, expired_ready, finger_event_ready, rpt_word_valid;
  wire [31:0] rpt_word;
  wire active;
  wire [1:0] source;
  wire [4:0] index;

  each_cmd_report dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .flush(flush),
    .own_valid(own_valid), .own_ready(own_ready), .own_kind(own_kind), .own_tag(own_tag), .own_code(own_code),
    .stored_chip(stored_chip), .waiting(waiting), .search_busy(search_busy), .peak_busy(peak_busy),
    .finger_busy(finger_busy), .detect_valid(detect_valid), .detect_ready(detect_ready), .detect(detect),
    .expired_valid(expired_valid), .expired_ready(expired_ready), .expired(expired),
    .finger_event_valid(finger_event_valid), .finger_event_ready(finger_event_ready), .finger_event(finger_event),
    .symbol_clipped(symbol_clipped), .rpt_word_valid(rpt_word_valid), .rpt_word_ready(rpt_word_ready),
    .rpt_word(rpt_word), .active(active), .source(source), .index(index)
  );

`include "start_reset.svh"

  // The peak unit holds its offer until it is taken, and its count is the sum
  // of four path flags, so a detection has at most four paths and 18 words.
  // The default arm of the payload case, which mutant 4 of draw 3 changes, is
  // then reached only at index 0, where the header goes out instead. The bad
  // run lets the count reach 7 and must fail.
  reg held = 1'b0;
  reg [274:0] last_detect;
  always @(posedge clk) begin
    held <= rst_n && detect_valid && !detect_ready;
    last_detect <= detect;
  end

  wire [2:0] count = detect[258:256];
  wire [4:0] length = 5'd6 + 5'd3 * {2'd0, count};

  always @* begin
    assume (!test_mode);
`ifndef ANY_COUNT
    assume (count <= 3'd4);
`endif
    if (held) assume (detect_valid && detect == last_detect);
    if (rst_n && active && source == 2'd0) assert (held && detect_valid && index <= length);
    if (rst_n && source == 2'd0) assert (index <= 5'd18);
  end
endmodule
