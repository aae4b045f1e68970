module search_pass_proof (
`include "search_ports.svh"
);

  localparam PASSES = 6'd58;

  wire       run_go;
  wire       drain_start;
  wire       drain_active;
  wire       drain_wait;
  wire [4:0] drain_lane;
  wire [5:0] drain_pass;

  each_search dut (
`include "search_inputs.svh"
    .run_go         (run_go),
    .drain_start    (drain_start),
    .drain_active   (drain_active),
    .drain_wait     (drain_wait),
    .drain_lane     (drain_lane),
    .drain_pass     (drain_pass)
  );

  // the bad run starts from any state, with no reset, and must fail
`ifndef ANY_START
`include "start_reset.svh"
`endif

  always @* begin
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
