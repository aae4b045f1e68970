module search_pass_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [31:0]  stored_chip,
  input  [31:0]  first_chip,
  input          ring_full,
  input          attempt_valid,
  input  [246:0] attempt,
  input          expired_ready,
  input          write_req,
  input  [1:0]   word_valid,
  input  [127:0] word,
  input          energy_pending,
  input  [1:0]   grid_held,
  input          handoff_ready
);

  localparam PASSES = 6'd58;

  wire       run_go;
  wire       drain_start;
  wire       drain_active;
  wire       drain_wait;
  wire [4:0] drain_lane;
  wire [5:0] drain_pass;

  each_search dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .stored_chip    (stored_chip),
    .first_chip     (first_chip),
    .ring_full      (ring_full),
    .attempt_valid  (attempt_valid),
    .attempt        (attempt),
    .expired_ready  (expired_ready),
    .write_req      (write_req),
    .word_valid     (word_valid),
    .word           (word),
    .energy_pending (energy_pending),
    .grid_held      (grid_held),
    .handoff_ready  (handoff_ready),
    .run_go         (run_go),
    .drain_start    (drain_start),
    .drain_active   (drain_active),
    .drain_wait     (drain_wait),
    .drain_lane     (drain_lane),
    .drain_pass     (drain_pass)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // the bad run starts from any state, with no reset, and must fail
  always @* begin
`ifndef ANY_START
    if (!started) assume (!rst_n);
`endif
    assume (!test_mode);
  end

  // The pass count as the mutant holds it, with bit 2 of the increment
  // inverted. Its steps visit all 64 values and return to 0 after 64, so it is
  // a fixed function of the RTL's count.
  reg [5:0] mutant_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_pass <= 6'd0;
    end else begin
      if (run_go) begin
        mutant_pass <= 6'd0;
      end
      if (!drain_start && drain_active && !drain_wait && drain_lane == 5'd17) begin
        mutant_pass <= (mutant_pass + 6'd1) ^ 6'd4;
      end
    end
  end

  function [5:0] mutant_value(input [5:0] pass);
    integer i;
    begin
      mutant_value = 6'd0;
      for (i = 0; i < 64; i = i + 1) begin
        if (i < pass) mutant_value = (mutant_value + 6'd1) ^ 6'd4;
      end
    end
  endfunction

  // the count is read only through bit 0 and the compare with the last pass
  always @* begin
    if (rst_n) begin
      assert (mutant_pass == mutant_value(drain_pass));
      assert (mutant_pass[0] == drain_pass[0]);
      assert ((mutant_pass == PASSES) == (drain_pass == PASSES));
    end
  end

endmodule
