  wire [31:0] rdata;
  wire [31:0] macro_rdata;
  wire        read_landing;

  each_grid_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .energy_req   (energy_req),
    .energy_write (energy_write),
    .energy_addr  (energy_addr),
    .energy_wdata (energy_wdata),
    .peak_req     (peak_req),
    .peak_addr    (peak_addr),
    .rdata        (rdata),
    .macro_rdata  (macro_rdata),
    .read_landing (read_landing)
  );

`include "start_reset.svh"

  // one owner per grid, as the port asserts
  always @* begin
    assume (!test_mode);
    assume (!(energy_req && peak_req));
  end
