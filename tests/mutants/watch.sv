module finger_watch (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  state,
  input logic        take,
  input logic        go,
  input logic [19:0] forward_left,
  input logic        issue,
  input logic        last_slot,
  input logic        gap,
  input logic        ctl_last
);

  localparam logic [2:0] FORWARD = 3'd2;
  localparam logic [2:0] CHECK = 3'd3;
  localparam logic [2:0] FETCH = 3'd4;
  localparam logic [2:0] ISSUE = 3'd5;

  int forward_entries = 0;
  int forward_lowest = -1;
  int forward_zero = 0;
  int slot_steps = 0;
  int gap_steps = 0;
  int issue_without_go = 0;
  int check_cycles = 0;
  int check_counting = 0;
  logic [2:0] last_state = '0;
  logic last_go = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (state == FORWARD && last_state != FORWARD) begin
        forward_entries++;
        if (forward_lowest < 0 || int'(forward_left) < forward_lowest) forward_lowest = int'(forward_left);
      end
      if (state == FORWARD && !take && forward_left == 20'd0) begin
        forward_zero++;
        $error("finger engine in FORWARD with forward_left 0");
      end
      if (state == CHECK) begin
        check_cycles++;
        if (forward_left != 20'd0) begin
          check_counting++;
          $error("finger engine in CHECK with forward_left %0d", forward_left);
        end
      end
      if (issue && last_slot && !go && !gap) begin
        if (ctl_last) gap_steps++;
        else slot_steps++;
      end
      if ((state == FETCH || state == ISSUE) && !(last_state == FETCH || last_state == ISSUE) && !last_go) begin
        issue_without_go++;
        $error("finger engine entered FETCH or ISSUE without go");
      end
    end
    last_state <= rst_n ? state : 3'd0;
    last_go <= rst_n && go;
  end

  final $display("watch finger: FORWARD entered %0d times, lowest forward_left %0d, %0d cycles with 0; mutant 109 acts on %0d last chips of a symbol and %0d other chips; %0d entries to FETCH or ISSUE without go; %0d CHECK cycles, %0d with a forward count",
                 forward_entries, forward_lowest, forward_zero, gap_steps, slot_steps, issue_without_go, check_cycles, check_counting);

endmodule

module search_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       stall,
  input logic       counting,
  input logic       priming,
  input logic [1:0] prime_count,
  input logic       drain_start,
  input logic       drain_active,
  input logic       drain_wait,
  input logic [4:0] drain_lane,
  input logic [9:0] drain_offset,
  input logic       run_go,
  input logic [4:0] group,
  input logic       active,
  input logic       request,
  input logic       pass_done
);

  localparam logic [2:0] EXPIRE = 3'd3;

  int segments = 0;
  int resets_with_group = 0;
  int unguarded_reads = 0;
  int expire_cycles = 0;
  int resets_counting = 0;
  int idle_dumps = 0;
  int priming_steps = 0;
  logic [4:0] group_before = '0;
  logic counting_before = 1'b0;
  logic seen_clock = 1'b0;

  always @(posedge clk) begin
    if (rst_n && run_go) segments++;
    if (rst_n && state == EXPIRE) expire_cycles++;
    if (rst_n && !drain_start && !drain_active && !drain_wait && drain_lane != 5'd17 && drain_offset < 10'd511) idle_dumps++;
    if (rst_n && priming && !stall && prime_count == 2'd2) priming_steps++;
    if (rst_n && request && pass_done && !active) begin
      unguarded_reads++;
      $error("group read while the issue side of antenna 0 is inactive");
    end
    group_before <= group;
    counting_before <= counting;
    seen_clock <= 1'b1;
  end

  always @(negedge rst_n) if (seen_clock && group_before != 5'd0) resets_with_group++;
  always @(negedge rst_n) if (seen_clock && counting_before) resets_counting++;

  final $display("watch search: %0d segments started; %0d core resets with group of antenna 0 not 0; %0d group reads while inactive",
                 segments, resets_with_group, unguarded_reads);
  final $display("watch search: %0d EXPIRE cycles; %0d core resets while counting; %0d idle drain cycles before a first drain; %0d priming steps from 2",
                 expire_cycles, resets_counting, idle_dumps, priming_steps);

endmodule

module energy_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       energy_valid,
  input logic       energy_first,
  input logic [8:0] energy_offset,
  input logic       energy_grid,
  input logic [8:0] write_offset,
  input logic       write_grid
);

  int terms = 0;
  int added = 0;
  int grid_changes = 0;
  int grid_changes_added = 0;
  int same_offset = 0;

  always @(posedge clk) begin
    if (rst_n && energy_valid) begin
      terms++;
      if (!energy_first) added++;
      if (energy_grid != write_grid) begin
        grid_changes++;
        if (!energy_first) grid_changes_added++;
      end
      if (!energy_first && energy_offset == write_offset) begin
        same_offset++;
        $error("energy term %0d added at the offset of the previous term", energy_offset);
      end
    end
  end

  final $display("watch energy: %0d terms, %0d added to the grid; %0d changes of grid, %0d of them on an added term; %0d added terms at the previous offset",
                 terms, added, grid_changes, grid_changes_added, same_offset);

endmodule

module lane_watch #(
  parameter int PHASE = 0
) (
  input logic clk,
  input logic rst_n,
  input logic stall,
  input logic open,
  input logic close,
  input logic active,
  input logic dump_shift
);

  int closes = 0;
  int passes = 0;
  int odd_passes = 0;
  int terms = 0;
  int stalled_closes = 0;
  int inactive_closes = 0;
  int shifts_on_close = 0;

  always @(posedge clk) begin
    if (rst_n && !stall && active) begin
      terms = open ? 1 : terms + 1;
      if (close) begin
        passes++;
        if (terms % 2 != 0) begin
          odd_passes++;
          $error("lane closes a pass of %0d terms", terms);
        end
      end
    end
    if (rst_n && close) begin
      closes++;
      if (stall) stalled_closes++;
      if (!active) begin
        inactive_closes++;
        $error("lane closes a pass while inactive");
      end
      if (dump_shift) begin
        shifts_on_close++;
        $error("dump chain shifts while a lane closes a pass");
      end
    end
  end

  final $display("watch lane %m: %0d close cycles, %0d of them stalled; %0d inactive; %0d with a dump shift; %0d passes, %0d of an odd number of terms",
                 closes, stalled_closes, inactive_closes, shifts_on_close, passes, odd_passes);

endmodule

module grid_watch (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic write
);

  int writes = 0;
  int written_word_cycles = 0;
  logic after_write = 1'b0;

  always @(posedge clk) begin
    if (rst_n && enable && write) writes++;
    if (rst_n && after_write) written_word_cycles++;
    if (!rst_n) after_write <= 1'b0;
    else if (enable) after_write <= write;
  end

  final $display("watch grid %m: %0d writes; %0d cycles between a write and the next read",
                 writes, written_word_cycles);

endmodule

bind each_finger finger_watch u_finger_watch (.*, .state(3'(state)));
bind each_search search_watch u_search_watch (.*, .group(g_issue[0].group), .active(g_issue[0].active),
                                              .request(request[0]), .pass_done(g_issue[0].pass_done));
bind each_energy energy_watch u_energy_watch (.*);
bind each_lane lane_watch #(.PHASE(PHASE)) u_lane_watch (.*);
bind each_grid_port grid_watch u_grid_watch (.*);
