module lane_active_proof (
  input         clk,
  input         rst_pin_n,
`include "lane_ports.svh"
);

  wire        rst_n;
  wire        active;
  wire [17:0] dump_i_out;
  wire [17:0] dump_q_out;

  // the core reset reaches the lanes through its synchronizer, and the bad
  // run takes it straight from the pin instead, and must fail
`include "core_reset.svh"

  // read with PHASE 0, as lane 12
  each_lane dut (
`include "lane_inputs.svh"
    .dump_i_out (dump_i_out),
    .dump_q_out (dump_q_out),
    .active     (active)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // the stall copy and the valid window come from searcher flops on the same
  // reset, so both are 0 while it lasts
  always @* begin
    if (!started) assume (!rst_pin_n);
    assume (!test_mode);
    if (!rst_n) assume (!stall && !valid);
  end

  // active as the mutant holds it, with no reset and from any start value
  reg mutant_active;

  always @(posedge clk) begin
    if (!stall) begin
      mutant_active <= valid;
    end
  end

  always @* begin
    if (rst_n) assert (mutant_active == active);
  end

endmodule
