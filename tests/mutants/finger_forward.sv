module finger_forward_proof (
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

  localparam START = 3'd1;
  localparam FORWARD = 3'd2;

  wire [2:0]  state;
  wire        hold_valid;
  wire [19:0] hold_header_start;
  wire [19:0] forward_left;
  wire [19:0] header_start;

  each_finger dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .stored_chip       (stored_chip),
    .time_load         (time_load),
    .time_value        (time_value),
    .paths_valid       (paths_valid),
    .paths             (paths),
    .event_ready       (event_ready),
    .pn_i              (pn_i),
    .pn_q              (pn_q),
    .read_grant        (read_grant),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .sym_ready         (sym_ready),
    .state             (state),
    .hold_valid        (hold_valid),
    .hold_header_start (hold_header_start),
    .forward_left      (forward_left)
  );

  paths_view view (
    .paths        (paths),
    .header_start (header_start)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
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
