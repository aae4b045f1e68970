module finger_step_proof (
`include "finger_ports.svh"
);

  localparam FORWARD = 3'd2;
  localparam CHECK = 3'd3;
  localparam DRAIN = 3'd6;

  wire [2:0]  state;
  wire [19:0] forward_left;
  wire        chip_done;
  wire        code_step;

  each_finger dut (
`include "finger_inputs.svh"
    .code_step    (code_step),
    .state        (state),
    .forward_left (forward_left),
    .chip_done    (chip_done)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // Code step as the mutant drives it, with state[0] stuck at 0 in
  // 'state == FORWARD', so that CHECK matches too. The bad run takes the
  // compare stuck at 0 instead, and must fail.
`ifdef COMPARE_STUCK_AT_0
  wire mutant_forward = 1'b0;
`else
  wire mutant_forward = {state[2:1], 1'b0} == FORWARD;
`endif

  wire mutant_step = (mutant_forward && forward_left != 20'd0) || chip_done;

  // FORWARD leaves at a count of 1 or 0 and the count then holds until the
  // next take
  always @* begin
    if (rst_n) begin
      if (state >= CHECK && state <= DRAIN) assert (forward_left == 20'd0);
      assert (mutant_step == code_step);
    end
  end

endmodule
