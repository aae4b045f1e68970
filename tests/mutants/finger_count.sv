module finger_count_proof (
`include "finger_ports.svh"
);

  localparam START = 3'd1;
  localparam FORWARD = 3'd2;

  wire [2:0]  state;
  wire        take;
  wire [19:0] hold_header_start;
  wire [19:0] forward_left;
  wire        code_step;

  each_finger dut (
`include "finger_inputs.svh"
    .state             (state),
    .take              (take),
    .hold_header_start (hold_header_start),
    .forward_left      (forward_left),
    .code_step         (code_step)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // header start of the attempt taken, and the code steps since START
  reg [19:0] taken;
  reg [20:0] steps;

  always @(posedge clk) begin
    if (take) taken <= hold_header_start;
    if (state == START) begin
      steps <= 21'd0;
    end else if (state == FORWARD && code_step) begin
      steps <= steps + 21'd1;
    end
  end

  // Every header start of 20 bits is allowed, 2^14 and more among them. The
  // bad run reads the RTL with bit 14 of the decrement inverted, without the
  // count invariant, and the step count must fail where FORWARD ends.
`ifndef BIT_14_INVERTED
  always @* begin
    if (rst_n && state == START) assert (forward_left == taken);
    if (rst_n && state == FORWARD) assert (steps + {1'b0, forward_left} == {1'b0, taken});
  end
`endif

  always @* begin
    if (rst_n && state == FORWARD && forward_left <= 20'd1)
      assert (steps + {20'd0, forward_left != 20'd0} == {1'b0, taken});
  end

endmodule
