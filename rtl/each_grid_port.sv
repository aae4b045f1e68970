module each_grid_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        energy_req,
  input  logic        energy_write,
  input  logic [8:0]  energy_addr,
  input  logic [31:0] energy_wdata,
  input  logic        peak_req,
  input  logic [8:0]  peak_addr,
  output logic [31:0] rdata
);

  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [31:0] macro_rdata;

  // request mux
  assign enable = energy_req | peak_req;
  assign write = energy_req & energy_write;
  assign addr = energy_req ? energy_addr : peak_addr;

  each_sram_512x32 u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (energy_wdata),
    .rdata  (macro_rdata)
  );

  // read-data register
  // The macro output holds between reads and through writes, so the register
  // loads only in the cycle after a read and holds the same word as the macro.
  logic read_landing;
  logic rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= enable && !write;
    end
  end

  each_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_landing),
    .test_enable (test_mode),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

  // one owner per grid
  assert property (@(posedge clk) disable iff (!rst_n) !(energy_req && peak_req))
    else $error("energy and peak requests on one grid");

endmodule
