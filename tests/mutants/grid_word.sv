// the word a grid port presents, as the RTL and the mutant macro give it
module grid_word (
  input             clk,
  input             rst_n,
  input             started,
  input             enable,
  input             write,
  input      [31:0] wdata,
  input      [31:0] stored,
  output reg [31:0] rdata,
  output reg [31:0] mutant_rdata,
  output            ahead_same
);

  // The macro returns the stored word on a read and holds it through a
  // write. The mutant's macro also reads on a write and returns the written
  // word. Both start from the same output.
  reg [31:0] macro_rdata;
  reg [31:0] mutant_macro_rdata;

  always @* begin
    if (!started) assume (macro_rdata == mutant_macro_rdata);
  end

  always @(posedge clk) begin
    if (enable && write) begin
      mutant_macro_rdata <= wdata;
    end else if (enable) begin
      macro_rdata <= stored;
      mutant_macro_rdata <= stored;
    end
  end

  // the bad runs take the word a cycle late, through a second register
`ifdef LATE_WORD
  reg [31:0] early_rdata;
  reg [31:0] mutant_early_rdata;

  always @* begin
    if (!started) assume (early_rdata == mutant_early_rdata);
  end

  always @(posedge clk) begin
    early_rdata <= macro_rdata;
    mutant_early_rdata <= mutant_macro_rdata;
  end
`else
  wire [31:0] early_rdata = macro_rdata;
  wire [31:0] mutant_early_rdata = mutant_macro_rdata;
`endif

  assign ahead_same = early_rdata == mutant_early_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
      mutant_rdata <= 32'd0;
    end else begin
      rdata <= early_rdata;
      mutant_rdata <= mutant_early_rdata;
    end
  end

endmodule
