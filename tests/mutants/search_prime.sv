module search_prime_proof (
`include "search_ports.svh"
);

  localparam LAST_POSITION = 14'd14855;

  wire        run_go;
  wire        stall;
  wire        priming;
  wire [1:0]  prime_count;
  wire        feeding;
  wire [13:0] position;

  each_search dut (
`include "search_inputs.svh"
    .run_go         (run_go),
    .stall          (stall),
    .priming        (priming),
    .prime_count    (prime_count),
    .feeding        (feeding),
    .position       (position)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // The priming count as the mutant holds it, with prime_count[1] stuck at 0
  // in the decrement. It runs 2, 3, 0 where the RTL runs 2, 1, 0. The bad run
  // takes bit 0 stuck at 0 instead, which never reaches 0, and must fail.
  reg        mutant_priming;
  reg  [1:0] mutant_count;
  reg        mutant_feeding;

`ifdef BIT_0_STUCK_AT_0
  wire [1:0] mutant_operand = {mutant_count[1], 1'b0};
`else
  wire [1:0] mutant_operand = {1'b0, mutant_count[0]};
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_priming <= 1'b0;
      mutant_count <= 2'd0;
      mutant_feeding <= 1'b0;
    end else if (run_go) begin
      mutant_priming <= 1'b1;
      mutant_count <= 2'd2;
      mutant_feeding <= 1'b0;
    end else if (!stall) begin
      if (mutant_priming) begin
        mutant_count <= mutant_operand - 2'd1;
        if (mutant_count == 2'd0) begin
          mutant_priming <= 1'b0;
          mutant_feeding <= 1'b1;
        end
      end else if (mutant_feeding && position == LAST_POSITION) begin
        mutant_feeding <= 1'b0;
      end
    end
  end

  // the count is read only as 'prime_count == 0' while priming
  always @* begin
    if (rst_n) begin
      if (priming) assert (prime_count != 2'd3);
      if (priming) assert (mutant_count == prime_count || (prime_count == 2'd1 && mutant_count == 2'd3));
      assert (mutant_priming == priming);
      assert (mutant_feeding == feeding);
    end
  end

endmodule
