module grid_write_proof (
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

  always @* begin
    assume (!test_mode);
    assume (!(energy_req && peak_req));
  end

  // The port as the mutant builds it, with 'write' stuck at 0 in A_REN: the
  // macro then also reads during a write and returns the written word, and
  // otherwise returns the word that the RTL's macro returns. The bad run
  // loads the read data in every cycle, as before the read-data enable, and
  // must fail.
  reg        written;
  reg [31:0] written_word;
  reg [31:0] mutant_rdata;
  wire       write = energy_req && energy_write;
  wire [31:0] mutant_macro_rdata = written ? written_word : macro_rdata;

  always @(posedge clk) begin
    if (write) begin
      written <= 1'b1;
      written_word <= energy_wdata;
    end else if (energy_req || peak_req) begin
      written <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_rdata <= 32'd0;
`ifdef EVERY_CYCLE
    end else begin
`else
    end else if (read_landing) begin
`endif
      mutant_rdata <= mutant_macro_rdata;
    end
  end

  always @* begin
    if (rst_n && read_landing) assert (!written);
    if (rst_n) assert (mutant_rdata == rdata);
  end

endmodule
