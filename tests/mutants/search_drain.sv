module search_drain_proof (
`include "search_ports.svh"
);

  localparam LANES = 18;
  localparam HALF_LANES = 9;
  localparam LAST_POSITION = 14'd14855;
  localparam RUN = 3'd5;

  wire [4:0]            lane_stall;
  wire [HALF_LANES-1:0] bcast_last;
  wire [HALF_LANES-1:0] bcast_valid;
  wire                  dump_shift;
  wire                  dump_valid;
  wire [8:0]            dump_offset;
  wire                  dump_first;
  wire [2:0]            state;
  wire [7:0]            segment;
  wire [13:0]           position;
  wire                  feeding;
  wire                  priming;
  wire                  stall;
  wire                  tail_close;
  wire                  drain_active;
  wire                  drain_wait;
  wire [4:0]            drain_lane;
  wire [5:0]            drain_pass;
  wire [9:0]            drain_base;
  wire [9:0]            drain_offset;

  each_search dut (
`include "search_inputs.svh"
    .lane_stall     (lane_stall),
    .bcast_last     (bcast_last),
    .bcast_valid    (bcast_valid),
    .dump_shift     (dump_shift),
    .dump_valid     (dump_valid),
    .dump_offset    (dump_offset),
    .dump_first     (dump_first),
    .state          (state),
    .segment        (segment),
    .position       (position),
    .feeding        (feeding),
    .priming        (priming),
    .stall          (stall),
    .tail_close     (tail_close),
    .drain_active   (drain_active),
    .drain_wait     (drain_wait),
    .drain_lane     (drain_lane),
    .drain_pass     (drain_pass),
    .drain_base     (drain_base),
    .drain_offset   (drain_offset)
  );

`include "start_reset.svh"

  // the bad run lets scan mode open every clock gate, and must fail
  always @* begin
`ifndef ANY_TEST_MODE
    assume (!test_mode);
`endif
  end

  // the close register of the first lane pair, as lanes 0 and 1 hold it
  reg close;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else if (!lane_stall[0]) begin
      close <= bcast_last[0];
    end
  end

  // offset of the last dump since reset, and the dumps of the last three
  // cycles
  reg       seen;
  reg [8:0] last;
  reg       dumped;
  reg [1:0] dumped_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      last <= 9'd0;
      dumped <= 1'b0;
      dumped_before <= 2'd0;
    end else begin
      dumped <= dump_valid;
      dumped_before <= {dumped_before[0], dumped};
      if (dump_valid) begin
        seen <= 1'b1;
        last <= dump_offset;
      end
    end
  end

  // last offset dumped by the drain before pass q of a segment
  function [8:0] before_pass(input [5:0] q);
    reg [9:0] top;
    begin
      top = (q == 6'd0) ? 10'd511 : 10'd18 * {5'd0, (q - 6'd1) >> 1} + 10'd17;
      before_pass = top > 10'd511 ? 9'd511 : top[8:0];
    end
  endfunction

  wire [7:0] offset = position[7:0];
  wire [5:0] block = position[13:8];
  wire [9:0] drain_reach = 10'd11 + {4'd0, drain_lane, 1'b0} - {9'd0, drain_wait};
  wire [5:0] pending = {5'd0, bcast_last != 0} + {5'd0, tail_close} + {5'd0, drain_active};
  wire [9:0] last_offset = drain_offset > 10'd511 ? 10'd511 : drain_offset;

  integer j;

  always @* begin
    if (rst_n) begin
      // pass ends on their way to the drain
      assert ((bcast_last & ~bcast_valid) == 0);
      assert ((bcast_last & (bcast_last - 1'b1)) == 0);
      for (j = 0; j < HALF_LANES; j = j + 1) begin
        if (bcast_last[j]) assert (offset == j);
      end
      if (tail_close) assert (bcast_last == 0 && (offset == 8'd9 || (offset == 8'd8 && !feeding)));
      if (drain_active) assert (bcast_last == 0 && !tail_close && drain_lane <= 5'd17 && offset >= 8'd8
                                && {2'd0, offset} <= drain_reach);
      if (dump_shift) assert (drain_active);

      // stream and drain counts
      assert (position <= LAST_POSITION + 14'd1);
      if (feeding) assert (position <= LAST_POSITION);
      if (state != RUN) assert (!feeding && !priming && pending == 0 && (drain_pass == 0 || drain_pass == 6'd58));
      if (priming) assert (position == 0 && !feeding);
      if (state == RUN && !priming && !feeding) assert (position == LAST_POSITION + 14'd1);
      if (state == RUN) assert (drain_pass + pending == block);
      if (state == RUN && pending == 0 && block != 0) assert (offset >= 8'd8);
      assert (drain_pass <= 6'd58);
      assert (drain_base == 10'd18 * {5'd0, drain_pass >> 1});
      if (drain_active) assert (drain_offset == drain_base + {5'd0, drain_lane});

      // dumps
      if (!drain_active || !drain_wait) assert (!dump_valid);
      if (drain_active && drain_wait && drain_lane == 0) assert (dump_valid == !drain_base[9]);
      if (drain_active && drain_wait && drain_lane != 0) assert (dump_valid == (drain_offset <= 10'd511));
      if (!seen) assert (drain_pass == 0 && segment == 0 && (!drain_active || (drain_wait && drain_lane == 0)));
      if (seen && (!drain_active || (drain_wait && drain_lane == 0))) assert (last == before_pass(drain_pass));
      if (seen && drain_active && !drain_wait) assert ({1'b0, last} == last_offset);
      if (seen && drain_active && drain_wait && drain_lane != 0) assert ({1'b0, last} + 10'd1 == drain_offset || last == 9'd511);

      // what the lanes rely on
      assert (lane_stall == {5{stall}});
      assert (close == bcast_last[1]);
      assert (!(dump_shift && close));

      // what the energy unit relies on
      assert (!(dump_valid && dumped));
      if (dumped) assert (drain_active && !drain_wait);
      if (dumped_before[0]) assert (drain_active ? drain_wait : !tail_close);
      assert (!(dump_valid && dumped_before[1]));
      if (dump_valid && seen) assert (dump_offset != last);
      if (dump_valid && !seen) assert (dump_first);
    end
  end

endmodule
