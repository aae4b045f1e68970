// the grid macro as the kit's model behaves with A_REN tied to ~A_WEN: a read
// gives any word and a write leaves the output as it was
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  (* anyseq *) reg [31:0] word;
  reg [31:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) dout <= word;
  end

  assign A_DOUT = dout;

endmodule
