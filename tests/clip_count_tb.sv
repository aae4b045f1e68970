module clip_count_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int FAST_GAP = 12;
  localparam int FILL_CHIPS = 600;
  localparam int CLIPPED_MAX = 32767;
  localparam logic [14:0] DEPOSIT = 15'd32760;
  localparam int FLAGS_BEFORE_STATUS = 16;
  localparam int WAIT_CHIPS = 2100;
  localparam logic [2:0] FORWARD = 3'd2;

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

  // core clock from +period_ns, and two sample instants a chip
  core_clock u_core_clock (.clk(clk_core));

  real core_period;
  int chip_cycles;
  int slow_gap;

  initial begin : chip_length
    core_period = core_clock_pkg::period_ns();
    chip_cycles = core_clock_pkg::chip_cycles();
    slow_gap = chip_cycles / 2;
    $display("core period %0.3f ns, %0d cycles a chip", core_period, chip_cycles);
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

  function automatic logic [31:0] header(int opcode, int length, int tag);
    return {1'b1, 4'(opcode), 5'd0, 1'b0, 5'(length), 8'(tag), 8'd0};
  endfunction

  // factor 0 reports four paths from any noise, and at scale shift 0 almost
  // every symbol saturates; 64 header and 64 data symbols of spreading factor 4
  task automatic configure();
    command_queue.push_back(header(1, 4, 8'h01));
    command_queue.push_back({1'b0, 7'd0, 24'h000000});
    command_queue.push_back({1'b0, 7'd1, 24'h040201});
    command_queue.push_back({1'b0, 7'd2, 24'h040202});
    command_queue.push_back({1'b0, 7'd3, 24'h000000});
  endtask

  task automatic attempt(int tag, logic [31:0] window, int header_start);
    command_queue.push_back(header(3, 8, tag));
    command_queue.push_back({8'd0, window[23:0]});
    command_queue.push_back({24'd0, window[31:24]});
    command_queue.push_back({4'd0, 8'd1, 20'(header_start)});
    command_queue.push_back(32'h0015_5AA5);
    command_queue.push_back(32'h000A_0F0F);
    command_queue.push_back(32'h001F_3C5A);
    command_queue.push_back(32'h0009_6E01);
    command_queue.push_back({2'd0, 15'h0F0F, 15'h5A5A});
  endtask

  // samples: at the chip rate while the attempt is searched, fast otherwise
  int unsigned noise = 32'h2468_ace1;

  function automatic bit searching();
    return dut.u_search.state == 3'd5 || dut.peak_busy;
  endfunction

  initial begin : sampling
    wait (rst_core_n);
    repeat (20) @(posedge clk_core);
    forever begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      @(posedge clk_core);
      {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} <= noise;
      smp_valid <= 1'b1;
      @(posedge clk_core);
      smp_valid <= 1'b0;
      repeat ((searching() ? slow_gap : FAST_GAP) - 2) @(posedge clk_core);
    end
  end

  // The expected count follows the rule of the specification, from the
  // combiner's flag and the report formatter's load of a status report: the
  // report takes the count of its load cycle, and a flag in that cycle starts
  // the next count.
  int expected_count = 0;
  int expected[int][$];
  int flags = 0;
  int flags_in_load = 0;
  int flags_while_full = 0;
  int loads = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (dut.u_cmd.u_report.status_load) begin
        expected[int'(dut.u_cmd.u_report.own_tag)].push_back(expected_count);
        loads++;
        expected_count = dut.u_finger.u_combine.clipped ? 1 : 0;
        if (dut.u_finger.u_combine.clipped) flags_in_load++;
      end else if (dut.u_finger.u_combine.clipped) begin
        if (expected_count == CLIPPED_MAX) flags_while_full++;
        else expected_count++;
      end
      if (dut.u_finger.u_combine.clipped) flags++;
    end
  end

  // status reports against the expected counts
  logic [31:0] report_words[$];
  int status_reports = 0;
  int most = 0;
  int frames = 0;

  task automatic check_status(logic [31:0] words[$]);
    int tag = int'(words[0][15:8]);
    int count = int'(words[3][30:16]);
    status_reports++;
    if (count > most) most = count;
    if (!expected.exists(tag) || expected[tag].size() == 0) begin
      fault($sformatf("status report tag %02h was never loaded", tag));
    end else begin
      if (count != expected[tag][0])
        fault($sformatf("status report tag %02h counts %0d, expected %0d", tag, count, expected[tag][0]));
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

  always @(posedge clk_core) if (sym_valid === 1'b1 && sym_ready && sym_last) frames++;

  // the counter is moved to just below its end while the engine steps its
  // code generator, before the first symbol; a force takes a copy and is
  // released at once
  logic [14:0] deposit_value;

  task automatic deposit(logic [14:0] value);
    @(negedge clk_core);
    deposit_value = value;
    force dut.u_cmd.u_report.clipped_count = deposit_value;
    expected_count = int'(value);
    #1;
    release dut.u_cmd.u_report.clipped_count;
  endtask

  task automatic wait_cycles(int cycles, output bit timed_out);
    timed_out = 1'b1;
    repeat (cycles) begin
      @(posedge clk_core);
      if (command_queue.size() == 0 && status_reports == loads) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  initial begin : main
    int tag = 8'h10;
    int cycle = 0;
    int flags_at_deposit;
    bit timed_out;
    $timeformat(-9, 3, " ns", 0);

    repeat (8) @(posedge clk_fab);
    #1.3;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    configure();

    wait (dut.u_capture.stored_chip >= FILL_CHIPS);
    attempt(8'h02, dut.u_capture.stored_chip + 32'd32, 256);
    wait (dut.u_finger.state == FORWARD);
    deposit(DEPOSIT);
    flags_at_deposit = flags;

    // the count passes its end before the first status request
    while (flags - flags_at_deposit < FLAGS_BEFORE_STATUS && cycle < WAIT_CHIPS * chip_cycles) begin
      @(posedge clk_core);
      cycle++;
    end
    command_queue.push_back(header(4, 0, tag++));

    // Then status requests one behind the other until the frame has left, so
    // that some load in a cycle with a flag. Each waits a random few cycles,
    // because flags and loads at fixed periods never meet.
    while (frames == 0 && cycle < WAIT_CHIPS * chip_cycles) begin
      @(posedge clk_core);
      cycle++;
      if (command_queue.size() == 0 && $urandom_range(3) == 0) command_queue.push_back(header(4, 0, tag++));
    end
    if (frames == 0) fault("no frame within the wait");
    wait_cycles(2000, timed_out);
    if (timed_out) fault($sformatf("%0d status reports for %0d loads", status_reports, loads));

    if (most != CLIPPED_MAX) fault($sformatf("largest count %0d, expected %0d", most, CLIPPED_MAX));
    if (flags_while_full == 0) fault("no flag while the count stood at its end");
    if (flags_in_load == 0) fault("no flag in the load cycle of a status report");
    $display("%0d status reports, %0d flags, %0d while the count was full, %0d in a load cycle",
             status_reports, flags, flags_while_full, flags_in_load);
    if (faults == 0) $display("clipped count check passed, core period %0.3f ns", core_period);
    else $error("clipped count check failed: %0d faults", faults);
    $finish;
  end

endmodule
