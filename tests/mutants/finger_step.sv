module finger_step_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [31:0]  stored_chip,
  input          time_load,
  input  [31:0]  time_value,
  input          paths_valid,
  input  [285:0] paths,
  input          event_ready,
  input          pn_i,
  input          pn_q,
  input  [1:0]   read_grant,
  input  [1:0]   read_valid,
  input  [127:0] read_data,
  input          sym_ready
);

  localparam FORWARD = 3'd2;
  localparam CHECK = 3'd3;
  localparam DRAIN = 3'd6;

  wire [2:0]  state;
  wire [19:0] forward_left;
  wire        chip_done;
  wire        code_step;

  each_finger dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .stored_chip  (stored_chip),
    .time_load    (time_load),
    .time_value   (time_value),
    .paths_valid  (paths_valid),
    .paths        (paths),
    .event_ready  (event_ready),
    .pn_i         (pn_i),
    .pn_q         (pn_q),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .sym_ready    (sym_ready),
    .code_step    (code_step),
    .state        (state),
    .forward_left (forward_left),
    .chip_done    (chip_done)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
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
