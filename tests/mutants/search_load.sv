module search_load_proof (
`include "search_ports.svh"
);

  localparam LOAD = 3'd1;
  localparam EXPIRE = 3'd3;
  localparam RUN = 3'd5;
  localparam IDLE = 3'd0;

  wire [2:0] state;
  wire       code_load;
  wire       code_save;
  wire       code_restore;
  wire       code_step;
  wire       in_stream;
  wire       feeding;

  each_search dut (
`include "search_inputs.svh"
    .code_load      (code_load),
    .code_save      (code_save),
    .code_restore   (code_restore),
    .code_step      (code_step),
    .state          (state),
    .in_stream      (in_stream),
    .feeding        (feeding)
  );

`include "start_reset.svh"

  // the stream runs only in RUN, as the drain proof shows
  always @* begin
    assume (!test_mode);
    if (rst_n && state != RUN) assume (!feeding);
  end

  // Code load as the mutant drives it, with state[1] stuck at 0 in
  // 'state == LOAD', so that EXPIRE matches too. The bad run takes bit 2 stuck
  // at 1 instead, which matches RUN, and must fail.
`ifdef BIT_2_STUCK_AT_1
  wire mutant_load = {1'b1, state[1:0]} == LOAD;
`else
  wire mutant_load = {state[2], 1'b0, state[0]} == LOAD;
`endif

  // set by a load that the RTL does not make, cleared by the next load of
  // both
  reg stale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (code_load) begin
      stale <= 1'b0;
    end else if (mutant_load) begin
      stale <= 1'b1;
    end
  end

  // Until both load again, the code generator is not stepped, saved or
  // restored, and no pn bit enters the window with a valid chip.
  always @* begin
    if (rst_n) begin
      if (mutant_load != code_load) assert (state == EXPIRE);
      if (stale) assert (state == IDLE || state == LOAD || state == EXPIRE);
      if (stale || mutant_load != code_load) assert (!code_step && !code_save && !code_restore && !in_stream);
    end
  end

endmodule
