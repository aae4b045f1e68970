module grid_landing_proof (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         energy_req,
  input         energy_write,
  input  [8:0]  energy_addr,
  input  [31:0] energy_wdata,
  input         peak_req,
  input  [8:0]  peak_addr
);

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

  // The read data as the mutant loads it, with '!write' stuck at 1 in
  // read_landing, so that it also loads after every write. The macro output
  // is undefined until the first read, and energy and peak take the word only
  // after a read of their own (grid_energy, grid_peak), so the registers are
  // compared from the first read on. The bad run loads the word a cycle late
  // and must fail.
  reg        mutant_landing;
  reg        late_landing;
  reg        read_landed;
  reg        read_seen;
  reg [31:0] mutant_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_landing <= 1'b0;
      late_landing <= 1'b0;
      read_landed <= 1'b0;
      read_seen <= 1'b0;
      mutant_rdata <= 32'd0;
    end else begin
      mutant_landing <= energy_req || peak_req;
      late_landing <= mutant_landing;
      read_landed <= (energy_req || peak_req) && !(energy_req && energy_write);
      read_seen <= read_seen || read_landed;
`ifdef LATE_LOAD
      if (late_landing) mutant_rdata <= macro_rdata;
`else
      if (mutant_landing) mutant_rdata <= macro_rdata;
`endif
    end
  end

  always @* begin
    if (rst_n) assert (read_landing == read_landed);
    if (rst_n && read_landed) assert (mutant_landing);
    if (rst_n && read_seen) begin
      assert (mutant_rdata == rdata);
      if (!read_landed) assert (macro_rdata == rdata);
    end
  end

endmodule
