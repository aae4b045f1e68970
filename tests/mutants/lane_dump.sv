module lane_dump_proof (
  input         clk,
  input         rst_n,
`include "lane_ports.svh"
);

  wire [17:0] dump_i_out;
  wire [17:0] dump_q_out;
  wire        close;
  wire        active;
  wire [17:0] total_i;
  wire [17:0] total_q;

  // read with PHASE 1, as lane 1
  each_lane dut (
`include "lane_inputs.svh"
    .dump_i_out (dump_i_out),
    .dump_q_out (dump_q_out),
    .close      (close),
    .active     (active),
    .total_i    (total_i),
    .total_q    (total_q)
  );

`include "start_reset.svh"

  // The searcher guarantees that last comes with valid and that the chain
  // never shifts while this lane pair's input register holds the end of a
  // pass, as the drain proof shows.
  reg last_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_held <= 1'b0;
    end else if (!stall) begin
      last_held <= last;
    end
  end

  always @* begin
    assume (!test_mode);
    if (last) assume (valid);
    assume (!(dump_shift && last_held));
  end

  // The dump register as the mutant holds it, with '!stall && active' stuck
  // at 1. The bad run loads it in every active cycle instead, and must fail.
  reg  [17:0] mutant_i;
  reg  [17:0] mutant_q;

`ifdef LOAD_WHILE_ACTIVE
  wire        mutant_load = active;
`else
  wire        mutant_load = close;
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_i <= 18'd0;
      mutant_q <= 18'd0;
    end else if (mutant_load) begin
      mutant_i <= total_i;
      mutant_q <= total_q;
    end else if (dump_shift) begin
      mutant_i <= dump_i_in;
      mutant_q <= dump_q_in;
    end
  end

  wire same = mutant_i == dump_i_out && mutant_q == dump_q_out;

  // the next lane west reads this register only when the chain shifts
  always @* begin
    if (rst_n) begin
      assert (close == last_held);
      if (close) assert (active);
      assert (same || (close && mutant_i == total_i && mutant_q == total_q));
      if (dump_shift) assert (same);
    end
  end

endmodule
