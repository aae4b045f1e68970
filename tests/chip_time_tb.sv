module chip_time_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam int FAST_GAP = 6;
  localparam int FILL_CHIPS = 1100;
  localparam int REPORT_WAIT_CHIPS = 420;
  localparam int FRAME_WAIT_CHIPS = 4200;
  localparam int FRAME_SYMBOLS = 4;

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

  task automatic configure();
    command_queue.push_back(header(1, 3, 8'h80));
    command_queue.push_back({1'b0, 7'd0, 24'h000200});
    command_queue.push_back({1'b0, 7'd1, 24'h002201});
    command_queue.push_back({1'b0, 7'd2, 24'h002202});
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

  task automatic time_load(int tag, logic [31:0] value);
    command_queue.push_back(header(2, 2, tag));
    command_queue.push_back({8'd0, value[23:0]});
    command_queue.push_back({24'd0, value[31:24]});
  endtask

  // reports, kept whole
  logic [31:0] report_words[$];
  logic [31:0] reports[$][$];

  always @(negedge clk_fab) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      if (rpt_data[31]) report_words.delete();
      report_words.push_back(rpt_data);
      if (report_words.size() == int'(report_words[0][21:16]) + 1) begin
        reports.push_back(report_words);
        report_words.delete();
      end
    end
  end

  function automatic int find_report(int tag);
    foreach (reports[i]) if (reports[i][0][15:8] == 8'(tag)) return i;
    return -1;
  endfunction

  task automatic wait_report(int tag, output int index);
    index = -1;
    for (int cycle = 0; cycle < REPORT_WAIT_CHIPS * chip_cycles && index < 0; cycle++) begin
      @(posedge clk_core);
      index = find_report(tag);
    end
  endtask

  // symbols, counted by frame
  int symbols;
  int frames;

  always @(posedge clk_core) begin
    if (sym_valid === 1'b1 && sym_ready) begin
      symbols++;
      if (sym_last) frames++;
    end
  end

  // samples: at the chip rate while a segment is searched, fast otherwise
  bit slow;
  bit advance_request;
  logic [31:0] advance_amount;
  logic [31:0] advance_target;
  logic [31:0] chip_base;
  logic [31:0] last_chip;
  logic [31:0] loaded_from;
  int loads;
  int unsigned noise = 32'h1234_5678;
  longint instants;

  // the searcher in its RUN state, or the peak unit busy
  function automatic bit searching();
    return dut.u_search.state == 3'd5 || dut.peak_busy;
  endfunction

  task automatic present_instant();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    @(posedge clk_core);
    {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} <= noise;
    smp_valid <= 1'b1;
    instants++;
    @(posedge clk_core);
    smp_valid <= 1'b0;
  endtask

  // the words in the capture pipeline are all written
  function automatic bit pipeline_empty();
    return dut.u_capture.phase == 2'd0 && !dut.u_capture.write_req && !dut.u_capture.write_now
           && !dut.u_capture.sample_valid && !smp_valid;
  endfunction

  // The counter moves at a word boundary, once the last word is written. The
  // force takes a copy, because a force is continuous and would read its own
  // target.
  task automatic advance_at_boundary();
    do @(negedge clk_core); while (!pipeline_empty());
    advance_target = dut.u_capture.stored_chip + advance_amount;
    force dut.u_capture.stored_chip = advance_target;
    #1;
    release dut.u_capture.stored_chip;
    chip_base += advance_amount;
    advance_request = 1'b0;
  endtask

  initial begin : sampling
    wait (rst_core_n);
    repeat (20) @(posedge clk_core);
    forever begin
      present_instant();
      repeat ((slow || searching() ? slow_gap : FAST_GAP) - 2) @(posedge clk_core);
      if (advance_request && dut.u_capture.phase == 2'd0) advance_at_boundary();
    end
  end

  // every presented instant lands in a stored word, counted across the moves
  // of the counter and time loads
  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_capture.stored_chip != last_chip) begin
      if (dut.u_capture.stored_chip - last_chip != 32'd2 && dut.u_capture.stored_chip - last_chip != advance_amount) begin
        loaded_from = last_chip;
        chip_base = dut.u_capture.stored_chip - (last_chip - chip_base);
        loads++;
      end
    end
    last_chip = dut.u_capture.stored_chip;
  end

  task automatic check_words(string when);
    longint stored;
    do @(negedge clk_core); while (!pipeline_empty());
    stored = 2 * longint'(dut.u_capture.stored_chip - chip_base);
    if (stored != instants)
      fault($sformatf("%s: %0d instants presented, %0d stored", when, instants, stored));
  endtask

  task automatic fill(int chips);
    logic [31:0] start = dut.u_capture.stored_chip;
    while (dut.u_capture.stored_chip - start < 32'(chips)) @(posedge clk_core);
  endtask

  task automatic advance(logic [31:0] amount);
    advance_amount = amount;
    advance_request = 1'b1;
    wait (!advance_request);
  endtask

  // one attempt a window ahead of the current time, with its outcome
  task automatic run_attempt(int tag, int header_start, logic [31:0] window);
    int index;
    int frames_before = frames;
    int symbols_before = symbols;
    attempt(tag, window, header_start);
    wait_report(tag, index);
    if (index < 0) begin
      fault($sformatf("attempt %02h: no report", tag));
      return;
    end
    if (reports[index][0][30:27] != 4'd1) begin
      fault($sformatf("attempt %02h: report opcode %0d, expected a detection", tag, reports[index][0][30:27]));
      return;
    end
    if (reports[index][1][2:0] == 3'd0) begin
      fault($sformatf("attempt %02h: detection without a path", tag));
      return;
    end
    for (int cycle = 0; cycle < FRAME_WAIT_CHIPS * chip_cycles && frames == frames_before; cycle++) begin
      @(posedge clk_core);
      foreach (reports[i])
        if (reports[i][0][15:8] == 8'(tag) && reports[i][0][30:27] inside {4'd5, 4'd6}) begin
          fault($sformatf("attempt %02h: %s report after its detection", tag,
                          reports[i][0][30:27] == 4'd5 ? "busy" : "overrun"));
          return;
        end
    end
    if (frames == frames_before) fault($sformatf("attempt %02h: no frame", tag));
    else if (symbols - symbols_before != FRAME_SYMBOLS)
      fault($sformatf("attempt %02h: %0d symbols, expected %0d", tag, symbols - symbols_before, FRAME_SYMBOLS));
    else $display("%t: attempt %02h detected and demodulated at chip %08h", $realtime, tag, window);
  endtask

  initial begin : main
    int index;
    logic [31:0] window;
    $timeformat(-9, 3, " ns", 0);
    chip_base = '0;
    last_chip = '0;
    advance_amount = '0;

    repeat (8) @(posedge clk_fab);
    #1.3;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    configure();

    // first valid chip 0, then 2^31 chips later the window lies after it by more than 2^31
    fill(FILL_CHIPS);
    advance(32'h8000_0000);
    check_words("after the first advance");
    $display("%t: chip time %08h, first valid chip 0", $realtime, dut.u_capture.stored_chip);
    run_attempt(8'h81, 256, dut.u_capture.stored_chip + 32'd32);

    // a time load in the middle of a word takes effect at the next word boundary
    slow = 1'b1;
    while (instants % 4 != 1) @(posedge clk_core);
    time_load(8'h82, 32'h0100_0000);
    wait_report(8'h82, index);
    if (index < 0) begin
      fault("time load 82: no report");
    end else if (reports[index][0][30:27] != 4'd8 || reports[index].size() != 3) begin
      fault($sformatf("time load 82: report opcode %0d length %0d", reports[index][0][30:27], reports[index].size() - 1));
    end else if ({reports[index][2][7:0], reports[index][1][23:0]} != loaded_from) begin
      fault($sformatf("time load 82: report gives %08h, the counter left %08h",
                      {reports[index][2][7:0], reports[index][1][23:0]}, loaded_from));
    end else begin
      $display("%t: time load 82 replaced chip %08h", $realtime, loaded_from);
    end
    if (loads != 1) fault($sformatf("time load 82: %0d loads seen", loads));
    slow = 1'b0;
    check_words("after the time load");

    // the engine last finished at the load, so the header lies 2^31 chips after D
    // while the window is still less than 2^31 after the first valid chip
    fill(FILL_CHIPS);
    advance(32'h8000_0000 - 32'd2048);
    check_words("after the second advance");
    window = dut.u_capture.stored_chip + 32'd32;
    $display("%t: chip time %08h, first valid chip 01000000", $realtime, dut.u_capture.stored_chip);
    run_attempt(8'h83, 32'h8000_0100 - (window - 32'h0100_0000), window);
    check_words("at the end");

    foreach (reports[i])
      if (!(reports[i][0][30:27] inside {4'd1, 4'd8}))
        fault($sformatf("unexpected report %08h", reports[i][0]));
    if (faults == 0)
      $display("chip time check passed: %0d instants, %0d reports, core period %0.3f ns", instants, reports.size(),
               core_period);
    else $error("chip time check failed: %0d faults", faults);
    $finish;
  end

endmodule
