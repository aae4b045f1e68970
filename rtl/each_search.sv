module each_search
  import each_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [31:0]               stored_chip,
  input  logic [31:0]               first_chip,
  input  logic                      ring_full,
  input  logic                      attempt_valid,
  output logic                      attempt_ready,
  input  attempt_t                  attempt,
  output attempt_t                  current,
  output logic                      busy,
  output logic                      expired_valid,
  input  logic                      expired_ready,
  output event_t                    expired,
  input  logic                      write_req,
  output logic [1:0]                read_req,
  output logic [1:0][8:0]           read_addr,
  input  logic [1:0]                word_valid,
  input  logic [1:0][63:0]          word,
  output logic [1:0]                word_pop,
  output logic                      code_load,
  output logic                      code_save,
  output logic                      code_restore,
  output logic                      code_step,
  input  logic                      pn_i,
  input  logic                      pn_q,
  output logic [(LANES+3)/4-1:0]    lane_stall,
  output logic [31:0]               bcast_chip0,
  output logic [31:0]               bcast_chip1,
  output logic [HALF_LANES-1:0]     bcast_pn_i,
  output logic [HALF_LANES-1:0]     bcast_pn_q,
  output logic [HALF_LANES-1:0]     bcast_ant,
  output logic [HALF_LANES-1:0]     bcast_first,
  output logic [HALF_LANES-1:0]     bcast_last,
  output logic [HALF_LANES-1:0]     bcast_valid,
  output logic                      dump_shift,
  output logic                      dump_valid,
  output logic [8:0]                dump_offset,
  output logic                      dump_first,
  output logic                      dump_grid,
  input  logic                      energy_pending,
  input  logic [1:0]                grid_held,
  output logic                      handoff_valid,
  input  logic                      handoff_ready,
  output attempt_t                  handoff_attempt,
  output logic                      handoff_grid,
  output logic [23:0]               handoff_cycles
);

  localparam int PASSES = 2 * GROUPS;
  localparam int LAST_POSITION = 512 * GROUPS + HALF_LANES - 2;
  localparam int POSITION_BITS = $clog2(LAST_POSITION + 1);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PASS_BITS = $clog2(PASSES + 1);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int STALL_COPIES = (LANES + 3) / 4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CHECK,
    EXPIRE,
    WAIT,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic        grid;
  logic        next_grid;
  logic [7:0]  segment;
  logic [31:0] segment_base;
  logic        accept;
  logic        late;
  logic        run_go;
  logic        finish;
  logic        handoff_load;
  logic        stall;
  logic        advance;

  assign advance = !stall;

  // attempt intake
  // the grid toggles only when an attempt is handed off, so the grid of an
  // expired attempt is taken again by the next one.
  assign attempt_ready = state == IDLE && !grid_held[next_grid]
                         && !(handoff_valid && handoff_grid == next_grid);
  assign accept = attempt_valid && attempt_ready;

  // segment start tests, modulo 2^32
  logic [31:0] before_first;
  logic [31:0] past_guard;
  logic [31:0] span_stored;

  assign before_first = segment_base - first_chip;
  assign past_guard = segment_base + 32'd720 - stored_chip;
  assign span_stored = segment_base + 32'd511 - stored_chip;
  // once the ring is full, the guard test alone keeps the segment after F
  assign late = (before_first[31] && !ring_full) || past_guard[31];
  assign run_go = state == WAIT && span_stored[31];

  // attempt sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      grid <= 1'b0;
      next_grid <= 1'b0;
      segment <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LOAD;
            grid <= next_grid;
            segment <= '0;
          end
        end
        LOAD: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= late ? EXPIRE : WAIT;
        end
        EXPIRE: begin
          if (expired_ready) begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (run_go) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            state <= segment + 8'd1 == current.segments ? DONE : CHECK;
            segment <= segment + 8'd1;
          end
        end
        DONE: begin
          if (!handoff_valid) begin
            state <= IDLE;
            next_grid <= !grid;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE || handoff_valid;
  assign code_load = state == LOAD;
  assign expired_valid = state == EXPIRE;
  assign expired.kind = RPT_EXPIRED;
  assign expired.tag = current.tag;
  assign expired.value = segment;

  // held attempt
  logic current_clk;

  each_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      current <= attempt;
    end
  end

  // segment base and slowest segment
  logic        attempt_clk;
  logic [23:0] cycle_count;
  logic [23:0] max_cycles;

  each_clock_gate u_attempt_gate (
    .clk         (clk),
    .enable      (accept || finish),
    .test_enable (test_mode),
    .gclk        (attempt_clk)
  );

  always_ff @(posedge attempt_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_base <= '0;
      max_cycles <= '0;
    end else if (accept) begin
      segment_base <= attempt.window;
      max_cycles <= '0;
    end else begin
      segment_base <= segment_base + 32'd256;
      max_cycles <= cycle_count > max_cycles ? cycle_count : max_cycles;
    end
  end

  // segment cycle count, from the first search read to the last grid write
  logic counting;
  logic read_fired;
  logic count_clk;

  assign read_fired = (read_req[0] || read_req[1]) && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (run_go || finish) begin
      counting <= 1'b0;
    end else if (state == RUN && read_fired) begin
      counting <= 1'b1;
    end
  end

  each_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (run_go || counting || read_fired),
    .test_enable (test_mode),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (run_go) begin
      cycle_count <= '0;
    end else if (!counting) begin
      cycle_count <= 24'd1;
    end else if (cycle_count != '1) begin
      cycle_count <= cycle_count + 24'd1;
    end
  end

  // hand-off slot
  logic handoff_clk;

  assign handoff_load = state == DONE && !handoff_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else if (handoff_load) begin
      handoff_valid <= 1'b1;
    end else if (handoff_ready) begin
      handoff_valid <= 1'b0;
    end
  end

  each_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff_load),
    .test_enable (test_mode),
    .gclk        (handoff_clk)
  );

  always_ff @(posedge handoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_attempt <= '0;
      handoff_grid <= 1'b0;
      handoff_cycles <= '0;
    end else begin
      handoff_attempt <= current;
      handoff_grid <= grid;
      handoff_cycles <= max_cycles;
    end
  end

  // stream position at the broadcast root
  // three priming cycles let the first word of antenna 0 land before position 0.
  logic                     priming;
  logic [1:0]               prime_count;
  logic                     feeding;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-9:0] block;
  logic [7:0]               offset;
  logic                     in_stream;
  logic                     position_clk;

  assign block = position[POSITION_BITS-1:8];
  assign offset = position[7:0];
  assign in_stream = feeding && block < (POSITION_BITS-8)'(PASSES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      prime_count <= '0;
      feeding <= 1'b0;
    end else if (run_go) begin
      priming <= 1'b1;
      prime_count <= 2'd2;
      feeding <= 1'b0;
    end else if (advance) begin
      if (priming) begin
        prime_count <= prime_count - 2'd1;
        if (prime_count == 2'd0) begin
          priming <= 1'b0;
          feeding <= 1'b1;
        end
      end else if (feeding && position == POSITION_BITS'(LAST_POSITION)) begin
        feeding <= 1'b0;
      end
    end
  end

  each_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (run_go || (advance && feeding)),
    .test_enable (test_mode),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (run_go) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // code generator replay
  logic block_end;
  logic final_block;

  assign block_end = offset == 8'd255;
  assign final_block = block == (POSITION_BITS-8)'(PASSES - 1);
  assign code_save = advance && in_stream && block == 0 && offset == 8'd0;
  assign code_restore = advance && in_stream && block_end && !final_block;
  assign code_step = advance && in_stream && !(block_end && !final_block);

  // chip select for each antenna
  // pass 2g + a reads antenna a from chip W + 256 s + g L/2. Its tail runs into
  // the first L/2 - 1 positions of the next block, which reads the other antenna.
  logic [1:0]       main;
  logic [1:0]       tail;
  logic [1:0]       select;
  logic [1:0]       half;
  logic [1:0]       half_now;
  logic [1:0]       pass_end;
  logic [1:0][31:0] chip;
  logic             start_half;

  assign start_half = segment_base[0] ^ (HALF_LANES % 2 == 1 && block[1]);

  for (genvar a = 0; a < 2; a++) begin : g_select
    logic root_clk;

    assign main[a] = in_stream && block[0] == a;
    assign tail[a] = feeding && block != 0 && block[0] != a && offset < 8'(HALF_LANES - 1);
    assign select[a] = main[a] || tail[a];
    assign half_now[a] = main[a] && offset == 8'd0 ? start_half : half[a];
    assign pass_end[a] = tail[a] && offset == 8'(HALF_LANES - 2);
    assign word_pop[a] = advance && select[a] && (half_now[a] || pass_end[a]);
    assign chip[a] = half_now[a] ? word[a][63:32] : word[a][31:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half[a] <= 1'b0;
      end else if (advance && select[a]) begin
        half[a] <= !half_now[a];
      end
    end

    each_clock_gate u_root_gate (
      .clk         (clk),
      .enable      (advance && select[a]),
      .test_enable (test_mode),
      .gclk        (root_clk)
    );

    if (a == 0) begin : g_root0
      always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
          bcast_chip0 <= '0;
        end else begin
          bcast_chip0 <= chip[0];
        end
      end
    end else begin : g_root1
      always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
          bcast_chip1 <= '0;
        end else begin
          bcast_chip1 <= chip[1];
        end
      end
    end
  end

  // pn and pass windows, entry j for lane pair j
  logic window_clk;

  // the windows shift while a stream runs and until its last entry has left
  each_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance && (in_stream || bcast_valid != '0)),
    .test_enable (test_mode),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_pn_i <= '0;
      bcast_pn_q <= '0;
      bcast_ant <= '0;
      bcast_first <= '0;
      bcast_last <= '0;
      bcast_valid <= '0;
    end else begin
      bcast_pn_i <= {bcast_pn_i[HALF_LANES-2:0], pn_i};
      bcast_pn_q <= {bcast_pn_q[HALF_LANES-2:0], pn_q};
      bcast_ant <= {bcast_ant[HALF_LANES-2:0], block[0]};
      bcast_first <= {bcast_first[HALF_LANES-2:0], in_stream && offset == 8'd0};
      bcast_last <= {bcast_last[HALF_LANES-2:0], in_stream && block_end};
      bcast_valid <= {bcast_valid[HALF_LANES-2:0], in_stream};
    end
  end

  // search reads
  // a read is issued only while fewer than two words of its port are requested
  // and not yet taken by the chip select, so a landing word always has a place.
  logic [1:0]      request;
  logic [1:0]      request_next;
  logic [1:0][1:0] outstanding;

  for (genvar a = 0; a < 2; a++) begin : g_issue
    logic                  active;
    logic [GROUP_BITS-1:0] group;
    logic [9:0]            first_chip_pass;
    logic [9:0]            last_chip_pass;
    logic [8:0]            address;
    logic [8:0]            request_address;
    logic [9:0]            next_chip;
    logic                  pass_done;
    logic                  issue_clk;

    assign request[a] = advance && state == RUN && active
                        && (outstanding[a] != 2'd2 || word_pop[a]);
    assign request_next[a] = stall ? read_req[a] : request[a];
    assign next_chip = first_chip_pass + 10'(HALF_LANES);
    assign pass_done = address == last_chip_pass[9:1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_req[a] <= 1'b0;
        outstanding[a] <= '0;
        active <= 1'b0;
        group <= '0;
      end else begin
        read_req[a] <= request_next[a];
        outstanding[a] <= outstanding[a] + 2'(request[a]) - 2'(word_pop[a]);
        if (run_go) begin
          active <= 1'b1;
          group <= '0;
        end else if (request[a] && pass_done) begin
          group <= group + 1'b1;
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            active <= 1'b0;
          end
        end
      end
    end

    each_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (run_go || request[a]),
      .test_enable (test_mode),
      .gclk        (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_chip_pass <= '0;
        last_chip_pass <= '0;
        address <= '0;
        request_address <= '0;
      end else if (run_go) begin
        first_chip_pass <= segment_base[9:0];
        last_chip_pass <= segment_base[9:0] + 10'(254 + HALF_LANES);
        address <= segment_base[9:1];
      end else begin
        request_address <= address;
        if (pass_done) begin
          first_chip_pass <= next_chip;
          last_chip_pass <= last_chip_pass + 10'(HALF_LANES);
          address <= next_chip[9:1];
        end else begin
          address <= address + 9'd1;
        end
      end
    end

    assign read_addr[a] = request_address;
  end

  // stall, decided a cycle ahead and copied once for every four lanes
  logic stall_next;

  assign stall_next = write_req && (request_next[0] || request_next[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      lane_stall <= '0;
    end else begin
      stall <= stall_next;
      lane_stall <= {STALL_COPIES{stall_next}};
    end
  end

  // dump drain
  // the last lane pair loads its dump register one advance after its input
  // register shows the end of a pass. The drain then presents lane 0 and shifts
  // the chain west, one lane every two cycles.
  logic                 tail_close;
  logic                 drain_start;
  logic                 drain_active;
  logic                 drain_wait;
  logic [LANE_BITS-1:0] drain_lane;
  logic [PASS_BITS-1:0] drain_pass;
  logic [9:0]           drain_base;
  logic [9:0]           drain_offset;
  logic                 drain_clk;

  assign drain_start = advance && tail_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_close <= 1'b0;
    end else if (advance) begin
      tail_close <= bcast_last[HALF_LANES-1] && bcast_valid[HALF_LANES-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_wait <= 1'b0;
      drain_lane <= '0;
      drain_pass <= '0;
      dump_valid <= 1'b0;
      dump_shift <= 1'b0;
    end else begin
      dump_valid <= 1'b0;
      dump_shift <= 1'b0;
      if (run_go) begin
        drain_pass <= '0;
      end
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_wait <= 1'b1;
        drain_lane <= '0;
        dump_valid <= !drain_base[9];
        dump_shift <= 1'b1;
      end else if (drain_active) begin
        if (drain_wait) begin
          drain_wait <= 1'b0;
        end else if (drain_lane == LANE_BITS'(LANES - 1)) begin
          drain_active <= 1'b0;
          drain_pass <= drain_pass + 1'b1;
        end else begin
          drain_wait <= 1'b1;
          drain_lane <= drain_lane + 1'b1;
          dump_valid <= drain_offset < 10'd511;
          dump_shift <= 1'b1;
        end
      end
    end
  end

  each_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (run_go || drain_start || drain_active),
    .test_enable (test_mode),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_base <= '0;
      drain_offset <= '0;
    end else if (run_go) begin
      drain_base <= '0;
    end else if (drain_start) begin
      drain_offset <= drain_base;
    end else if (drain_active && !drain_wait) begin
      if (drain_lane == LANE_BITS'(LANES - 1)) begin
        drain_base <= drain_pass[0] ? drain_base + 10'(LANES) : drain_base;
      end else begin
        drain_offset <= drain_offset + 10'd1;
      end
    end
  end

  assign dump_offset = drain_offset[8:0];
  assign dump_first = segment == 8'd0 && !drain_pass[0];
  assign dump_grid = grid;

  // segment end, one cycle past the last dump and with every grid write done
  assign finish = state == RUN && drain_pass == PASS_BITS'(PASSES) && !drain_active
                  && !energy_pending;

  stream_hold : assert property (@(posedge clk) disable iff (!rst_n)
    stall |=> position == $past(position) && feeding == $past(feeding));

  stream_step : assert property (@(posedge clk) disable iff (!rst_n)
    feeding && !stall && position != POSITION_BITS'(LAST_POSITION)
    |=> position == $past(position) + 1'b1);

  word_landed_0 : assert property (@(posedge clk) disable iff (!rst_n)
    select[0] && !stall |-> word_valid[0]);

  word_landed_1 : assert property (@(posedge clk) disable iff (!rst_n)
    select[1] && !stall |-> word_valid[1]);

  segment_clean : assert property (@(posedge clk) disable iff (!rst_n)
    run_go |-> outstanding == '0 && word_valid == 2'b00 && !drain_active);

  drain_apart : assert property (@(posedge clk) disable iff (!rst_n)
    drain_start |-> !drain_active);

endmodule
