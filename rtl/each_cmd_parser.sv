module each_cmd_parser
  import each_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,

  input  logic        cmd_word_valid,
  output logic        cmd_word_ready,
  input  logic [31:0] cmd_word,

  input  logic [31:0] stored_chip,
  input  logic        queue_full,
  input  logic        idle,
  input  logic        time_taken,

  output logic        push,
  output attempt_t    incoming,

  output logic        time_load,
  output logic [31:0] time_value,

  output logic        own_valid,
  input  logic        own_ready,
  output logic [3:0]  own_kind,
  output logic [7:0]  own_tag,
  output logic [7:0]  own_code,

  output logic        symmetric
);

  typedef struct packed {
    logic        symmetric;
    logic [7:0]  factor;
    logic [3:0]  noise_shift;
    logic [7:0]  hdr_walsh;
    logic [3:0]  hdr_sf_log2;
    logic [11:0] hdr_count;
    logic [7:0]  data_walsh;
    logic [3:0]  data_sf_log2;
    logic [11:0] data_count;
    logic [4:0]  scale;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    symmetric:    1'b0,
    factor:       8'h30,
    noise_shift:  4'd2,
    hdr_walsh:    8'd1,
    hdr_sf_log2:  4'd6,
    hdr_count:    12'd4,
    data_walsh:   8'd2,
    data_sf_log2: 4'd5,
    data_count:   12'd8,
    scale:        5'd16
  };

  typedef enum logic {
    HEADER,
    PAYLOAD
  } state_t;

  state_t     state;
  logic [3:0] opcode;
  logic [7:0] tag;
  logic [7:0] load_tag;
  logic [4:0] length;
  logic [3:0] index;
  logic       settings_bad;

  // incoming header
  logic       is_header;
  logic [3:0] word_opcode;
  logic [5:0] word_length;
  logic [7:0] word_tag;
  logic       known;
  logic       length_ok;

  assign is_header = cmd_word[31];
  assign word_opcode = cmd_word[30:27];
  assign word_length = cmd_word[21:16];
  assign word_tag = cmd_word[15:8];

  always_comb begin
    known = 1'b1;
    length_ok = 1'b0;
    case (word_opcode)
      CMD_CONFIG:  length_ok = word_length >= 6'd1 && word_length <= 6'd16;
      CMD_TIME:    length_ok = word_length == 6'd2;
      CMD_ATTEMPT: length_ok = word_length == 6'd8;
      CMD_STATUS:  length_ok = word_length == 6'd0;
      default:     known = 1'b0;
    endcase
  end

  // configuration word applied to the working copy
  settings_t settings;
  settings_t shadow;
  settings_t shadow_next;
  logic      word_bad;
  logic      sf_ok;

  assign sf_ok = cmd_word[11:8] >= 4'd2 && cmd_word[11:8] <= 4'd8;

  always_comb begin
    shadow_next = shadow;
    word_bad = 1'b0;
    case (cmd_word[30:24])
      7'd0: begin
        shadow_next.factor = cmd_word[7:0];
        shadow_next.noise_shift = cmd_word[11:8];
      end
      7'd1: begin
        if (sf_ok) begin
          shadow_next.hdr_walsh = cmd_word[7:0];
          shadow_next.hdr_sf_log2 = cmd_word[11:8];
          shadow_next.hdr_count = cmd_word[23:12];
        end else begin
          word_bad = 1'b1;
        end
      end
      7'd2: begin
        if (sf_ok) begin
          shadow_next.data_walsh = cmd_word[7:0];
          shadow_next.data_sf_log2 = cmd_word[11:8];
          shadow_next.data_count = cmd_word[23:12];
        end else begin
          word_bad = 1'b1;
        end
      end
      7'd3: begin
        shadow_next.scale = cmd_word[4:0];
        shadow_next.symmetric = cmd_word[8];
      end
      default: begin
        word_bad = 1'b1;
      end
    endcase
  end

  // packet assembly registers
  logic [31:0] window;
  logic [7:0]  segments;
  logic [19:0] header_start;
  logic [31:0] header_chip;
  logic        field_bad;
  logic [41:0] lc_mask;
  logic [41:0] lc_state;

  // outcome of a completed packet
  logic [31:0] ahead;
  logic        too_far;
  logic        odd;

  assign ahead = header_chip - stored_chip;
  assign too_far = $signed(ahead) > $signed(32'h0010_0000);
  assign odd = window[0];

  // word handling
  logic last;
  logic take;
  logic open;
  logic advance;
  logic complete;
  logic cut;

  assign last = {1'b0, index} == length - 5'd1;

  always_comb begin
    take = 1'b0;
    open = 1'b0;
    advance = 1'b0;
    complete = 1'b0;
    cut = 1'b0;
    own_valid = 1'b0;
    own_kind = RPT_ERROR;
    own_tag = tag;
    own_code = 8'd0;

    // the command FIFO offers no word while the core side is flushed
    if (cmd_word_valid && !time_load) begin
      if (state == HEADER) begin
        if (!is_header) begin
          take = 1'b1;
        end else if (known && length_ok && word_length != 6'd0) begin
          take = 1'b1;
          open = 1'b1;
        end else begin
          take = own_ready;
          own_valid = own_ready;
          own_tag = word_tag;
          if (!known) begin
            own_code = ERR_OPCODE;
          end else if (!length_ok) begin
            own_code = ERR_LENGTH;
          end else begin
            own_kind = RPT_STATUS;
          end
        end
      end else if (is_header) begin
        // the header is taken again from the HEADER state in the next cycle
        cut = own_ready;
        own_valid = own_ready;
        own_code = ERR_LENGTH;
      end else if (!last) begin
        take = 1'b1;
        advance = 1'b1;
      end else begin
        complete = own_ready && !(opcode == CMD_ATTEMPT && queue_full);
        take = complete;
        case (opcode)
          CMD_CONFIG: begin
            own_valid = complete && (settings_bad || word_bad);
            own_code = ERR_FIELD;
          end
          CMD_TIME: begin
            own_valid = complete && (odd || !idle);
            own_code = odd ? ERR_ODD : ERR_BUSY;
          end
          default: begin
            own_valid = complete && (field_bad || too_far);
            own_kind = field_bad ? RPT_ERROR : RPT_RANGE;
            own_code = ERR_FIELD;
          end
        endcase
      end
    end

    if (time_taken) begin
      own_valid = 1'b1;
      own_kind = RPT_TIME;
      own_tag = load_tag;
    end
  end

  assign cmd_word_ready = take;

  // parser state
  logic packet_clk;

  each_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (flush || open || advance || complete || cut),
    .test_enable (test_mode),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      opcode <= '0;
      tag <= '0;
      length <= '0;
      index <= '0;
      settings_bad <= 1'b0;
    end else if (flush) begin
      state <= HEADER;
      opcode <= '0;
      tag <= '0;
      length <= '0;
      index <= '0;
      settings_bad <= 1'b0;
    end else if (open) begin
      state <= PAYLOAD;
      opcode <= word_opcode;
      tag <= word_tag;
      length <= word_length[4:0];
      index <= '0;
      settings_bad <= 1'b0;
    end else if (advance) begin
      index <= index + 4'd1;
      settings_bad <= settings_bad | (opcode == CMD_CONFIG && word_bad);
    end else if (complete || cut) begin
      state <= HEADER;
    end
  end

  // configuration, committed when the packet completes
  logic payload_take;
  logic commit;
  logic shadow_load;
  logic shadow_clk;
  logic settings_clk;

  assign payload_take = advance | complete;
  assign commit = complete && opcode == CMD_CONFIG;
  assign shadow_load = (open && word_opcode == CMD_CONFIG) || (advance && opcode == CMD_CONFIG);

  each_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (test_mode),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SETTINGS_RESET;
    end else if (open) begin
      shadow <= settings;
    end else begin
      shadow <= shadow_next;
    end
  end

  each_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (test_mode),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= SETTINGS_RESET;
    end else begin
      settings <= shadow_next;
    end
  end

  // the soft-symbol range applies to the decoder at once, not per attempt
  assign symmetric = settings.symmetric;

  // time load and attempt words
  logic fields;
  logic [6:0] field_load;
  logic [6:0] field_clk;

  assign fields = payload_take && opcode != CMD_CONFIG;

  for (genvar i = 0; i < 7; i++) begin : u_field_gate
    assign field_load[i] = fields && index == 4'(i);

    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_load[i]),
      .test_enable (test_mode),
      .gclk        (field_clk[i])
    );
  end

  always_ff @(posedge field_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window[23:0] <= '0;
    end else begin
      window[23:0] <= cmd_word[23:0];
    end
  end

  always_ff @(posedge field_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      window[31:24] <= '0;
    end else begin
      window[31:24] <= cmd_word[7:0];
    end
  end

  always_ff @(posedge field_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      segments <= '0;
      header_start <= '0;
      header_chip <= '0;
      field_bad <= 1'b0;
    end else begin
      segments <= cmd_word[27:20];
      header_start <= cmd_word[19:0];
      header_chip <= window + 32'(cmd_word[19:0]);
      field_bad <= cmd_word[27:20] == 8'd0 || cmd_word[19:0] < {4'd0, cmd_word[27:20], 8'd0};
    end
  end

  always_ff @(posedge field_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      lc_mask[20:0] <= '0;
    end else begin
      lc_mask[20:0] <= cmd_word[20:0];
    end
  end

  always_ff @(posedge field_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      lc_mask[41:21] <= '0;
    end else begin
      lc_mask[41:21] <= cmd_word[20:0];
    end
  end

  always_ff @(posedge field_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      lc_state[20:0] <= '0;
    end else begin
      lc_state[20:0] <= cmd_word[20:0];
    end
  end

  always_ff @(posedge field_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      lc_state[41:21] <= '0;
    end else begin
      lc_state[41:21] <= cmd_word[20:0];
    end
  end

  // An accepted time load is held until the capture unit takes it at a word
  // boundary, and the parser takes no word meanwhile. Its tag is kept apart
  // because a flush clears the packet fields but not the load.
  logic load_accept;

  assign load_accept = complete && opcode == CMD_TIME && !odd && idle;

  logic load_clk;

  each_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_accept || time_taken),
    .test_enable (test_mode),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load <= 1'b0;
      load_tag <= '0;
    end else if (load_accept) begin
      time_load <= 1'b1;
      load_tag <= tag;
    end else if (time_taken) begin
      time_load <= 1'b0;
    end
  end

  assign time_value = window;

  // accepted attempt with the settings in force
  assign push = complete && opcode == CMD_ATTEMPT && !field_bad && !too_far;

  always_comb begin
    incoming.tag = tag;
    incoming.window = window;
    incoming.segments = segments;
    incoming.header_start = header_start;
    incoming.lc_mask = lc_mask;
    incoming.lc_state = lc_state;
    incoming.si_state = cmd_word[14:0];
    incoming.sq_state = cmd_word[29:15];
    incoming.factor = settings.factor;
    incoming.noise_shift = settings.noise_shift;
    incoming.hdr_walsh = settings.hdr_walsh;
    incoming.hdr_sf_log2 = settings.hdr_sf_log2;
    incoming.hdr_count = settings.hdr_count;
    incoming.data_walsh = settings.data_walsh;
    incoming.data_sf_log2 = settings.data_sf_log2;
    incoming.data_count = settings.data_count;
    incoming.scale = settings.scale;
  end

  assert property (@(posedge clk) disable iff (!rst_n) push |-> !queue_full);
  assert property (@(posedge clk) disable iff (!rst_n) own_valid |-> own_ready);

endmodule
