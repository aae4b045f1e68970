module link_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD = 10.0;
  localparam longint FAB_PERIOD_PS = 10000;
  localparam int REOPEN_FAB_CYCLES = 10;
  localparam int REOPEN_CORE_CYCLES = 8;
  localparam int CLOSE_EDGES = 3;
  localparam int OPEN_EDGES = 3;
  localparam realtime CORE_PULSE = 5.0;
  localparam int EDGES_BEFORE = 3;
  localparam int EDGES_AFTER = 8;
  localparam int OFFSETS = 10;
  localparam realtime SHORT_PULSE = 0.5;
  localparam int SHORT_EDGE = -2;
  localparam int SHORT_OFFSETS = 4;
  localparam realtime SHORT_STEP = 0.1;
  localparam int ANSWER_EDGES = 200;
  localparam logic [7:0] OWN_TAG = 8'hff;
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
  logic rpt_ready = 1'b1;
  logic [31:0] rpt_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  revelstoke_each dut (.*);

  // run settings
  int phases = 3;
  int short_phases = 32;

  // clocks
  // A low phase of clk_fab is stretched by fab_stretch, which sets the phase
  // of the next clk_fab edge within the clk_core cycle.
  realtime fab_stretch = 0.0;

  initial begin : fabric_clock
    realtime low;
    forever begin
      low = FAB_PERIOD / 2 + fab_stretch;
      fab_stretch = 0.0;
      #(low) clk_fab = 1'b1;
      #(FAB_PERIOD / 2) clk_fab = 1'b0;
    end
  end

  core_clock u_core_clock (.clk(clk_core));

  real core_period;
  real reopen_bound;

  int faults = 0;
  int port_faults = 0;
  int count_faults = 0;
  string case_text = "power-up";

  task automatic fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $display("%t: %s (%s)", $realtime, text, case_text);
  endtask

  // core reset pin, with power-up taken as a reset long past its closing edges
  int epoch = 0;
  int fall_edges = 1000;
  int rise_edges = 0;
  bit pin_risen = 1'b0;
  bit closing = 1'b1;
  realtime rise_time = 0.0;
  realtime reopen_time = -1.0;
  realtime reopen_latest = 0.0;
  realtime previous_edge = 0.0;
  int outstanding = 0;

  always @(negedge rst_core_n) begin
    epoch++;
    closing = 1'b1;
    pin_risen = 1'b0;
    fall_edges = 0;
    outstanding = 0;
  end

  always @(posedge rst_core_n) begin
    pin_risen = 1'b1;
    rise_edges = 0;
    rise_time = $realtime;
  end

  // port values at the falling edge of clk_fab, which the next rising edge
  // acts on
  bit ready_seen = 1'b0;
  bit command_taken = 1'b0;
  logic [31:0] command_word;
  bit report_valid_seen = 1'b0;
  bit report_taken = 1'b0;
  logic [31:0] report_word;

  always @(negedge clk_fab) begin
    ready_seen = cmd_ready === 1'b1;
    command_taken = cmd_valid && cmd_ready === 1'b1;
    command_word = cmd_data;
    report_valid_seen = rpt_valid === 1'b1;
    report_taken = rpt_valid === 1'b1 && rpt_ready;
    report_word = rpt_data;
  end

  // closing and reopening
  // cmd_ready is 0 from the fourth clk_fab edge after rst_core_n falls. The
  // reopening is the first later edge that sees it 1, so it rose at the edge
  // before, which must lie within the bound after the pin rose and no earlier
  // than the second edge after it.
  task automatic check_link();
    int faults_before = faults;
    if (!closing) return;
    fall_edges++;
    if (pin_risen) rise_edges++;
    if (fall_edges <= CLOSE_EDGES) return;
    if (ready_seen) begin
      closing = 1'b0;
      reopen_time = $realtime;
      if (fall_edges == CLOSE_EDGES + 1)
        fault("cmd_ready is 1 at the fourth clk_fab edge after rst_core_n fell");
      else if (!pin_risen || rise_edges < OPEN_EDGES)
        fault("cmd_ready rose before the second clk_fab edge after rst_core_n rose");
      else if (previous_edge - rise_time > reopen_bound)
        fault($sformatf("cmd_ready rose %0.3f ns after rst_core_n rose, bound %0.3f ns",
                        previous_edge - rise_time, reopen_bound));
      if (pin_risen && previous_edge - rise_time > reopen_latest) reopen_latest = previous_edge - rise_time;
    end else begin
      if (report_valid_seen) fault("rpt_valid is 1 while the link is closed after a core reset");
      if (pin_risen && $realtime - rise_time > reopen_bound) begin
        fault($sformatf("cmd_ready is still 0 %0.3f ns after rst_core_n rose, bound %0.3f ns",
                        $realtime - rise_time, reopen_bound));
        closing = 1'b0;
      end
    end
    if (faults != faults_before) port_faults++;
  endtask

  // status headers taken at the port
  typedef struct {
    bit taken;
    bit answered;
    bit stale;
    int epoch;
  } header_t;

  header_t headers[256];
  int headers_taken = 0;
  int stale_headers = 0;

  function automatic logic [31:0] status_header(logic [7:0] tag);
    return {1'b1, 4'd4, 5'd0, 1'b0, 5'd0, tag, 8'd0};
  endfunction

  task automatic take_header(logic [31:0] word);
    int tag = int'(word[15:8]);
    headers[tag] = '{1'b1, 1'b0, closing, epoch};
    headers_taken++;
    if (closing) stale_headers++;
    else outstanding++;
  endtask

  // report packets by header bit 31 and length
  // A report that a core reset cuts short is dropped at the next header. Every
  // status report must count 0 discarded reports, because the core reset
  // clears the count and the core side stays closed until the flush after it
  // has ended, so that no flush finds a report to drop.
  logic [31:0] report[$];
  int status_reports = 0;
  int cut_reports = 0;
  int own_count = -1;

  task automatic check_report();
    logic [31:0] head = report[0];
    int tag = int'(head[15:8]);
    int count;
    if (head[30:27] != 4'd7 || head[21:16] != 6'd4) begin
      fault($sformatf("report opcode %0d length %0d tag %02h, expected status reports only",
                      head[30:27], head[21:16], tag));
      return;
    end
    count = int'(report[3][15:0]);
    status_reports++;
    if (!headers[tag].taken)
      fault($sformatf("status report tag %02h answers no header taken at the port", tag));
    else if (!closing && headers[tag].epoch != epoch)
      fault($sformatf("status report tag %02h after the reopening answers a header taken before the core reset", tag));
    else if (!closing && headers[tag].stale)
      fault($sformatf("status report tag %02h after the reopening answers a header taken while the link closed", tag));
    if (count != 0) begin
      count_faults++;
      fault($sformatf("status report tag %02h counts %0d discarded reports, expected 0", tag, count));
    end
    if (headers[tag].taken && !headers[tag].answered && !headers[tag].stale && headers[tag].epoch == epoch)
      outstanding--;
    headers[tag].answered = 1'b1;
    if (tag == int'(OWN_TAG)) own_count = count;
  endtask

  task automatic take_report_word(logic [31:0] word);
    if (word[31]) begin
      if (report.size() != 0) cut_reports++;
      report.delete();
    end else if (report.size() == 0) begin
      fault($sformatf("report word %h arrived without a header", word));
      return;
    end
    report.push_back(word);
    if (report.size() == int'(report[0][21:16]) + 1) begin
      check_report();
      report.delete();
    end
  endtask

  // command driver
  // The last header offered is held until the link takes it, and a flood set
  // to stop at the next reopening ends with the header taken there.
  typedef enum {FLOOD_OFF, FLOOD_ON, FLOOD_TO_REOPENING} flood_t;

  flood_t flood = FLOOD_OFF;
  bit own_due = 1'b0;
  logic [7:0] next_tag = '0;

  task automatic drive_command();
    if (flood == FLOOD_TO_REOPENING && !closing) flood = FLOOD_OFF;
    if (cmd_valid && !command_taken) return;
    if (flood != FLOOD_OFF) begin
      cmd_valid <= 1'b1;
      cmd_data <= status_header(next_tag);
      next_tag = next_tag == OWN_TAG - 1 ? '0 : next_tag + 1;
    end else if (own_due) begin
      cmd_valid <= 1'b1;
      cmd_data <= status_header(OWN_TAG);
      own_due = 1'b0;
    end else begin
      cmd_valid <= 1'b0;
    end
  endtask

  always @(posedge clk_fab) begin
    check_link();
    if (command_taken) take_header(command_word);
    if (report_taken) take_report_word(report_word);
    drive_command();
    previous_edge = $realtime;
  end

  // clk_fab is stretched once so that its next rising edge falls phase_ps
  // after a rising edge of clk_core, whose first rise is at half its period.
  // The edge time goes through a variable, because Verilator casts
  // $realtime * 1000.0 from whole nanoseconds.
  task automatic align(longint phase_ps, output realtime next_edge);
    longint period = core_clock_pkg::period_ps();
    longint next_ps;
    longint shift;
    realtime edge_time;
    @(posedge clk_fab);
    edge_time = $realtime;
    next_ps = longint'(edge_time * 1000.0) + FAB_PERIOD_PS;
    shift = ((phase_ps - (next_ps - period / 2)) % period + period) % period;
    fab_stretch = shift / 1000.0;
    next_edge = (next_ps + shift) / 1000.0;
  endtask

  task automatic core_pulse(realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // polled just after each rising edge of clk_fab, so that a reset can follow
  // the reopening edge by 0.5 ns
  task automatic wait_reopening(realtime after, output bit timed_out);
    realtime limit = $realtime + reopen_bound + 4 * FAB_PERIOD;
    while (!(reopen_time > after) && $realtime < limit) begin
      @(posedge clk_fab);
      #0.1;
    end
    timed_out = !(reopen_time > after);
  endtask

  // every header taken after the reopening is answered, then one header of
  // its own tag reads the discard count
  task automatic drain();
    int edges = 0;
    while ((outstanding != 0 || flood != FLOOD_OFF || cmd_valid) && edges < ANSWER_EDGES) begin
      @(posedge clk_fab);
      edges++;
    end
    if (edges == ANSWER_EDGES) begin
      fault($sformatf("%0d status headers taken after the reopening got no report", outstanding));
      return;
    end
    own_count = -1;
    own_due = 1'b1;
    edges = 0;
    while (own_count < 0 && edges < ANSWER_EDGES) begin
      @(posedge clk_fab);
      edges++;
    end
    if (own_count < 0) fault($sformatf("status header tag %02h got no report", OWN_TAG));
  endtask

  // Each case starts with a core reset A at a fixed phase of both clocks and
  // ends with a core reset B some time after one of the clk_fab edges around
  // the reopening that follows A, while status headers are offered at every
  // edge. The first case of a phase has no B and measures the reopening, from
  // which a B before the reopening is placed.
  int cases = 0;

  task automatic reset_case(longint phase_ps, int edge_offset, realtime after_edge, realtime pulse,
                            inout realtime delay);
    realtime next_edge;
    realtime reset_a;
    realtime reset_b;
    realtime expected;
    bit timed_out;
    bit first = delay < 0.0;

    case_text = first ? $sformatf("phase %0d ps, first reset", phase_ps)
                      : $sformatf("phase %0d ps, %0.1f ns reset %0.2f ns after edge %0d of the reopening",
                                  phase_ps, pulse, after_edge, edge_offset);
    flood = FLOOD_ON;
    align(phase_ps, next_edge);
    #(next_edge + 0.5 - $realtime);
    reset_a = $realtime;
    if (first) flood = FLOOD_TO_REOPENING;
    core_pulse(CORE_PULSE);

    if (first) begin
      wait_reopening(reset_a, timed_out);
      if (timed_out) fault("the link did not reopen after the first core reset of a phase");
      else delay = reopen_time - reset_a;
      drain();
      return;
    end

    expected = reset_a + delay;
    if (edge_offset >= 0) begin
      wait_reopening(reset_a, timed_out);
      if (timed_out) fault("the link did not reopen after the first core reset");
      else expected = reopen_time;
    end
    reset_b = expected + edge_offset * FAB_PERIOD + after_edge;
    #(reset_b - $realtime);
    flood = FLOOD_TO_REOPENING;
    core_pulse(pulse);
    cases++;

    wait_reopening(reset_b, timed_out);
    if (timed_out) fault("the link did not reopen after the second core reset");
    drain();
  endtask

  task automatic sweep();
    realtime delay;
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      longint phase_ps = core_clock_pkg::period_ps() * (2 * phase_index + 1) / (2 * phases);
      delay = -1.0;
      reset_case(phase_ps, 0, 0.0, CORE_PULSE, delay);
      for (int edge_offset = -EDGES_BEFORE; edge_offset <= EDGES_AFTER; edge_offset++)
        for (int step = 0; step < OFFSETS; step++)
          reset_case(phase_ps, edge_offset, (step + 0.5) * FAB_PERIOD / OFFSETS, CORE_PULSE, delay);
    end
  endtask

  // A core reset that falls and rises between two clk_core edges passes the
  // core's synchronizers in the fewest edges. Falling within the clk_fab cycle
  // before the zeroing, it lets the fabric side open for one edge, and the
  // flush may end at the core side after the reset has passed the synchronizer
  // but before the age count has run out. That happens only where the zeroing
  // edge follows a clk_core edge by less than about 1 ns, so these resets are
  // swept over finer phases.
  task automatic short_sweep();
    realtime delay;
    for (int phase_index = 0; phase_index < short_phases; phase_index++) begin
      longint phase_ps = core_clock_pkg::period_ps() * (2 * phase_index + 1) / (2 * short_phases);
      delay = -1.0;
      reset_case(phase_ps, 0, 0.0, CORE_PULSE, delay);
      for (int step = 1; step <= SHORT_OFFSETS; step++)
        reset_case(phase_ps, SHORT_EDGE, step * SHORT_STEP, SHORT_PULSE, delay);
    end
  endtask

  int watchdog_ns = 0;

  initial begin : watchdog
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1ns);
    $error("watchdog: no end after %0d ns, %0d faults", watchdog_ns, faults);
    $finish;
  end

  initial begin : main
    bit timed_out;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("short_phases=%d", short_phases));
    watchdog_ns = 20000 + (phases * ((EDGES_BEFORE + EDGES_AFTER + 1) * OFFSETS + 1)
                           + short_phases * (SHORT_OFFSETS + 1)) * 2000;
    core_period = core_clock_pkg::period_ns();
    reopen_bound = REOPEN_FAB_CYCLES * FAB_PERIOD + REOPEN_CORE_CYCLES * core_period;
    $display("core period %0.3f ns, link reopening within %0.3f ns", core_period, reopen_bound);

    #100.3;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    wait_reopening(0.0, timed_out);
    if (timed_out) fault("the link did not open after the power-up resets");
    drain();

    sweep();
    short_sweep();

    $display("%0d core resets at %0d clk_core phases from %0d clk_fab edges before to %0d after a reopening, %0d short ones at %0d phases",
             cases - short_phases * SHORT_OFFSETS, phases, EDGES_BEFORE, EDGES_AFTER, short_phases * SHORT_OFFSETS,
             short_phases);
    $display("%0d status headers taken, %0d while the link closed, %0d status reports, %0d cut",
             headers_taken, stale_headers, status_reports, cut_reports);
    $display("latest reopening %0.3f ns after rst_core_n rose, bound %0.3f ns", reopen_latest, reopen_bound);
    if (stale_headers == 0) fault("no status header was taken while the link closed");
    if (faults != 0) begin
      $error("link ports check failed: %0d faults, %0d discard counts other than 0, %0d at the closing or reopening",
             faults, count_faults, port_faults);
    end else begin
      $display("link ports check passed, core period %0.3f ns", core_period);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
