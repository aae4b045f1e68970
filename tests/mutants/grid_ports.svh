  input         clk,
  input         rst_n,
  input         test_mode,
  input         energy_req,
  input         energy_write,
  input  [8:0]  energy_addr,
  input  [31:0] energy_wdata,
  input         peak_req,
  input  [8:0]  peak_addr
