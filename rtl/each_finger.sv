module each_finger
  import each_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [31:0]      stored_chip,
  input  logic             time_load,
  input  logic [31:0]      time_value,

  input  logic             paths_valid,
  output logic             paths_ready,
  input  paths_t           paths,
  output logic             busy,

  output logic             event_valid,
  input  logic             event_ready,
  output event_t           event_out,

  output attempt_t         attempt,
  output logic             code_load,
  output logic             code_step,
  input  logic             pn_i,
  input  logic             pn_q,

  output logic [1:0]       read_req,
  output logic [1:0][8:0]  read_addr,
  input  logic [1:0]       read_grant,
  input  logic [1:0]       read_valid,
  input  logic [1:0][63:0] read_data,

  output logic             sym_valid,
  input  logic             sym_ready,
  output logic [7:0]       sym_data,
  output logic             sym_first,
  output logic             sym_header,
  output logic             sym_last,

  output logic             symbol_clipped,
  input  logic             symmetric
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    FORWARD,
    CHECK,
    FETCH,
    ISSUE,
    DRAIN
  } state_t;

  state_t state;

  // holding register for the next attempt
  logic            hold_valid;
  logic [7:0]      hold_tag;
  logic [31:0]     hold_window;
  logic [19:0]     hold_header_start;
  logic [41:0]     hold_lc_mask;
  logic [41:0]     hold_lc_state;
  logic [14:0]     hold_si_state;
  logic [14:0]     hold_sq_state;
  logic [7:0]      hold_hdr_walsh;
  logic [3:0]      hold_hdr_sf_log2;
  logic [11:0]     hold_hdr_count;
  logic [7:0]      hold_data_walsh;
  logic [3:0]      hold_data_sf_log2;
  logic [11:0]     hold_data_count;
  logic [4:0]      hold_scale;
  logic [2:0]      hold_count;
  logic [3:0][8:0] hold_offset;
  logic            accept;
  logic            take;
  logic            hold_gclk;

  assign paths_ready = !hold_valid;
  assign accept = paths_valid && !hold_valid;
  assign take = (state == IDLE) && hold_valid && !event_valid;

  each_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_tag <= '0;
      hold_window <= '0;
      hold_header_start <= '0;
      hold_lc_mask <= '0;
      hold_lc_state <= '0;
      hold_si_state <= '0;
      hold_sq_state <= '0;
      hold_hdr_walsh <= '0;
      hold_hdr_sf_log2 <= '0;
      hold_hdr_count <= '0;
      hold_data_walsh <= '0;
      hold_data_sf_log2 <= '0;
      hold_data_count <= '0;
      hold_scale <= '0;
      hold_count <= '0;
      hold_offset <= '0;
    end else begin
      hold_tag <= paths.attempt.tag;
      hold_window <= paths.attempt.window;
      hold_header_start <= paths.attempt.header_start;
      hold_lc_mask <= paths.attempt.lc_mask;
      hold_lc_state <= paths.attempt.lc_state;
      hold_si_state <= paths.attempt.si_state;
      hold_sq_state <= paths.attempt.sq_state;
      hold_hdr_walsh <= paths.attempt.hdr_walsh;
      hold_hdr_sf_log2 <= paths.attempt.hdr_sf_log2;
      hold_hdr_count <= paths.attempt.hdr_count;
      hold_data_walsh <= paths.attempt.data_walsh;
      hold_data_sf_log2 <= paths.attempt.data_sf_log2;
      hold_data_count <= paths.attempt.data_count;
      hold_scale <= paths.attempt.scale;
      hold_count <= paths.count;
      hold_offset <= paths.offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end else if (take) begin
      hold_valid <= 1'b0;
    end
  end

  // attempt in the engine
  logic [7:0]      tag;
  logic [41:0]     lc_mask;
  logic [41:0]     lc_state;
  logic [14:0]     si_state;
  logic [14:0]     sq_state;
  logic [7:0]      hdr_walsh;
  logic [3:0]      hdr_sf_log2;
  logic [11:0]     hdr_count;
  logic [7:0]      data_walsh;
  logic [3:0]      data_sf_log2;
  logic [11:0]     data_count;
  logic [4:0]      scale;
  logic [2:0]      last_finger;
  logic [3:0]      path_used;
  logic [3:0][8:0] offset;
  logic            current_gclk;

  each_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (current_gclk)
  );

  always_ff @(posedge current_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      lc_mask <= '0;
      lc_state <= '0;
      si_state <= '0;
      sq_state <= '0;
      hdr_walsh <= '0;
      hdr_sf_log2 <= '0;
      hdr_count <= '0;
      data_walsh <= '0;
      data_sf_log2 <= '0;
      data_count <= '0;
      scale <= '0;
      last_finger <= '0;
      path_used <= '0;
      offset <= '0;
    end else begin
      tag <= hold_tag;
      lc_mask <= hold_lc_mask;
      lc_state <= hold_lc_state;
      si_state <= hold_si_state;
      sq_state <= hold_sq_state;
      hdr_walsh <= hold_hdr_walsh;
      hdr_sf_log2 <= hold_hdr_sf_log2;
      hdr_count <= hold_hdr_count;
      data_walsh <= hold_data_walsh;
      data_sf_log2 <= hold_data_sf_log2;
      data_count <= hold_data_count;
      scale <= hold_scale;
      offset <= hold_offset;
      case (hold_count)
        3'd1: begin
          last_finger <= 3'd1;
          path_used <= 4'b0001;
        end
        3'd2: begin
          last_finger <= 3'd3;
          path_used <= 4'b0011;
        end
        3'd3: begin
          last_finger <= 3'd5;
          path_used <= 4'b0111;
        end
        default: begin
          last_finger <= 3'd7;
          path_used <= 4'b1111;
        end
      endcase
    end
  end

  // fields the engine does not keep read as zero
  always_comb begin
    attempt = '0;
    attempt.tag = tag;
    attempt.lc_mask = lc_mask;
    attempt.lc_state = lc_state;
    attempt.si_state = si_state;
    attempt.sq_state = sq_state;
    attempt.hdr_walsh = hdr_walsh;
    attempt.hdr_sf_log2 = hdr_sf_log2;
    attempt.hdr_count = hdr_count;
    attempt.data_walsh = data_walsh;
    attempt.data_sf_log2 = data_sf_log2;
    attempt.data_count = data_count;
    attempt.scale = scale;
  end

  // chip under test, W + H0 + c
  logic [31:0] chip;
  logic [19:0] forward_left;
  logic        chip_done;
  logic        chip_gclk;
  logic        forward_gclk;

  each_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (take || chip_done),
    .test_enable (test_mode),
    .gclk        (chip_gclk)
  );

  always_ff @(posedge chip_gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else if (take) begin
      chip <= hold_window + 32'(hold_header_start);
    end else begin
      chip <= chip + 32'd1;
    end
  end

  each_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (take || state == FORWARD),
    .test_enable (test_mode),
    .gclk        (forward_gclk)
  );

  always_ff @(posedge forward_gclk or negedge rst_n) begin
    if (!rst_n) begin
      forward_left <= '0;
    end else if (take) begin
      forward_left <= hold_header_start;
    end else if (forward_left != 20'd0) begin
      forward_left <= forward_left - 20'd1;
    end
  end

  // chip-time tests, modulo 2^32
  logic [31:0] demod_end;
  logic        end_aged;
  logic [31:0] before_end;
  logic [31:0] stored_ahead;
  logic [31:0] overrun_margin;
  logic        header_early;
  logic        chip_stored;
  logic        overrun;

  assign before_end = chip - demod_end;
  assign stored_ahead = chip + 32'd256 - stored_chip;
  assign overrun_margin = chip + 32'd960 - stored_chip;
  assign header_early = before_end[31] && !end_aged;
  assign chip_stored = stored_ahead[31];
  assign overrun = overrun_margin[31];

  // frame position
  logic        part_header;
  logic [11:0] symbols_left;
  logic [7:0]  chip_index;
  logic        frame_first;
  logic [7:0]  walsh;
  logic [3:0]  sf_log2;
  logic [7:0]  sf_mask;
  logic        chip_last;
  logic        frame_empty;
  logic        last_of_frame;
  logic        room;
  logic        go;
  logic        frame_done;

  assign walsh = part_header ? hdr_walsh : data_walsh;
  assign sf_log2 = part_header ? hdr_sf_log2 : data_sf_log2;
  assign sf_mask = ~(8'hff << sf_log2);
  assign chip_last = chip_index == sf_mask;
  assign frame_empty = (hdr_count == 12'd0) && (data_count == 12'd0);
  assign last_of_frame = (symbols_left == 12'd1) && (!part_header || data_count == 12'd0);
  assign go = (state == CHECK) && !overrun && chip_stored && (!chip_last || room);
  assign frame_done = chip_done && chip_last && last_of_frame;

  logic position_gclk;

  each_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (state == START || chip_done),
    .test_enable (test_mode),
    .gclk        (position_gclk)
  );

  always_ff @(posedge position_gclk or negedge rst_n) begin
    if (!rst_n) begin
      part_header <= 1'b0;
      symbols_left <= '0;
      chip_index <= '0;
      frame_first <= 1'b0;
    end else if (state == START) begin
      part_header <= hdr_count != 12'd0;
      symbols_left <= (hdr_count != 12'd0) ? hdr_count : data_count;
      chip_index <= '0;
      frame_first <= 1'b1;
    end else begin
      if (!chip_last) begin
        chip_index <= chip_index + 8'd1;
      end else begin
        chip_index <= '0;
        frame_first <= 1'b0;
        if (symbols_left != 12'd1) begin
          symbols_left <= symbols_left - 12'd1;
        end else if (part_header) begin
          part_header <= 1'b0;
          symbols_left <= data_count;
        end
      end
    end
  end

  // sample positions of each path at this chip
  logic [3:0][10:0] half_chip;
  logic [3:0][8:0]  word_addr;
  logic [3:0]       odd;
  logic [3:0][8:0]  tag_addr;
  logic [3:0]       tag_valid;
  logic [3:0]       need;
  logic             tag_gclk;

  for (genvar p = 0; p < 4; p++) begin : g_path
    assign half_chip[p] = {chip[9:0], 1'b0} + {2'b00, offset[p]};
    assign word_addr[p] = half_chip[p][10:2];
    assign odd[p] = offset[p][0];
    assign need[p] = path_used[p] && (!tag_valid[p] || tag_addr[p] != word_addr[p]);
  end

  each_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (test_mode),
    .gclk        (tag_gclk)
  );

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_addr <= '0;
    end else begin
      tag_addr <= word_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (state == START) begin
      tag_valid <= '0;
    end else if (go) begin
      tag_valid <= path_used;
    end
  end

  // chip controls, fixed while its fingers issue
  logic       ctl_pn_i;
  logic       ctl_pn_q;
  logic       ctl_negate;
  logic       ctl_first;
  logic       ctl_last;
  logic       ctl_header;
  logic       ctl_frame_first;
  logic       ctl_frame_last;
  logic [3:0] ctl_late;
  logic       ctl_gclk;

  each_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (test_mode),
    .gclk        (ctl_gclk)
  );

  always_ff @(posedge ctl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_pn_i <= 1'b0;
      ctl_pn_q <= 1'b0;
      ctl_negate <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
      ctl_header <= 1'b0;
      ctl_frame_first <= 1'b0;
      ctl_frame_last <= 1'b0;
      ctl_late <= '0;
    end else begin
      ctl_pn_i <= pn_i;
      ctl_pn_q <= pn_q;
      ctl_negate <= ^(walsh & chip_index);
      ctl_first <= chip_index == 8'd0;
      ctl_last <= chip_last;
      ctl_header <= part_header;
      ctl_frame_first <= frame_first;
      ctl_frame_last <= last_of_frame;
      for (int p = 0; p < 4; p++) begin
        ctl_late[p] <= half_chip[p][1];
      end
    end
  end

  // buffer reads, antenna a on port a
  logic [1:0]       fetch_done;
  logic [1:0][15:0] fetch_sample;
  logic [2:0]       slot;
  logic             gap;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    each_finger_fetch u_fetch (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .start       (go),
      .need        (need),
      .addr        (word_addr),
      .odd         (odd),
      .done        (fetch_done[a]),
      .read_req    (read_req[a]),
      .read_addr   (read_addr[a]),
      .read_grant  (read_grant[a]),
      .read_valid  (read_valid[a]),
      .read_data   (read_data[a]),
      .sample_path (slot[2:1]),
      .sample_late (ctl_late[slot[2:1]]),
      .sample      (fetch_sample[a])
    );
  end

  // finger issue, one a cycle, with a gap after each on the last chip of a symbol
  logic issue;
  logic last_slot;

  assign issue = (state == ISSUE) && !gap;
  assign last_slot = slot == last_finger;
  assign chip_done = issue && last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      gap <= 1'b0;
    end else if (go) begin
      slot <= '0;
      gap <= 1'b0;
    end else if (gap) begin
      gap <= 1'b0;
      slot <= slot + 3'd1;
    end else if (issue && !last_slot) begin
      if (ctl_last) begin
        gap <= 1'b1;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  // sequencer
  logic [31:0] demod_end_next;
  logic        demod_end_load;
  logic        pipeline_idle;
  logic        combine_idle;
  logic        despread_valid;
  logic        accumulate_valid;

  assign pipeline_idle = combine_idle && !despread_valid && !accumulate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take && hold_count != 3'd0) begin
            state <= START;
          end
        end
        START: begin
          if (header_early || overrun || frame_empty) begin
            state <= IDLE;
          end else begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (forward_left <= 20'd1) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (overrun) begin
            state <= DRAIN;
          end else if (go) begin
            state <= (need != 4'd0) ? FETCH : ISSUE;
          end
        end
        FETCH: begin
          if (fetch_done == 2'b11) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (frame_done) begin
            state <= DRAIN;
          end else if (chip_done) begin
            state <= CHECK;
          end
        end
        DRAIN: begin
          if (pipeline_idle) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign code_load = (state == START) && !header_early && !overrun && !frame_empty;
  assign code_step = ((state == FORWARD) && forward_left != 20'd0) || chip_done;

  // demodulation end, D
  logic demod_end_gclk;

  assign demod_end_load = time_load
                       || ((state == START) && !header_early && !overrun && frame_empty)
                       || ((state == DRAIN) && pipeline_idle);
  assign demod_end_next = time_load ? time_value : stored_chip;

  each_clock_gate u_demod_end_gate (
    .clk         (clk),
    .enable      (demod_end_load),
    .test_enable (test_mode),
    .gclk        (demod_end_gclk)
  );

  always_ff @(posedge demod_end_gclk or negedge rst_n) begin
    if (!rst_n) begin
      demod_end <= '0;
    end else begin
      demod_end <= demod_end_next;
    end
  end

  // Once C - D exceeds 960 the busy test is dropped, because an attempt that
  // passes the overrun test then starts after D. C - D rises from 0 in steps
  // of 2, so the low 11 bits of the difference are enough.
  logic [10:0] end_span;

  assign end_span = stored_chip[10:0] - demod_end[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_aged <= 1'b0;
    end else if (demod_end_load) begin
      end_aged <= 1'b0;
    end else if (end_span > 11'd960) begin
      end_aged <= 1'b1;
    end
  end

  // busy and overrun reports
  logic       report;
  logic [3:0] report_kind;

  assign report = ((state == START) && (header_early || overrun)) || ((state == CHECK) && overrun);
  assign report_kind = ((state == START) && header_early) ? RPT_BUSY : RPT_OVERRUN;

  logic [3:0] event_kind;
  logic [7:0] event_tag;
  logic       event_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (report) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  each_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (report),
    .test_enable (test_mode),
    .gclk        (event_gclk)
  );

  always_ff @(posedge event_gclk or negedge rst_n) begin
    if (!rst_n) begin
      event_kind <= '0;
      event_tag <= '0;
    end else begin
      event_kind <= report_kind;
      event_tag <= tag;
    end
  end

  assign event_out = '{kind: event_kind, tag: event_tag, value: 8'd0};

  assign busy = hold_valid || state != IDLE || event_valid;

  // despread
  logic [2:0]        despread_finger;
  logic signed [7:0] despread_i;
  logic signed [7:0] despread_q;
  logic              despread_pn_i;
  logic              despread_pn_q;
  logic              despread_negate;
  logic              despread_first;
  logic              despread_last;
  logic              despread_final;
  logic [2:0]        despread_flags;
  logic [15:0]       issue_sample;
  logic              despread_gclk;

  assign issue_sample = fetch_sample[slot[0]];

  each_clock_gate u_despread_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gclk        (despread_gclk)
  );

  always_ff @(posedge despread_gclk or negedge rst_n) begin
    if (!rst_n) begin
      despread_finger <= '0;
      despread_i <= '0;
      despread_q <= '0;
      despread_pn_i <= 1'b0;
      despread_pn_q <= 1'b0;
      despread_negate <= 1'b0;
      despread_first <= 1'b0;
      despread_last <= 1'b0;
      despread_final <= 1'b0;
      despread_flags <= '0;
    end else begin
      despread_finger <= slot;
      despread_i <= issue_sample[7:0];
      despread_q <= issue_sample[15:8];
      despread_pn_i <= ctl_pn_i;
      despread_pn_q <= ctl_pn_q;
      despread_negate <= ctl_negate;
      despread_first <= ctl_first;
      despread_last <= ctl_last;
      despread_final <= last_slot;
      despread_flags <= {ctl_header, ctl_frame_first, ctl_frame_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_valid <= 1'b0;
    end else begin
      despread_valid <= issue;
    end
  end

  // despread terms take ten bits, since I = Q = -128 with both PN bits set gives 256
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;
  logic signed [9:0] term_i;
  logic signed [9:0] term_q;

  assign sample_i = 10'(despread_i);
  assign sample_q = 10'(despread_q);
  assign term_i = (despread_pn_i ? -sample_i : sample_i) + (despread_pn_q ? -sample_q : sample_q);
  assign term_q = (despread_pn_i ? -sample_q : sample_q) + (despread_pn_q ? sample_i : -sample_i);

  logic [2:0]        accumulate_finger;
  logic signed [9:0] accumulate_i;
  logic signed [9:0] accumulate_q;
  logic              accumulate_negate;
  logic              accumulate_first;
  logic              accumulate_last;
  logic              accumulate_final;
  logic [2:0]        accumulate_flags;
  logic              accumulate_gclk;

  each_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (despread_valid),
    .test_enable (test_mode),
    .gclk        (accumulate_gclk)
  );

  always_ff @(posedge accumulate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_finger <= '0;
      accumulate_i <= '0;
      accumulate_q <= '0;
      accumulate_negate <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      accumulate_final <= 1'b0;
      accumulate_flags <= '0;
    end else begin
      accumulate_finger <= despread_finger;
      accumulate_i <= term_i;
      accumulate_q <= term_q;
      accumulate_negate <= despread_negate;
      accumulate_first <= despread_first;
      accumulate_last <= despread_last;
      accumulate_final <= despread_final;
      accumulate_flags <= despread_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= despread_valid;
    end
  end

  // pilot and channel sums, one bank entry a finger
  logic [7:0][16:0] pilot_i;
  logic [7:0][16:0] pilot_q;
  logic [7:0][16:0] channel_i;
  logic [7:0][16:0] channel_q;
  logic [7:0]       bank_gclk;

  logic signed [16:0] term_pilot_i;
  logic signed [16:0] term_pilot_q;
  logic signed [16:0] term_channel_i;
  logic signed [16:0] term_channel_q;
  logic signed [16:0] next_pilot_i;
  logic signed [16:0] next_pilot_q;
  logic signed [16:0] next_channel_i;
  logic signed [16:0] next_channel_q;

  assign term_pilot_i = 17'(accumulate_i);
  assign term_pilot_q = 17'(accumulate_q);
  assign term_channel_i = accumulate_negate ? -term_pilot_i : term_pilot_i;
  assign term_channel_q = accumulate_negate ? -term_pilot_q : term_pilot_q;

  always_comb begin
    if (accumulate_first) begin
      next_pilot_i = term_pilot_i;
      next_pilot_q = term_pilot_q;
      next_channel_i = term_channel_i;
      next_channel_q = term_channel_q;
    end else begin
      next_pilot_i = $signed(pilot_i[accumulate_finger]) + term_pilot_i;
      next_pilot_q = $signed(pilot_q[accumulate_finger]) + term_pilot_q;
      next_channel_i = $signed(channel_i[accumulate_finger]) + term_channel_i;
      next_channel_q = $signed(channel_q[accumulate_finger]) + term_channel_q;
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_bank
    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulate_valid && accumulate_finger == 3'(f)),
      .test_enable (test_mode),
      .gclk        (bank_gclk[f])
    );

    logic [16:0] entry_pilot_i;
    logic [16:0] entry_pilot_q;
    logic [16:0] entry_channel_i;
    logic [16:0] entry_channel_q;

    always_ff @(posedge bank_gclk[f] or negedge rst_n) begin
      if (!rst_n) begin
        entry_pilot_i <= '0;
        entry_pilot_q <= '0;
        entry_channel_i <= '0;
        entry_channel_q <= '0;
      end else begin
        entry_pilot_i <= next_pilot_i;
        entry_pilot_q <= next_pilot_q;
        entry_channel_i <= next_channel_i;
        entry_channel_q <= next_channel_q;
      end
    end

    assign pilot_i[f] = entry_pilot_i;
    assign pilot_q[f] = entry_pilot_q;
    assign channel_i[f] = entry_channel_i;
    assign channel_q[f] = entry_channel_q;
  end

  // combining, rounding and the output queue
  each_finger_combine u_combine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .finger_valid  (accumulate_valid && accumulate_last),
    .finger_pi     (next_pilot_i),
    .finger_pq     (next_pilot_q),
    .finger_di     (next_channel_i),
    .finger_dq     (next_channel_q),
    .finger_first  (accumulate_finger == 3'd0),
    .finger_final  (accumulate_final),
    .symbol_header (accumulate_flags[2]),
    .symbol_first  (accumulate_flags[1]),
    .symbol_last   (accumulate_flags[0]),
    .scale         (scale),
    .symmetric     (symmetric),
    .reserve       (go && chip_last),
    .room          (room),
    .idle          (combine_idle),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_first     (sym_first),
    .sym_header    (sym_header),
    .sym_last      (sym_last),
    .clipped       (symbol_clipped)
  );

  report_not_lost : assert property (@(posedge clk) disable iff (!rst_n)
    report |-> !event_valid);

  fetch_before_issue : assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> fetch_done == 2'b11);

endmodule
