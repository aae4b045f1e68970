module finger_forward_proof (
`include "finger_ports.svh"
);

  localparam START = 3'd1;
  localparam FORWARD = 3'd2;

  wire [2:0]  state;
  wire        hold_valid;
  wire [19:0] hold_header_start;
  wire [19:0] forward_left;
  wire [19:0] header_start;

  each_finger dut (
`include "finger_inputs.svh"
    .state             (state),
    .hold_valid        (hold_valid),
    .hold_header_start (hold_header_start),
    .forward_left      (forward_left)
  );

  paths_view view (
    .paths        (paths),
    .header_start (header_start)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // The parser refuses H0 below 256 S, and S is at least 1. The bad run
  // leaves that out, and the last assertion must then fail.
`ifndef ANY_HEADER_START
  always @* begin
    if (paths_valid) assume (header_start >= 20'd256);
    if (rst_n && hold_valid) assert (hold_header_start >= 20'd256);
    if (rst_n && state == START) assert (forward_left >= 20'd256);
  end
`endif

  always @* begin
    if (rst_n && state == FORWARD) assert (forward_left != 20'd0);
  end

endmodule
