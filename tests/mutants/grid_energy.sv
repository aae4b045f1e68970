module grid_energy_proof (
`include "energy_ports.svh"
  input  [1:0]  peak_req,
  input  [63:0] stored
);

  wire [1:0]       grid_req;
  wire [1:0]       grid_write;
  wire [63:0]      grid_wdata;
  wire [63:0]      grid_rdata;
  wire [63:0]      mutant_rdata;
  wire             energy_valid;
  wire             energy_first;
  wire             energy_grid;
  wire             product_valid;
  wire             product_first;
  wire             product_grid;
  wire [1:0]       ahead_same;

  each_energy dut (
`include "energy_inputs.svh"
    .grid_req     (grid_req),
    .grid_write   (grid_write),
    .grid_wdata   (grid_wdata),
    .grid_rdata   (grid_rdata),
    .energy_valid (energy_valid),
    .energy_first (energy_first),
    .energy_grid  (energy_grid),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_grid  (product_grid)
  );

`include "start_reset.svh"

  // the peak unit reads a grid only while the energy unit leaves it alone,
  // as each_grid_port asserts
  always @* begin
    assume (!test_mode);
    assume ((peak_req & grid_req) == 2'b00);
  end

  genvar g;

  for (g = 0; g < 2; g = g + 1) begin : g_port
    grid_word port (
      .clk          (clk),
      .rst_n        (rst_n),
      .started      (started),
      .enable       (grid_req[g] | peak_req[g]),
      .write        (grid_write[g]),
      .wdata        (grid_wdata[32*g +: 32]),
      .stored       (stored[32*g +: 32]),
      .rdata        (grid_rdata[32*g +: 32]),
      .mutant_rdata (mutant_rdata[32*g +: 32]),
      .ahead_same   (ahead_same[g])
    );
  end

  // The energy unit takes a grid word only two cycles after its own read,
  // and no write comes between the read and the port register.
  always @* begin
    if (rst_n) begin
      if (product_valid && !product_first) assert (ahead_same[product_grid]);
      if (energy_valid && !energy_first) assert (grid_rdata[32*energy_grid +: 32] == mutant_rdata[32*energy_grid +: 32]);
    end
  end

endmodule
