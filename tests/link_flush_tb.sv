module link_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int REOPEN_FAB_CYCLES = 10;
  localparam int REOPEN_CORE_CYCLES = 8;
  localparam int CLOSE_EDGES = 3;
  localparam int REPORT_LIMIT = 10;
  localparam longint FAB_PERIOD_PS = 10000;
  localparam realtime TAKE_MARGIN = 1.0;
  localparam int SWEEP_EDGES_BEFORE = 4;
  localparam int SWEEP_EDGES_AFTER = 8;
  localparam realtime SWEEP_CORE_RESET = 5.0;
  localparam realtime SWEEP_FAB_RESET = 30.0;
  localparam realtime SWEEP_FAB_LEAD = 0.2;
  localparam int SWEEP_FAB_WORDS = 16;

  logic clk_core;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [7:0] smp_ant0_i = '0;
  logic [7:0] smp_ant0_q = '0;
  logic [7:0] smp_ant1_i = '0;
  logic [7:0] smp_ant1_q = '0;

  logic sym_valid;
  logic sym_ready = 1'b1;
  logic [7:0] sym_data;
  logic sym_first;
  logic sym_header;
  logic sym_last;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = '0;

  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [31:0] rpt_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  revelstoke_each dut (.*);

  // The card controller is reset by rst_fab_n. With clear_at_once it clears
  // cmd_valid, cmd_data and rpt_ready as the pin falls, at any phase of
  // clk_fab, as a controller whose registers take the pin as an asynchronous
  // reset does; otherwise it clears them 1 ns after the next clk_fab edge.
  bit clear_at_once = 1'b0;

  // directed traffic of the sweeps (1 and 2), its next word
  int directed = 0;
  int directed_number = 0;

  // run settings
  int events = 300;
  int sweep_phases = 4;
  int unsigned seed = 1;
  bit checking = 1'b0;

  // clocks, the fabric clock at a phase of the seed
  // A low phase of clk_fab is stretched by fab_stretch, which the sweeps use
  // to set the phase of a clk_fab edge within the clk_core cycle.
  realtime core_rise = -1.0;
  realtime fab_rise = -1.0;
  realtime fab_stretch = 0.0;

  initial begin
    realtime low;
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_phases=%d", sweep_phases));
    void'($urandom(seed));
    #($urandom_range(9999) * 1ps);
    forever begin
      low = FAB_PERIOD / 2 + fab_stretch;
      fab_stretch = 0.0;
      #(low) clk_fab = 1'b1;
      #(FAB_PERIOD / 2) clk_fab = 1'b0;
    end
  end

  // core clock from +period_ns, and the reopening bound at that period
  core_clock u_core_clock (.clk(clk_core));

  real core_period;
  real reopen_bound = 0.0;

  initial begin : period
    core_period = core_clock_pkg::period_ns();
    reopen_bound = REOPEN_FAB_CYCLES * FAB_PERIOD + REOPEN_CORE_CYCLES * core_period;
    $display("core period %0.3f ns, link reopening within %0.3f ns", core_period, reopen_bound);
  end

  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_fab) fab_rise = $realtime;

  // state of each domain, which may change only on that domain's rising
  // clock edge while its reset pin is high
  int core_faults = 0;
  int fab_faults = 0;

  task automatic off_edge(string what, bit fab_side);
    if (!checking) return;
    if (fab_side) begin
      if (!rst_fab_n || (clk_fab && fab_rise == $realtime)) return;
      fab_faults++;
      if (fab_faults <= REPORT_LIMIT) $display("%t: %s changed off the rising edges of clk_fab", $realtime, what);
    end else begin
      if (!rst_core_n || (clk_core && core_rise == $realtime)) return;
      core_faults++;
      if (core_faults <= REPORT_LIMIT) $display("%t: %s changed off the rising edges of clk_core", $realtime, what);
    end
  endtask

  always @({dut.u_cmd.u_parser.state, dut.u_cmd.u_parser.opcode, dut.u_cmd.u_parser.tag,
            dut.u_cmd.u_parser.length, dut.u_cmd.u_parser.index, dut.u_cmd.u_parser.settings_bad})
    off_edge("the command parser", 1'b0);

  always @({dut.u_cmd.u_parser.settings, dut.u_cmd.u_parser.shadow})
    off_edge("the configuration", 1'b0);

  always @({dut.u_cmd.waiting, dut.u_cmd.head, dut.u_cmd.slots})
    off_edge("the attempt queue", 1'b0);

  always @({dut.u_cmd.u_report.active, dut.u_cmd.u_report.source, dut.u_cmd.u_report.index,
            dut.u_cmd.u_report.slot_valid, dut.u_cmd.u_report.discarded})
    off_edge("the report formatter", 1'b0);

  always @({dut.u_link.u_cmd_fifo.rd_bin, dut.u_link.u_cmd_fifo.rd_gray, dut.u_link.u_cmd_fifo.rd_empty,
            dut.u_link.u_cmd_fifo.u_wr_gray_sync.stage1, dut.u_link.u_cmd_fifo.u_wr_gray_sync.q})
    off_edge("the command FIFO read side", 1'b0);

  always @({dut.u_link.u_rpt_fifo.wr_bin, dut.u_link.u_rpt_fifo.wr_gray, dut.u_link.u_rpt_fifo.wr_full,
            dut.u_link.u_rpt_fifo.u_rd_gray_sync.stage1, dut.u_link.u_rpt_fifo.u_rd_gray_sync.q,
            dut.u_link.u_rpt_fifo.words})
    off_edge("the report FIFO write side", 1'b0);

  always @({dut.u_link.u_cmd_fifo.wr_bin, dut.u_link.u_cmd_fifo.wr_gray, dut.u_link.u_cmd_fifo.wr_full,
            dut.u_link.u_cmd_fifo.u_rd_gray_sync.stage1, dut.u_link.u_cmd_fifo.u_rd_gray_sync.q,
            dut.u_link.u_cmd_fifo.words})
    off_edge("the command FIFO write side", 1'b1);

  always @({dut.u_link.u_rpt_fifo.rd_bin, dut.u_link.u_rpt_fifo.rd_gray, dut.u_link.u_rpt_fifo.rd_empty,
            dut.u_link.u_rpt_fifo.u_wr_gray_sync.stage1, dut.u_link.u_rpt_fifo.u_wr_gray_sync.q})
    off_edge("the report FIFO read side", 1'b1);

  always @({cmd_ready, rpt_valid, rpt_data})
    off_edge("cmd_ready, rpt_valid or rpt_data", 1'b1);

  // pointers as the other side takes them: while the other side runs, a
  // pointer that its synchronizer took at its last edge moves by one Gray
  // step at most
  int step_faults = 0;

  task automatic gray_step(string what, bit running, bit taking, logic [4:0] from_value, logic [4:0] to_value);
    if (!checking || !running || !taking || $countones(from_value ^ to_value) <= 1) return;
    step_faults++;
    if (step_faults <= REPORT_LIMIT)
      $display("%t: the %s pointer moved from %b to %b while the other side took it", $realtime, what, from_value, to_value);
  endtask

  logic [3:0] cmd_write_taken;
  logic [3:0] cmd_write_last = '0;
  bit cmd_write_taking = 1'b0;

  always @(posedge clk_core) cmd_write_taken <= dut.u_link.u_cmd_fifo.wr_gray;
  always @(negedge clk_core) cmd_write_taking = dut.u_link.u_cmd_fifo.u_wr_gray_sync.stage1 === cmd_write_taken;
  always @(dut.u_link.u_cmd_fifo.wr_gray) begin
    gray_step("command write", rst_core_n, cmd_write_taking, 5'(cmd_write_last), 5'(dut.u_link.u_cmd_fifo.wr_gray));
    cmd_write_last = dut.u_link.u_cmd_fifo.wr_gray;
  end

  logic [3:0] cmd_read_taken;
  logic [3:0] cmd_read_last = '0;
  bit cmd_read_taking = 1'b0;

  always @(posedge clk_fab) cmd_read_taken <= dut.u_link.u_cmd_fifo.rd_gray;
  always @(negedge clk_fab) cmd_read_taking = dut.u_link.u_cmd_fifo.u_rd_gray_sync.stage1 === cmd_read_taken;
  always @(dut.u_link.u_cmd_fifo.rd_gray) begin
    gray_step("command read", rst_fab_n, cmd_read_taking, 5'(cmd_read_last), 5'(dut.u_link.u_cmd_fifo.rd_gray));
    cmd_read_last = dut.u_link.u_cmd_fifo.rd_gray;
  end

  logic [4:0] rpt_write_taken;
  logic [4:0] rpt_write_last = '0;
  bit rpt_write_taking = 1'b0;

  always @(posedge clk_fab) rpt_write_taken <= dut.u_link.u_rpt_fifo.wr_gray;
  always @(negedge clk_fab) rpt_write_taking = dut.u_link.u_rpt_fifo.u_wr_gray_sync.stage1 === rpt_write_taken;
  always @(dut.u_link.u_rpt_fifo.wr_gray) begin
    gray_step("report write", rst_fab_n, rpt_write_taking, rpt_write_last, dut.u_link.u_rpt_fifo.wr_gray);
    rpt_write_last = dut.u_link.u_rpt_fifo.wr_gray;
  end

  logic [4:0] rpt_read_taken;
  logic [4:0] rpt_read_last = '0;
  bit rpt_read_taking = 1'b0;

  always @(posedge clk_core) rpt_read_taken <= dut.u_link.u_rpt_fifo.rd_gray;
  always @(negedge clk_core) rpt_read_taking = dut.u_link.u_rpt_fifo.u_rd_gray_sync.stage1 === rpt_read_taken;
  always @(dut.u_link.u_rpt_fifo.rd_gray) begin
    gray_step("report read", rst_core_n, rpt_read_taking, rpt_read_last, dut.u_link.u_rpt_fifo.rd_gray);
    rpt_read_last = dut.u_link.u_rpt_fifo.rd_gray;
  end

  // the fabric side zeroes only after its synchronizer has shown the request
  // flop clear at that edge and the three before it
  int zero_faults = 0;
  int zeroings = 0;
  logic [2:0] request_seen_before = '0;

  always @(posedge clk_fab) begin
    if (checking && !scan_mode && dut.u_link.u_flush.fab_zero) begin
      zeroings++;
      if (dut.u_link.u_flush.request_seen || request_seen_before != 3'b000) begin
        zero_faults++;
        if (zero_faults <= REPORT_LIMIT)
          $display("%t: the fabric side zeroed with the request seen at one of the last four edges", $realtime);
      end
    end
    request_seen_before <= {request_seen_before[1:0], dut.u_link.u_flush.request_seen};
  end

  // closing and reopening of the link at the ports
  int port_faults = 0;
  int core_fall_edges = CLOSE_EDGES;
  int quiet_edges = 0;
  realtime release_time = 0.0;
  realtime previous_fab_rise = 0.0;
  realtime reopen_latest = 0.0;
  bit link_open = 1'b0;

  task automatic port_fault(string text);
    port_faults++;
    if (port_faults <= REPORT_LIMIT) $display("%t: %s", $realtime, text);
  endtask

  // a reset pin that moves in the very step of a clock edge may be seen on
  // either side of it, so that edge is not judged
  realtime pin_time = -1.0;

  always @(rst_core_n or rst_fab_n) pin_time = $realtime;
  always @(negedge rst_core_n) core_fall_edges = 0;
  always @(negedge rst_core_n or negedge rst_fab_n) link_open = 1'b0;

  // The link is closed from the fourth clk_fab edge after a core reset, and
  // at once with the fabric reset, until both resets have ended. The cmd_ready
  // seen at an edge was set at the edge before. That edge must lie within the
  // reopening bound after the later pin rose, a time that a count of clk_fab
  // edges would match only at the worst phase.
  always @(posedge clk_fab) begin
    if (checking && !link_open && rst_core_n && rst_fab_n && quiet_edges >= 2) begin
      if (cmd_ready) begin
        link_open = 1'b1;
        if (previous_fab_rise - release_time > reopen_latest) reopen_latest = previous_fab_rise - release_time;
      end else if ($realtime - release_time > reopen_bound) begin
        port_fault($sformatf("the link is still closed %0.3f ns (%0d clk_fab edges) after the resets ended",
                             previous_fab_rise - release_time, quiet_edges));
        link_open = 1'b1;
      end
    end else if (checking && !link_open && core_fall_edges >= CLOSE_EDGES && pin_time != $realtime
                 && (cmd_ready || rpt_valid)) begin
      port_fault("cmd_ready or rpt_valid is 1 while the link must be closed");
    end
    if (core_fall_edges < CLOSE_EDGES) core_fall_edges++;
    quiet_edges++;
    previous_fab_rise = $realtime;
  end

  always @(negedge rst_core_n or negedge rst_fab_n) quiet_edges = 0;
  always @(posedge rst_core_n or posedge rst_fab_n) begin
    quiet_edges = 0;
    release_time = $realtime;
  end

  // latest clk_fab edge at which cmd_ready rose
  realtime ready_rise = -1.0;
  bit ready_last = 1'b0;

  always @(posedge clk_fab) begin
    if (cmd_ready === 1'b1 && !ready_last) ready_rise = $realtime;
    ready_last = cmd_ready === 1'b1;
  end

  // command words from the port to the parser
  // Every word that the command FIFO hands out must have been taken at the
  // port, in order. A core reset discards the words in the FIFO and those
  // taken after it until the link has reopened (from the fourth clk_fab edge
  // on), so none of these may reach the parser once it is out of reset.
  typedef struct {
    logic [31:0] word;
    int epoch;
    bit stale;
    bit late;
    realtime taken;
  } taken_word_t;

  taken_word_t taken_words[$];
  int core_epoch = 0;
  bit core_stale = 1'b0;
  int stale_edges = 0;
  realtime core_fall_time = -1.0;
  realtime fab_fall_time = -1.0;
  int reset_faults = 0;
  int order_faults = 0;
  int parser_words = 0;
  int late_words = 0;

  task automatic reset_fault(string text);
    reset_faults++;
    if (reset_faults <= REPORT_LIMIT) $display("%t: %s", $realtime, text);
  endtask

  task automatic order_fault(string text);
    order_faults++;
    if (order_faults <= REPORT_LIMIT) $display("%t: %s", $realtime, text);
  endtask

  always @(negedge rst_core_n) begin
    core_epoch++;
    core_stale = 1'b1;
    stale_edges = 0;
    core_fall_time = $realtime;
  end

  bit offered_at_fall = 1'b0;
  logic [31:0] word_at_fall = '0;

  always @(negedge rst_fab_n) begin
    fab_fall_time = $realtime;
    offered_at_fall = cmd_valid === 1'b1;
    word_at_fall = cmd_data;
    if (clear_at_once) begin
      if (directed != 0 && cmd_valid === 1'b1) directed_number++;
      cmd_valid = 1'b0;
      cmd_data = '0;
      rpt_ready = 1'b0;
    end
  end

  // The FIFO's transfer flop may see cmd_ready and cmd_valid fall with the
  // fabric reset later than the card controller does, so the word offered as
  // the pin fell may enter the FIFO, whole, at the first edge within
  // TAKE_MARGIN of that fall, also where the controller has already cleared
  // it and where the pin has risen again before that edge. No other word may.
  always @(posedge clk_fab) begin
    stale_edges++;
    if (core_stale && stale_edges > CLOSE_EDGES && cmd_ready === 1'b1) core_stale = 1'b0;
    if (checking) begin
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
        taken_words.push_back('{cmd_data, core_epoch, core_stale, 1'b0, $realtime});
      else if (offered_at_fall && $realtime - fab_fall_time < TAKE_MARGIN)
        taken_words.push_back('{word_at_fall, core_epoch, core_stale, 1'b1, $realtime});
    end
  end

  // a word that may stand for more than one taken word is judged against all
  // of them, and the earliest is the one consumed
  task automatic parser_read(logic [31:0] word, bit judged);
    int found = -1;
    bit allowed = 1'b0;
    foreach (taken_words[i]) begin
      if (taken_words[i].word === word) begin
        if (found < 0) found = i;
        if (!taken_words[i].stale && taken_words[i].epoch == core_epoch) allowed = 1'b1;
      end
    end
    if (found < 0) begin
      order_fault($sformatf("the command FIFO handed out %h, which the port did not take after the words before it", word));
      return;
    end
    if (judged) begin
      parser_words++;
      if (taken_words[found].late) late_words++;
      if (!allowed && taken_words[found].epoch != core_epoch)
        reset_fault($sformatf("command word %h taken at %t, before the core reset at %t, reached the parser after it",
                             word, taken_words[found].taken, core_fall_time));
      else if (!allowed)
        reset_fault($sformatf("command word %h taken at %t, after the core reset at %t and before the link reopened, reached the parser",
                             word, taken_words[found].taken, core_fall_time));
    end
    repeat (found + 1) void'(taken_words.pop_front());
  endtask

  // A handshake while the core reset is in force reaches no parser state,
  // and the FIFO's transfer flop may or may not record it, so the word may
  // come again; such a read is not the parser's.
  always @(posedge clk_core)
    if (checking && dut.cmd_word_valid === 1'b1 && dut.cmd_word_ready === 1'b1 && dut.core_rst_n === 1'b1)
      parser_read(dut.cmd_word, pin_time != $realtime);

  // report words from the formatter to the port
  // Every word handed out at the port must be the oldest word that the
  // formatter put into the report FIFO and that was not handed out before.
  // A flush empties the FIFO, so the words still in it at a zeroing of the
  // fabric side, or at the link reset, are dropped; no other word may be lost,
  // repeated, changed or put in. A word that the formatter offers in the very
  // step of a core reset pin change may or may not be put in.
  typedef struct {
    logic [31:0] word;
    bit maybe;
  } report_word_t;

  report_word_t report_words[$];
  int report_faults = 0;
  int reports_out = 0;
  int reports_dropped = 0;

  task automatic report_fault(string text);
    report_faults++;
    if (report_faults <= REPORT_LIMIT) $display("%t: %s", $realtime, text);
  endtask

  always @(posedge clk_core)
    if (checking && dut.rpt_word_valid === 1'b1 && dut.rpt_word_ready === 1'b1)
      report_words.push_back('{dut.rpt_word, pin_time == $realtime});

  always @(posedge clk_fab) begin
    if (checking && rpt_valid === 1'b1 && rpt_ready === 1'b1 && pin_time != $realtime) begin
      while (report_words.size() > 0 && report_words[0].maybe && report_words[0].word !== rpt_data)
        void'(report_words.pop_front());
      if (report_words.size() == 0) begin
        report_fault($sformatf("report word %h handed out, which the formatter did not put into the FIFO", rpt_data));
      end else if (report_words[0].word !== rpt_data) begin
        report_fault($sformatf("report word %h handed out where %h, the oldest word not yet handed out, was due",
                               rpt_data, report_words[0].word));
        void'(report_words.pop_front());
      end else begin
        reports_out++;
        void'(report_words.pop_front());
      end
    end
    if (dut.u_link.u_flush.fab_zero === 1'b1) begin
      reports_dropped += report_words.size();
      report_words.delete();
    end
  end

  always @(negedge dut.u_link.fab_link_rst_n) begin
    reports_dropped += report_words.size();
    report_words.delete();
  end

  // command traffic: configuration, status, time load and attempt packets,
  // dropped at a fabric reset as the card controller does
  int packets = 0;
  logic [31:0] packet[$];
  bit random_traffic = 1'b0;

  function automatic logic [31:0] header(logic [3:0] opcode, int length, logic [7:0] tag);
    return {1'b1, opcode, 5'd0, 1'b0, 5'(length), tag, 8'd0};
  endfunction

  task automatic next_packet();
    int kind = $urandom_range(9);
    logic [7:0] tag = 8'(packets);
    int length;
    packet.delete();
    if (kind < 4) begin
      length = $urandom_range(4, 1);
      packet.push_back(header(each_pkg::CMD_CONFIG, length, tag));
      for (int i = 0; i < length; i++) begin
        case ($urandom_range(3))
          0: packet.push_back({1'b0, 7'd0, 12'd0, 4'($urandom_range(4)), 8'($urandom)});
          1: packet.push_back({1'b0, 7'd1, 12'($urandom_range(8)), 4'($urandom_range(8, 2)), 8'($urandom)});
          2: packet.push_back({1'b0, 7'd2, 12'($urandom_range(8)), 4'($urandom_range(9, 1)), 8'($urandom)});
          default: packet.push_back({1'b0, 7'd3, 19'd0, 5'($urandom)});
        endcase
      end
    end else if (kind < 6) begin
      packet.push_back(header(each_pkg::CMD_STATUS, 0, tag));
    end else if (kind < 7) begin
      packet.push_back(header(each_pkg::CMD_TIME, 2, tag));
      packet.push_back(32'h0000_0800);
      packet.push_back(32'h0000_0000);
    end else begin
      // the window base lies 1,000 chips before chip 0, so the searcher gives
      // an expired report at once and the queue keeps moving
      packet.push_back(header(each_pkg::CMD_ATTEMPT, 8, tag));
      packet.push_back(32'h00ff_fc18);
      packet.push_back(32'h0000_00ff);
      packet.push_back({4'd0, 8'd1, 20'd256});
      for (int i = 0; i < 4; i++) packet.push_back({11'd0, 21'($urandom)});
      packet.push_back({2'd0, 15'($urandom), 15'($urandom)});
    end
    packets++;
  endtask

  initial begin : traffic
    int gap;
    bit taken;
    wait (random_traffic);
    forever begin
      @(posedge clk_fab);
      taken = cmd_valid && cmd_ready;
      #1;
      if (!rst_fab_n) begin
        packet.delete();
        cmd_valid = 1'b0;
        if (clear_at_once) cmd_data = '0;
        continue;
      end
      if (taken) begin
        void'(packet.pop_front());
        cmd_valid = 1'b0;
      end
      if (packet.size() == 0) begin
        gap = $urandom_range(3);
        repeat (gap) @(posedge clk_fab);
        #1;
        if (!rst_fab_n) continue;
        next_packet();
      end
      cmd_valid = $urandom_range(7) != 0;
      cmd_data = packet[0];
    end
  end

  always @(posedge clk_fab) begin
    #1;
    rpt_ready = (rst_fab_n || !clear_at_once) && $urandom_range(3) != 0;
  end

  // the traffic must reach the flops of this case
  int pushes = 0;
  int commits = 0;
  int cut_packets = 0;
  int fab_resets = 0;
  int core_resets = 0;

  always @(posedge clk_core) begin
    if (random_traffic && dut.u_cmd.u_parser.push) pushes++;
    if (random_traffic && dut.u_cmd.u_parser.commit) commits++;
  end

  always @(negedge rst_fab_n) if (random_traffic && dut.u_cmd.u_parser.state != 0) cut_packets++;

  // reset pulses at any phase of both clocks, short and long, of one domain
  // or of both
  task automatic reset_pulse();
    int choice = $urandom_range(9);
    realtime length = $urandom_range(1, 3) == 1 ? $urandom_range(25000, 500) * 1ps
                                                 : $urandom_range(400000, 25000) * 1ps;
    clear_at_once = $urandom_range(1);
    if (choice < 6) begin
      fab_resets++;
      rst_fab_n = 1'b0;
      #(length);
      rst_fab_n = 1'b1;
    end else if (choice < 9) begin
      core_resets++;
      rst_core_n = 1'b0;
      #(length);
      rst_core_n = 1'b1;
    end else begin
      fab_resets++;
      core_resets++;
      rst_fab_n = 1'b0;
      #($urandom_range(20000) * 1ps);
      rst_core_n = 1'b0;
      #(length);
      rst_core_n = 1'b1;
      #($urandom_range(20000) * 1ps);
      rst_fab_n = 1'b1;
    end
  endtask

  // directed traffic of unique words, one offered at every clk_fab edge:
  // configuration packets of one word (factor 8), or plain words that the
  // parser takes and drops
  function automatic logic [31:0] directed_word(int number);
    logic [31:0] word;
    int packet_number = number / 2;
    if (directed == 2) return {1'b0, 7'h7f, 24'(number)};
    if (number % 2 != 0) return {1'b0, 7'd0, 12'(packet_number), 12'h008};
    word = header(each_pkg::CMD_CONFIG, 1, 8'(packet_number));
    word[7:0] = 8'(packet_number >> 8);
    return word;
  endfunction

  initial begin : directed_traffic
    bit taken;
    forever begin
      @(posedge clk_fab);
      if (directed == 0) continue;
      taken = cmd_valid && cmd_ready;
      #1;
      if (directed == 0) continue;
      if (taken || (cmd_valid && !rst_fab_n)) directed_number++;
      cmd_valid = rst_fab_n;
      cmd_data = rst_fab_n || !clear_at_once ? directed_word(directed_number) : '0;
    end
  end

  // 2 ns after an edge, clear of the traffic's own step
  task automatic stop_directed();
    #2;
    directed = 0;
    cmd_valid = 1'b0;
  endtask

  // clk_fab is stretched once so that its next rising edge falls phase_ps
  // after a rising edge of clk_core, whose first rise is at half its period
  task automatic align(longint phase_ps, output realtime next_edge);
    longint period = core_clock_pkg::period_ps();
    longint next_ps;
    longint shift;
    @(posedge clk_fab);
    next_ps = longint'($realtime * 1000.0) + FAB_PERIOD_PS;
    shift = ((phase_ps - (next_ps - period / 2)) % period + period) % period;
    fab_stretch = shift / 1000.0;
    next_edge = (next_ps + shift) / 1000.0;
  endtask

  // the link must be open again within the bound after the last reset
  task automatic settle();
    #(reopen_bound + 2 * FAB_PERIOD);
    repeat (REOPEN_FAB_CYCLES) begin
      @(posedge clk_fab);
      if (cmd_ready === 1'b1) return;
    end
    port_fault("the link did not reopen after a reset of the sweep");
  endtask

  task automatic core_pulse();
    rst_core_n = 1'b0;
    #(SWEEP_CORE_RESET);
    rst_core_n = 1'b1;
  endtask

  // the first clk_fab edge with cmd_ready 1 after a core reset, within the
  // reopening bound
  task automatic wait_reopening(realtime reset_time, output bit timed_out);
    realtime limit = $realtime + reopen_bound + 2 * FAB_PERIOD;
    while (!(ready_rise > reset_time) && $realtime < limit) @(ready_rise or posedge clk_fab);
    timed_out = !(ready_rise > reset_time);
  endtask

  // Each case starts with a core reset A at a fixed phase of both clocks and
  // ends with a core reset B 0.5 to 9.5 ns after one of the clk_fab edges
  // around the reopening that follows A, while configuration packets are
  // offered at every edge. The first reset A of a phase only measures that
  // reopening. It may still move by a clk_fab edge in a later case, because
  // the zeroing waits until the request has stayed low behind its
  // synchronizer, so a B after the reopening is placed from the reopening of
  // its own case.
  task automatic core_reset_sweep();
    realtime next_edge;
    realtime reset_a;
    realtime reset_b;
    realtime reopening;
    realtime expected;
    bit timed_out;
    int edge_offset;
    int cases = 0;
    int moved = 0;
    int words_before = parser_words;
    int faults_before = reset_faults + order_faults;

    // A reset A within the flush that follows the power-on resets would
    // reopen the link early, so the sweep starts on an open link.
    settle();
    directed = 1;
    for (int phase_index = 0; phase_index < sweep_phases; phase_index++) begin
      longint phase_ps = core_clock_pkg::period_ps() * (2 * phase_index + 1) / (2 * sweep_phases);
      realtime delay = -1.0;
      for (int step = -1; step < (SWEEP_EDGES_BEFORE + SWEEP_EDGES_AFTER) * 10; step++) begin
        align(phase_ps, next_edge);
        #(next_edge + 0.5 - $realtime);
        reset_a = $realtime;
        core_pulse();
        if (step < 0) begin
          settle();
          delay = ready_rise - reset_a;
          if (delay <= 0.0) port_fault("the link did not close and reopen after the first core reset of a phase");
          continue;
        end

        expected = reset_a + delay;
        edge_offset = step / 10 - SWEEP_EDGES_BEFORE;
        reopening = expected;
        if (edge_offset >= 0) begin
          wait_reopening(reset_a, timed_out);
          if (timed_out) port_fault($sformatf("the link did not reopen after the core reset at %t", reset_a));
          else reopening = ready_rise;
        end
        reset_b = reopening + edge_offset * FAB_PERIOD + step % 10 + 0.5;
        #(reset_b - $realtime);
        if (ready_rise > reset_a) begin
          if (ready_rise < expected - FAB_PERIOD - 0.001 || ready_rise > expected + FAB_PERIOD + 0.001)
            port_fault($sformatf("the link reopened at %t after the core reset at %t, more than a clk_fab cycle from %t",
                                 ready_rise, reset_a, expected));
          else if (ready_rise < expected - 0.001 || ready_rise > expected + 0.001)
            moved++;
        end

        core_pulse();
        cases++;
        settle();
      end
    end
    stop_directed();
    if (parser_words == words_before) port_fault("no command word reached the parser in the core reset sweep");
    $display("core reset sweep: %0d resets from %0d edges before to %0d edges after a reopening at %0d clk_core phases, %0d reopenings a clk_fab edge off the first, %0d words read by the parser, %0d faults",
             cases, SWEEP_EDGES_BEFORE, SWEEP_EDGES_AFTER, sweep_phases, moved, parser_words - words_before,
             reset_faults + order_faults - faults_before);
  endtask

  // Fabric resets fall SWEEP_FAB_LEAD before a clk_fab edge while plain words
  // flow, at every clk_core phase of that edge in 0.1 ns steps, with a card
  // controller that clears its outputs at the next edge or at once.
  task automatic fab_reset_sweep(bit at_once);
    realtime next_edge;
    int phases = int'((core_clock_pkg::period_ps() + 99) / 100);
    int words_before = parser_words;
    int late_before = late_words;
    int faults_before = reset_faults + order_faults;
    clear_at_once = at_once;
    directed = 2;
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      repeat (SWEEP_FAB_WORDS) @(posedge clk_fab);
      align(phase_index * 100, next_edge);
      if (cmd_ready !== 1'b1) port_fault("the link is not open before a fabric reset of the sweep");
      #(next_edge - SWEEP_FAB_LEAD - $realtime);
      rst_fab_n = 1'b0;
      #(SWEEP_FAB_RESET);
      rst_fab_n = 1'b1;
      settle();
    end
    stop_directed();
    if (parser_words - words_before < phases * SWEEP_FAB_WORDS)
      port_fault("too few command words reached the parser in the fabric reset sweep");
    clear_at_once = 1'b0;
    $display("fabric reset sweep: %0d resets %0.1f ns before a clk_fab edge at clk_core phases 0.0 to %0.1f ns, controller cleared %s, %0d words read by the parser, %0d of them offered at the reset edge, %0d faults",
             phases, SWEEP_FAB_LEAD, (phases - 1) * 0.1, at_once ? "at once with the pin" : "at the next clk_fab edge",
             parser_words - words_before, late_words - late_before, reset_faults + order_faults - faults_before);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    #100;
    rst_core_n = 1'b1;
    #7.3;
    rst_fab_n = 1'b1;
    checking = 1'b1;

    core_reset_sweep();
    fab_reset_sweep(1'b0);
    fab_reset_sweep(1'b1);
    random_traffic = 1'b1;

    // one reset in five follows the last one closely, while the link is still
    // flushing or has just reopened
    for (int event_index = 0; event_index < events; event_index++) begin
      if ($urandom_range(4) == 0) #($urandom_range(200000) * 1ps);
      else #($urandom_range(2500000, 300000) * 1ps);
      reset_pulse();
    end
    #3000;
    checking = 1'b0;

    $display("%0d fabric and %0d core resets, %0d packets, %0d attempts pushed, %0d configurations committed",
             fab_resets, core_resets, packets, pushes, commits);
    $display("%0d packets cut by a fabric reset, latest reopening %0.3f ns after the resets ended (bound %0.3f ns)",
             cut_packets, reopen_latest, reopen_bound);
    $display("report words: %0d handed out in order, %0d dropped by a flush, %0d faults",
             reports_out, reports_dropped, report_faults);
    if (pushes < events / 10 || commits < events / 10 || cut_packets < events / 10 || reports_out < events)
      $error("the traffic reached too few pushes, commits, cut packets or report words");
    if (zeroings == 0) $error("the fabric side never zeroed");
    if (core_faults + fab_faults + step_faults + port_faults + reset_faults + order_faults + zero_faults + report_faults > 0)
      $error("%0d core, %0d fabric, %0d pointer, %0d port, %0d command order, %0d core reset word, %0d zeroing and %0d report faults",
             core_faults, fab_faults, step_faults, port_faults, order_faults, reset_faults, zero_faults, report_faults);
    else begin
      $display("link flush check passed, core period %0.3f ns", core_period);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
