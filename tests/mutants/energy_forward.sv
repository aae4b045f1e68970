module energy_forward_proof (
`include "energy_ports.svh"
  input  [63:0]  grid_rdata
);

  wire       input_valid;
  wire       product_valid;
  wire       energy_valid;
  wire [8:0] input_offset;
  wire [8:0] product_offset;
  wire [8:0] energy_offset;
  wire [8:0] write_offset;
  wire       input_first;
  wire       product_first;
  wire       energy_first;

  each_energy dut (
`include "energy_inputs.svh"
    .grid_rdata     (grid_rdata),
    .input_valid    (input_valid),
    .product_valid  (product_valid),
    .energy_valid   (energy_valid),
    .input_offset   (input_offset),
    .product_offset (product_offset),
    .energy_offset  (energy_offset),
    .write_offset   (write_offset),
    .input_first    (input_first),
    .product_first  (product_first),
    .energy_first   (energy_first)
  );

`include "start_reset.svh"

  // the last three dumps since reset, newest first
  reg [1:0] count;
  reg [8:0] offset_0;
  reg [8:0] offset_1;
  reg [8:0] offset_2;
  reg       first_0;
  reg       first_1;
  reg       first_2;
  reg       dumped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      offset_0 <= 9'd0;
      offset_1 <= 9'd0;
      offset_2 <= 9'd0;
      first_0 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      dumped <= 1'b0;
    end else begin
      dumped <= dump_valid;
      if (dump_valid) begin
        count <= count == 2'd3 ? 2'd3 : count + 2'd1;
        offset_0 <= dump_offset;
        offset_1 <= offset_0;
        offset_2 <= offset_1;
        first_0 <= dump_first;
        first_1 <= first_0;
        first_2 <= first_1;
      end
    end
  end

  // The searcher guarantees these, as the drain proof shows. The bad run
  // also lets a dump repeat the offset of the one before, and must fail.
  always @* begin
    assume (!test_mode);
    assume (!(dump_valid && dumped));
    if (dump_valid && count == 2'd0) assume (dump_first);
`ifndef REPEATED_OFFSET
    if (dump_valid && count != 2'd0) assume (dump_offset != offset_0);
`endif
  end

  wire [1:0] in_flight = {1'b0, input_valid} + {1'b0, product_valid} + {1'b0, energy_valid};

  always @* begin
    if (rst_n) begin
`ifndef REPEATED_OFFSET
      if (count >= 2'd2) assert (offset_0 != offset_1);
      if (count == 2'd3) assert (offset_1 != offset_2);
      if (count == 2'd1) assert (first_0);
      if (count == 2'd2) assert (first_1);
      assert (input_valid == dumped);
      if (input_valid) assert (!product_valid && count != 2'd0 && input_offset == offset_0 && input_first == first_0);
      if (product_valid) assert (!energy_valid && count != 2'd0 && product_offset == offset_0 && product_first == first_0);
      if (energy_valid && input_valid) assert (count >= 2'd2 && energy_offset == offset_1 && energy_first == first_1);
      if (energy_valid && !input_valid) assert (count != 2'd0 && energy_offset == offset_0 && energy_first == first_0);
      if (count > in_flight) begin
        case (in_flight)
          2'd0: assert (write_offset == offset_0);
          2'd1: assert (write_offset == offset_1);
          default: assert (write_offset == offset_2);
        endcase
      end
`endif
      if (energy_valid && !energy_first) assert (energy_offset != write_offset);
    end
  end

endmodule
