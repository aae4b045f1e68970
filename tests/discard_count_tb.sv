module discard_count_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int DISCARDED_MAX = 65535;
  localparam logic [15:0] DEPOSIT = 16'hfffd;
  localparam int FLUSHES = 4;
  localparam int STATUS_FILL = 3;
  localparam logic [14:0] CLIPPED_LOST = 15'd7;
  localparam int FILL_CYCLES = 300;
  localparam int RESET_CYCLES = 4;
  localparam int WAIT_CYCLES = 5000;
  localparam realtime CORE_PULSE = 5.0;
  localparam int CLOSE_EDGES = 4;
  localparam realtime HEADER_OFFSETS[3] = '{0.5, 2.0, 7.0};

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
  logic rpt_ready = 1'b1;
  logic [31:0] rpt_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  revelstoke_each dut (.*);

  core_clock u_core_clock (.clk(clk_core));

  real core_period;

  initial begin : period
    core_period = core_clock_pkg::period_ns();
    $display("core period %0.3f ns", core_period);
  end

  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  int faults;

  task automatic fault(string text);
    faults++;
    $display("%t: %s", $realtime, text);
  endtask

  // command words
  logic [31:0] command_queue[$];
  bit command_take;

  always @(negedge clk_fab) command_take = cmd_valid && cmd_ready;

  always @(posedge clk_fab) begin
    if (command_take) void'(command_queue.pop_front());
    command_take = 1'b0;
    cmd_valid <= command_queue.size() != 0;
    if (command_queue.size() != 0) cmd_data <= command_queue[0];
  end

  int next_tag = 8'h10;

  task automatic status();
    command_queue.push_back({1'b1, 4'd4, 5'd0, 1'b0, 5'd0, 8'(next_tag), 8'd0});
    next_tag++;
  endtask

  // The expected count follows the report formatter's flush and its load of a
  // status report: a status report takes the count of its load cycle, and a
  // flush adds the reports it drops, up to the end of the count.
  int expected_count = 0;
  int expected[int][$];
  int loads = 0;
  int drops = 0;
  int drops_past_end = 0;
  int drops_at_end = 0;

  always @(negedge rst_core_n) expected_count = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (dut.u_cmd.u_report.status_load) begin
        expected[int'(dut.u_cmd.u_report.own_tag)].push_back(expected_count);
        loads++;
      end
      if (dut.u_cmd.u_report.discard_load) begin
        drops++;
        if (expected_count == DISCARDED_MAX) drops_at_end++;
        if (expected_count + int'(dut.u_cmd.u_report.dropped) > DISCARDED_MAX) drops_past_end++;
        expected_count += int'(dut.u_cmd.u_report.dropped);
        if (expected_count > DISCARDED_MAX) expected_count = DISCARDED_MAX;
      end
    end
  end

  // status reports against the expected counts
  logic [31:0] report_words[$];
  int status_reports = 0;
  int most = 0;
  int last_count = -1;
  int lost_tag = -1;

  task automatic check_status(logic [31:0] words[$]);
    int tag = int'(words[0][15:8]);
    int count = int'(words[3][15:0]);
    status_reports++;
    if (words[3][30:16] != '0)
      fault($sformatf("status report tag %02h counts %0d saturated symbols, expected 0", tag, words[3][30:16]));
    if (tag == lost_tag)
      fault($sformatf("status report tag %02h answers a header taken before the core reset", tag));
    last_count = count;
    if (count > most) most = count;
    if (!expected.exists(tag) || expected[tag].size() == 0) begin
      fault($sformatf("status report tag %02h was never loaded", tag));
    end else begin
      if (count != expected[tag][0])
        fault($sformatf("status report tag %02h counts %0d discarded reports, expected %0d", tag, count,
                        expected[tag][0]));
      void'(expected[tag].pop_front());
    end
  endtask

  always @(negedge clk_fab) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      if (rpt_data[31]) report_words.delete();
      report_words.push_back(rpt_data);
      if (report_words.size() == int'(report_words[0][21:16]) + 1) begin
        if (report_words[0][30:27] == 4'd7) check_status(report_words);
        report_words.delete();
      end
    end
  end

  // the count is moved to just below its end; a force takes a copy and is
  // released at once
  logic [15:0] deposit_value;

  task automatic deposit(logic [15:0] value);
    @(negedge clk_core);
    deposit_value = value;
    force dut.u_cmd.u_report.discarded = deposit_value;
    expected_count = int'(value);
    #1;
    release dut.u_cmd.u_report.discarded;
  endtask

  // saturated symbols that a status report takes as it loads
  logic [14:0] clipped_value;

  task automatic deposit_clipped(logic [14:0] value);
    @(negedge clk_core);
    clipped_value = value;
    force dut.u_cmd.u_report.clipped_count = clipped_value;
    #1;
    release dut.u_cmd.u_report.clipped_count;
  endtask

  task automatic wait_open(output bit timed_out);
    timed_out = 1'b1;
    repeat (WAIT_CYCLES) begin
      @(posedge clk_fab);
      if (cmd_ready === 1'b1) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  task automatic wait_reports(output bit timed_out);
    int earlier = status_reports;
    timed_out = 1'b1;
    repeat (WAIT_CYCLES) begin
      @(posedge clk_core);
      if (command_queue.size() == 0 && status_reports > earlier) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  // With the card controller holding rpt_ready low, three status reports fill
  // the report FIFO and the fourth waits in the formatter's slot, where the
  // flush of the fabric reset finds it. The fourth takes a count of saturated
  // symbols with it, and a fifth waits in the command FIFO.
  task automatic flush_with_status();
    int drops_before = drops;
    bit timed_out;
    rpt_ready = 1'b0;
    repeat (STATUS_FILL) status();
    repeat (FILL_CYCLES) @(posedge clk_core);
    deposit_clipped(CLIPPED_LOST);
    repeat (2) status();
    repeat (FILL_CYCLES) @(posedge clk_core);
    if (!dut.u_cmd.u_report.slot_valid || dut.u_cmd.u_report.slot_kind != 4'd7)
      fault("no status report waits in the slot before the fabric reset");
    else if (dut.u_cmd.u_report.slot_clipped != CLIPPED_LOST || dut.u_cmd.u_report.clipped_count != '0)
      fault($sformatf("the waiting status report holds %0d saturated symbols and leaves %0d, expected %0d and 0",
                      dut.u_cmd.u_report.slot_clipped, dut.u_cmd.u_report.clipped_count, CLIPPED_LOST));
    @(posedge clk_fab);
    #1.3;
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #1.3;
    rst_fab_n = 1'b1;
    wait_open(timed_out);
    if (timed_out) fault("the link did not reopen after the fabric reset");
    if (drops == drops_before) fault("the fabric reset dropped no report");
    rpt_ready = 1'b1;

    // one status report to read the count
    status();
    wait_reports(timed_out);
    if (timed_out) fault("no status report after the fabric reset");
  endtask

  // A status header waits at the port while the link is closed and is taken
  // as it reopens. A short core reset just after that must discard it with
  // the FIFO, so no report is lost after the reset and the next status report
  // counts 0.
  task automatic status_at_reopening(realtime offset);
    bit timed_out;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #1.3;
    rst_core_n = 1'b1;
    lost_tag = next_tag;
    status();
    wait_open(timed_out);
    if (timed_out) fault("the link did not reopen after the core reset");
    #(offset);
    rst_core_n = 1'b0;
    #(CORE_PULSE);
    rst_core_n = 1'b1;
    repeat (CLOSE_EDGES) @(posedge clk_fab);
    if (cmd_ready !== 1'b0) fault("the link did not close after the short core reset");
    wait_open(timed_out);
    if (timed_out) fault("the link did not reopen after the short core reset");

    status();
    wait_reports(timed_out);
    if (timed_out) fault("no status report after the short core reset");
    else if (last_count != 0)
      fault($sformatf("the status report after a core reset %0.1f ns after the link reopened counts %0d discarded reports, expected 0",
                      offset, last_count));
    lost_tag = -1;
  endtask

  initial begin : main
    bit timed_out;
    $timeformat(-9, 3, " ns", 0);

    repeat (8) @(posedge clk_fab);
    #1.3;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    wait_open(timed_out);
    if (timed_out) fault("the link did not open after the first reset");

    foreach (HEADER_OFFSETS[i]) status_at_reopening(HEADER_OFFSETS[i]);

    deposit(DEPOSIT);
    repeat (FLUSHES) flush_with_status();

    if (most != DISCARDED_MAX) fault($sformatf("largest count %0d, expected %0d", most, DISCARDED_MAX));
    if (last_count != DISCARDED_MAX) fault($sformatf("last count %0d, expected %0d", last_count, DISCARDED_MAX));
    if (drops_past_end == 0) fault("no flush carried the count past its end");
    if (drops_at_end == 0) fault("no flush while the count stood at its end");
    $display("%0d status reports of %0d loaded, %0d flushes that dropped reports, %0d past the end, %0d at the end",
             status_reports, loads, drops, drops_past_end, drops_at_end);
    if (faults == 0) $display("discard count check passed, core period %0.3f ns", core_period);
    else $error("discard count check failed: %0d faults", faults);
    $finish;
  end

endmodule
