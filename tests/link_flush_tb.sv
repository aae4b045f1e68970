module link_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int REOPEN_FAB_CYCLES = 10;
  localparam int REOPEN_CORE_CYCLES = 8;
  localparam int CLOSE_EDGES = 3;
  localparam int REPORT_LIMIT = 10;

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

  // run settings
  int events = 300;
  int unsigned seed = 1;
  bit checking = 1'b0;

  // clocks, the fabric clock at a phase of the seed
  realtime core_rise = -1.0;
  realtime fab_rise = -1.0;

  initial begin
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(9999) * 1ps);
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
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

  // command traffic: configuration, status, time load and attempt packets,
  // dropped at a fabric reset as the card controller does
  int packets = 0;
  logic [31:0] packet[$];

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
    @(posedge checking);
    forever begin
      @(posedge clk_fab);
      taken = cmd_valid && cmd_ready;
      #1;
      if (!rst_fab_n) begin
        packet.delete();
        cmd_valid = 1'b0;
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
    rpt_ready = $urandom_range(3) != 0;
  end

  // the traffic must reach the flops of this case
  int pushes = 0;
  int commits = 0;
  int cut_packets = 0;
  int fab_resets = 0;
  int core_resets = 0;

  always @(posedge clk_core) begin
    if (checking && dut.u_cmd.u_parser.push) pushes++;
    if (checking && dut.u_cmd.u_parser.commit) commits++;
  end

  always @(negedge rst_fab_n) if (checking && dut.u_cmd.u_parser.state != 0) cut_packets++;

  // reset pulses at any phase of both clocks, short and long, of one domain
  // or of both
  task automatic reset_pulse();
    int choice = $urandom_range(9);
    realtime length = $urandom_range(1, 3) == 1 ? $urandom_range(25000, 500) * 1ps
                                                 : $urandom_range(400000, 25000) * 1ps;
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

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    #100;
    rst_core_n = 1'b1;
    #7.3;
    rst_fab_n = 1'b1;
    checking = 1'b1;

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
    if (pushes < events / 10 || commits < events / 10 || cut_packets < events / 10)
      $error("the traffic reached too few pushes, commits or cut packets");
    if (core_faults + fab_faults + step_faults + port_faults > 0)
      $error("%0d core, %0d fabric, %0d pointer and %0d port faults", core_faults, fab_faults, step_faults, port_faults);
    else
      $display("link flush check passed, core period %0.3f ns", core_period);
    $finish;
  end

endmodule
