module energy_write_proof (
`include "energy_ports.svh"
  input  [63:0]  grid_rdata
);

  wire input_valid;
  wire product_valid;
  wire energy_valid;
  wire write_pending;
  wire read_now;
  wire write_now;

  each_energy dut (
`include "energy_inputs.svh"
    .grid_rdata    (grid_rdata),
    .input_valid   (input_valid),
    .product_valid (product_valid),
    .energy_valid  (energy_valid),
    .write_pending (write_pending),
    .read_now      (read_now),
    .write_now     (write_now)
  );

`include "start_reset.svh"

  // dumps of the last three cycles, newest first
  reg [2:0] dumped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumped <= 3'd0;
    end else begin
      dumped <= {dumped[1:0], dump_valid};
    end
  end

  // The searcher guarantees both spacings, as the drain proof shows. The bad
  // run lets two dumps come three cycles apart, and must fail.
  always @* begin
    assume (!test_mode);
    assume (!(dump_valid && dumped[0]));
`ifndef THREE_APART
    assume (!(dump_valid && dumped[2]));
`endif
  end

  // write_pending as the mutant holds it, set for one cycle after each sum
  reg mutant_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_pending <= 1'b0;
    end else begin
      mutant_pending <= energy_valid;
    end
  end

  always @* begin
    if (rst_n) begin
      assert (input_valid == dumped[0] && product_valid == dumped[1] && energy_valid == dumped[2]);
      assert (!(write_pending && read_now));
      assert (mutant_pending == write_pending);
    end
  end

endmodule
