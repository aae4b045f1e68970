module search_count_proof (
`include "search_ports.svh"
);

  localparam RUN = 3'd5;
  localparam DONE = 3'd6;

  wire [2:0]  state;
  wire        accept;
  wire        run_go;
  wire        finish;
  wire        read_fired;
  wire        counting;
  wire [23:0] cycle_count;
  wire [23:0] max_cycles;
  wire        handoff_valid;
  wire [23:0] handoff_cycles;

  each_search dut (
`include "search_inputs.svh"
    .handoff_valid  (handoff_valid),
    .handoff_cycles (handoff_cycles),
    .state          (state),
    .accept         (accept),
    .run_go         (run_go),
    .finish         (finish),
    .read_fired     (read_fired),
    .counting       (counting),
    .cycle_count    (cycle_count),
    .max_cycles     (max_cycles)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // The segment count as the mutant holds it. counting has no reset, so it
  // starts from any value and keeps it through a reset. The bad run also
  // loses the clear at the start of a segment, and must fail.
  reg        mutant_counting;
  reg [23:0] mutant_count;
  reg [23:0] mutant_max;

`ifdef NO_SEGMENT_CLEAR
  wire       mutant_clear = finish;
`else
  wire       mutant_clear = run_go || finish;
`endif

  always @(posedge clk) begin
    if (mutant_clear) begin
      mutant_counting <= 1'b0;
    end else if (state == RUN && read_fired) begin
      mutant_counting <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_count <= 24'd0;
    end else if (run_go) begin
      mutant_count <= 24'd0;
    end else if (mutant_counting || read_fired) begin
      if (!mutant_counting) begin
        mutant_count <= 24'd1;
      end else if (mutant_count != 24'hffffff) begin
        mutant_count <= mutant_count + 24'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_max <= 24'd0;
    end else if (accept) begin
      mutant_max <= 24'd0;
    end else if (finish) begin
      mutant_max <= mutant_count > mutant_max ? mutant_count : mutant_max;
    end
  end

  reg [23:0] mutant_handoff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_handoff <= 24'd0;
    end else if (state == DONE && !handoff_valid) begin
      mutant_handoff <= mutant_max;
    end
  end

  // the count is read only at the end of a segment, in RUN
  always @* begin
    if (rst_n) begin
      if (state == RUN) assert (mutant_counting == counting && mutant_count == cycle_count);
      assert (mutant_max == max_cycles);
      assert (mutant_handoff == handoff_cycles);
    end
  end

endmodule
