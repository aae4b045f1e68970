module grid_write_proof (
`include "grid_ports.svh"
);

`include "grid_port.svh"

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
