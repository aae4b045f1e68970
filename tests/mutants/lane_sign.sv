module lane_sign_proof (
  input  [31:0]  chip0,
  input  [31:0]  chip1,
  input          pn_i,
  input          pn_q,
  input  [17:0]  dump_i_in,
  input  [17:0]  dump_q_in,
`include "search_ports.svh"
);

  localparam HALF_LANES = 9;
  localparam PAIR = 4;

  wire [4:0]            lane_stall;
  wire [HALF_LANES-1:0] bcast_first;
  wire [HALF_LANES-1:0] bcast_last;
  wire [HALF_LANES-1:0] bcast_valid;
  wire                  dump_shift;
  wire                  stall;
  wire                  in_stream;
  wire                  priming;
  wire                  feeding;
  wire [13:0]           position;

  each_search search (
`include "search_inputs.svh"
    .lane_stall     (lane_stall),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_valid    (bcast_valid),
    .dump_shift     (dump_shift),
    .stall          (stall),
    .in_stream      (in_stream),
    .priming        (priming),
    .feeding        (feeding),
    .position       (position)
  );

  wire [17:0] dump_i_out;
  wire [17:0] dump_q_out;
  wire        open;
  wire        close;
  wire        active;
  wire [17:0] acc_q;
  wire [17:0] total_q;

  // lane 9, the second lane of pair 4, read with PHASE 1
  each_lane lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .stall      (lane_stall[2]),
    .chip0      (chip0),
    .chip1      (chip1),
    .pn_i       (pn_i),
    .pn_q       (pn_q),
    .ant        (1'b0),
    .first      (bcast_first[PAIR]),
    .last       (bcast_last[PAIR]),
    .valid      (bcast_valid[PAIR]),
    .dump_shift (dump_shift),
    .dump_i_in  (dump_i_in),
    .dump_q_in  (dump_q_in),
    .dump_i_out (dump_i_out),
    .dump_q_out (dump_q_out),
    .open       (open),
    .close      (close),
    .active     (active),
    .acc_q      (acc_q),
    .total_q    (total_q)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // offset parity of every window entry and of the lane input register
  reg [HALF_LANES-1:0] odd;
  reg                  lane_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= '0;
    end else if (!stall) begin
      odd <= {odd[HALF_LANES-2:0], position[0]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_odd <= 1'b0;
    end else if (!lane_stall[2]) begin
      lane_odd <= odd[PAIR];
    end
  end

  // parity of the terms added since the pass opened
  wire add = !lane_stall[2] && active;
  reg  terms_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_odd <= 1'b0;
    end else if (add) begin
      terms_odd <= open ? 1'b1 : !terms_odd;
    end
  end

  // Accumulator and dump register as the mutant holds them, with total_q[17]
  // inverted, which adds 2^17 with every term. The bad run inverts bit 16
  // instead, and must fail.
  reg  [17:0] mutant_acc;
  reg  [17:0] mutant_dump;
  wire [17:0] base = open ? 18'd0 : acc_q;
  wire [17:0] mutant_base = open ? 18'd0 : mutant_acc;
`ifdef BIT_16
  wire [17:0] mutant_total = (mutant_base + (total_q - base)) ^ 18'h10000;
`else
  wire [17:0] mutant_total = (mutant_base + (total_q - base)) ^ 18'h20000;
`endif
  wire        dump_load = add && close;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_acc <= 18'd0;
    end else if (add) begin
      mutant_acc <= mutant_total;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_dump <= 18'd0;
    end else if (dump_load) begin
      mutant_dump <= mutant_total;
    end else if (dump_shift) begin
      mutant_dump <= dump_q_in;
    end
  end

  integer j;

  always @* begin
    if (rst_n) begin
      // a pass is offsets 0 to 255 in a row, so it has an even number of terms
      assert (lane_stall == {5{stall}});
      if (priming) assert (position == 14'd0 && !feeding);
      if (in_stream && position[7:0] != 8'd0) assert (bcast_valid[0] && odd[0] == !position[0]);
      for (j = 0; j < HALF_LANES; j = j + 1) begin
        if (bcast_first[j]) assert (bcast_valid[j] && !odd[j]);
        if (bcast_last[j]) assert (bcast_valid[j] && odd[j] && !bcast_first[j]);
        if (j < HALF_LANES - 1 && bcast_valid[j] && !bcast_first[j]) assert (bcast_valid[j+1] && odd[j+1] == !odd[j]);
      end
      if (bcast_valid[PAIR] && !bcast_first[PAIR]) assert (active && lane_odd == !odd[PAIR]);
      if (open) assert (active && !lane_odd);
      if (close) assert (active && lane_odd && !open);
      if (active && !open) assert (terms_odd == lane_odd);

      // the mutant is off by 2^17 only after an odd number of terms
      assert (mutant_acc == (acc_q ^ {terms_odd, 17'd0}));
      assert (mutant_dump == dump_q_out);
    end
  end

endmodule
