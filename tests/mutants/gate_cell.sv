// the clock gate as the proofs see it, a latch open while CLK is low and an AND
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = GATE | SCE;
  end

  assign GCLK = CLK & open_latch;

endmodule
