module each_cmd_report
  import each_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,

  input  logic        own_valid,
  output logic        own_ready,
  input  logic [3:0]  own_kind,
  input  logic [7:0]  own_tag,
  input  logic [7:0]  own_code,

  input  logic [31:0] stored_chip,
  input  logic [1:0]  waiting,
  input  logic        search_busy,
  input  logic        peak_busy,
  input  logic        finger_busy,

  input  logic        detect_valid,
  output logic        detect_ready,
  input  detect_t     detect,
  input  logic        expired_valid,
  output logic        expired_ready,
  input  event_t      expired,
  input  logic        finger_event_valid,
  output logic        finger_event_ready,
  input  event_t      finger_event,

  input  logic        symbol_clipped,

  output logic        rpt_word_valid,
  input  logic        rpt_word_ready,
  output logic [31:0] rpt_word
);

  // own report slot, with the chip time taken when it loads: the current one
  // for a status, the one replaced for a time load
  logic        slot_valid;
  logic [3:0]  slot_kind;
  logic [7:0]  slot_tag;
  logic [7:0]  slot_code;
  logic [31:0] slot_chip;
  logic [15:0] slot_discarded;
  logic [14:0] slot_clipped;
  logic [4:0]  slot_flags;
  logic        slot_load;
  logic        slot_done;
  logic        slot_clk;
  logic [15:0] discarded;
  logic [14:0] clipped_count;

  assign own_ready = ~slot_valid;
  assign slot_load = own_valid & own_ready;

  each_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_mode),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kind <= '0;
      slot_tag <= '0;
      slot_code <= '0;
      slot_chip <= '0;
      slot_discarded <= '0;
      slot_clipped <= '0;
      slot_flags <= '0;
    end else begin
      slot_kind <= own_kind;
      slot_tag <= own_tag;
      slot_code <= own_code;
      slot_chip <= stored_chip;
      slot_discarded <= discarded;
      slot_clipped <= clipped_count;
      slot_flags <= {finger_busy, peak_busy, search_busy, waiting};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (slot_done) begin
      slot_valid <= 1'b0;
    end
  end

  // fixed priority: detection, expired, finger event, own report
  // detection goes first so that a busy or overrun report, raised as soon as
  // the finger engine takes the paths, cannot overtake its detection report
  typedef enum logic [1:0] {
    DETECT,
    EXPIRED,
    FINGER,
    OWN
  } source_t;

  logic    active;
  source_t source;
  logic [4:0] index;
  logic    final_word;
  logic    sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      source <= DETECT;
      index <= '0;
    end else if (flush) begin
      active <= 1'b0;
      source <= DETECT;
      index <= '0;
    end else if (!active) begin
      active <= detect_valid | expired_valid | finger_event_valid | slot_valid;
      index <= '0;
      if (detect_valid) begin
        source <= DETECT;
      end else if (expired_valid) begin
        source <= EXPIRED;
      end else if (finger_event_valid) begin
        source <= FINGER;
      end else begin
        source <= OWN;
      end
    end else if (rpt_word_valid && rpt_word_ready) begin
      if (final_word) begin
        active <= 1'b0;
      end else begin
        index <= index + 5'd1;
      end
    end
  end

  // packet of the selected source
  event_t      short_report;
  logic [3:0]  opcode;
  logic [4:0]  length;
  logic [7:0]  tag;
  logic [31:0] payload;

  assign short_report = source == EXPIRED ? expired : finger_event;

  always_comb begin
    opcode = RPT_DETECT;
    length = 5'd6 + 5'd3 * 5'(detect.count);
    tag = detect.tag;
    payload = '0;
    case (source)
      DETECT: begin
        case (index)
          5'd1: payload = {8'd0, detect.segments, 13'd0, detect.count};
          5'd2: payload = {8'd0, detect.threshold[23:0]};
          5'd3: payload = {20'd0, detect.threshold[35:24]};
          5'd4: payload = {8'd0, detect.noise[23:0]};
          5'd5: payload = {24'd0, detect.noise[31:24]};
          5'd6: payload = {8'd0, detect.cycles};
          5'd7: payload = {23'd0, detect.offset[0]};
          5'd8: payload = {8'd0, detect.energy[0][23:0]};
          5'd9: payload = {24'd0, detect.energy[0][31:24]};
          5'd10: payload = {23'd0, detect.offset[1]};
          5'd11: payload = {8'd0, detect.energy[1][23:0]};
          5'd12: payload = {24'd0, detect.energy[1][31:24]};
          5'd13: payload = {23'd0, detect.offset[2]};
          5'd14: payload = {8'd0, detect.energy[2][23:0]};
          5'd15: payload = {24'd0, detect.energy[2][31:24]};
          5'd16: payload = {23'd0, detect.offset[3]};
          5'd17: payload = {8'd0, detect.energy[3][23:0]};
          5'd18: payload = {24'd0, detect.energy[3][31:24]};
          default: payload = '0;
        endcase
      end
      EXPIRED, FINGER: begin
        opcode = short_report.kind;
        length = short_report.kind == RPT_EXPIRED ? 5'd1 : 5'd0;
        tag = short_report.tag;
        payload = {24'd0, short_report.value};
      end
      default: begin
        opcode = slot_kind;
        tag = slot_tag;
        case (slot_kind)
          RPT_ERROR: length = 5'd1;
          RPT_STATUS: length = 5'd4;
          RPT_TIME: length = 5'd2;
          default: length = 5'd0;
        endcase
        case (index)
          5'd1: payload = slot_kind == RPT_ERROR ? {24'd0, slot_code} : {8'd0, slot_chip[23:0]};
          5'd2: payload = {24'd0, slot_chip[31:24]};
          5'd3: payload = {1'b0, slot_clipped, slot_discarded};
          5'd4: payload = {27'd0, slot_flags};
          default: payload = '0;
        endcase
      end
    endcase
  end

  assign final_word = index == length;
  assign sent = rpt_word_valid & rpt_word_ready & final_word;
  assign rpt_word_valid = active;
  assign rpt_word = index == 5'd0 ? {1'b1, opcode, 5'd0, 1'b0, length, tag, 8'd0} : payload;

  // a source is released with the last word of its packet, or dropped during the flush
  assign detect_ready = flush | (sent && source == DETECT);
  assign expired_ready = flush | (sent && source == EXPIRED);
  assign finger_event_ready = flush | (sent && source == FINGER);
  assign slot_done = flush | (sent && source == OWN);

  // reports dropped by the flush, saturating
  logic [2:0]  dropped;
  logic [16:0] discarded_sum;
  logic        discard_load;
  logic        discard_clk;

  assign dropped = 3'(detect_valid) + 3'(expired_valid) + 3'(finger_event_valid) + 3'(slot_valid);
  assign discarded_sum = {1'b0, discarded} + 17'(dropped);
  assign discard_load = flush && dropped != 3'd0;

  each_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (discard_load),
    .test_enable (test_mode),
    .gclk        (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (discarded_sum[16]) begin
      discarded <= '1;
    end else begin
      discarded <= discarded_sum[15:0];
    end
  end

  // saturated symbols since the last status report, saturating; a status
  // report takes the count as its slot loads, and a symbol flagged in that
  // cycle starts the next count
  logic status_load;
  logic clipped_load;
  logic clipped_clk;

  assign status_load = slot_load && own_kind == RPT_STATUS;
  assign clipped_load = status_load | symbol_clipped;

  each_clock_gate u_clipped_gate (
    .clk         (clk),
    .enable      (clipped_load),
    .test_enable (test_mode),
    .gclk        (clipped_clk)
  );

  always_ff @(posedge clipped_clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_count <= '0;
    end else if (status_load) begin
      clipped_count <= 15'(symbol_clipped);
    end else if (clipped_count != '1) begin
      clipped_count <= clipped_count + 15'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) flush |=> !rpt_word_valid);

endmodule
