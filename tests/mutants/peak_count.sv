module peak_count_proof (
`include "peak_ports.svh"
  input  [63:0]  grid_rdata,
  input          detect_ready,
  input          paths_ready
);

  localparam SCAN = 3'd1;
  localparam OFFER = 3'd7;

  wire [2:0] state;
  wire [2:0] count;
  wire [3:0] reported;
  wire       reading;
  wire [1:0] returning;
  wire [8:0] read_offset;
  wire       sample_valid;
  wire [8:0] sample_offset;
  wire       detect_valid;
  wire       paths_valid;

  each_peak dut (
`include "peak_inputs.svh"
    .grid_rdata      (grid_rdata),
    .detect_valid    (detect_valid),
    .detect_ready    (detect_ready),
    .paths_valid     (paths_valid),
    .paths_ready     (paths_ready),
    .state           (state),
    .count           (count),
    .reported        (reported),
    .reading         (reading),
    .returning       (returning),
    .read_offset     (read_offset),
    .sample_valid    (sample_valid),
    .sample_offset   (sample_offset)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // The path count as the mutant holds it, loaded in every cycle instead of
  // only in SELECT.
  reg [2:0] mutant_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_count <= 3'd0;
    end else begin
      mutant_count <= {2'd0, reported[0]} + {2'd0, reported[1]} + {2'd0, reported[2]} + {2'd0, reported[3]};
    end
  end

  // reads issued and samples taken in a scan
  wire [9:0] taken = {1'b0, sample_offset} + {9'd0, returning[0]} + {9'd0, returning[1]} + {9'd0, sample_valid};

  wire [2:0] reported_count = {2'd0, reported[0]} + {2'd0, reported[1]} + {2'd0, reported[2]} + {2'd0, reported[3]};

  // The count leaves the unit only with a detection report or paths on
  // offer, and only in OFFER, where no grid word arrives and the slots and
  // the threshold hold. The bad run compares in every state and must fail.
  always @* begin
    if (rst_n) begin
      if (state != SCAN) assert (!reading && returning == 2'b00 && !sample_valid && read_offset == 9'd0
                                 && sample_offset == 9'd0);
      if (state == SCAN && reading) assert (taken == {1'b0, read_offset});
      if (state == SCAN && !reading) assert (taken == 10'd512 && read_offset == 9'd0);
      if (detect_valid || paths_valid) assert (state == OFFER);
      if (state == OFFER) assert (reported_count == count);
`ifdef ANY_STATE
      assert (mutant_count == count);
`else
      if (state == OFFER) assert (mutant_count == count);
`endif
    end
  end

endmodule
