module grid_landing_proof (
`include "grid_ports.svh"
);

`include "grid_port.svh"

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
