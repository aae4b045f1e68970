module grid_peak_proof (
`include "peak_ports.svh"
  input          detect_ready,
  input          paths_ready,
  input  [1:0]   energy_req,
  input  [1:0]   energy_write,
  input  [63:0]  energy_wdata,
  input  [63:0]  stored
);

  localparam IDLE = 3'd0;
  localparam SCAN = 3'd1;

  wire [1:0]  grid_req;
  wire [63:0] grid_rdata;
  wire [63:0] mutant_rdata;
  wire [1:0]  ahead_same;
  wire [2:0]  state;
  wire        grid;
  wire        reading;
  wire [1:0]  returning;
  wire [8:0]  read_offset;
  wire        sample_valid;
  wire [8:0]  sample_offset;

  each_peak dut (
`include "peak_inputs.svh"
    .grid_req        (grid_req),
    .grid_rdata      (grid_rdata),
    .detect_ready    (detect_ready),
    .paths_ready     (paths_ready),
    .state           (state),
    .grid            (grid),
    .reading         (reading),
    .returning       (returning),
    .read_offset     (read_offset),
    .sample_valid    (sample_valid),
    .sample_offset   (sample_offset)
  );

`include "start_reset.svh"

  // the energy unit works on a grid only while the peak unit leaves it
  // alone, as each_grid_port asserts
  always @* begin
    assume (!test_mode);
    assume ((energy_req & grid_req) == 2'b00);
  end

  genvar g;

  for (g = 0; g < 2; g = g + 1) begin : g_port
    grid_word port (
      .clk          (clk),
      .rst_n        (rst_n),
      .started      (started),
      .enable       (grid_req[g] | energy_req[g]),
      .write        (energy_req[g] & energy_write[g]),
      .wdata        (energy_wdata[32*g +: 32]),
      .stored       (stored[32*g +: 32]),
      .rdata        (grid_rdata[32*g +: 32]),
      .mutant_rdata (mutant_rdata[32*g +: 32]),
      .ahead_same   (ahead_same[g])
    );
  end

  // reads issued and samples taken in a scan
  wire [9:0] taken = {1'b0, sample_offset} + {9'd0, returning[0]} + {9'd0, returning[1]} + {9'd0, sample_valid};

  // The peak unit samples a grid word only two cycles after its own read,
  // and the grid it reads holds through the scan.
  always @* begin
    if (rst_n) begin
      if (state != SCAN) assert (!reading && returning == 2'b00 && !sample_valid && read_offset == 9'd0
                                 && sample_offset == 9'd0);
      if (state == SCAN && reading) assert (taken == {1'b0, read_offset});
      if (state == SCAN && !reading) assert (taken == 10'd512 && read_offset == 9'd0);
      if (returning[0]) assert (ahead_same[grid]);
      if (returning[1]) assert (grid_rdata[32*grid +: 32] == mutant_rdata[32*grid +: 32]);
    end
  end

endmodule
