module each_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [7:0]  smp_ant0_i,
  input  logic [7:0]  smp_ant0_q,
  input  logic [7:0]  smp_ant1_i,
  input  logic [7:0]  smp_ant1_q,
  input  logic        time_load,
  input  logic [31:0] time_value,
  output logic        time_taken,
  output logic        write_req,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data0,
  output logic [63:0] write_data1,
  output logic [31:0] stored_chip,
  output logic [31:0] first_chip,
  output logic        ring_full
);

  // sample input registers
  logic        sample_valid;
  logic [15:0] sample0;
  logic [15:0] sample1;
  logic        sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // samples are read only behind sample_valid, so they load only with smp_valid
  each_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_mode),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= '0;
      sample1 <= '0;
    end else begin
      sample0 <= {smp_ant0_q, smp_ant0_i};
      sample1 <= {smp_ant1_q, smp_ant1_i};
    end
  end

  // half-chip position within the word
  logic [1:0] phase;
  logic       word_done;

  assign word_done = sample_valid && phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (sample_valid) begin
      phase <= phase + 2'd1;
    end
  end

  // word assembly
  // the slots double as write data. They hold for the write two cycles after the
  // fourth sample because the next instant arrives at least four cycles later.
  logic [3:0][15:0] word0;
  logic [3:0][15:0] word1;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [15:0] value0;
    logic [15:0] value1;

    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid && phase == i),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value0 <= '0;
        value1 <= '0;
      end else begin
        value0 <= sample0;
        value1 <= sample1;
      end
    end

    assign word0[i] = value0;
    assign word1[i] = value1;
  end

  assign write_data0 = word0;
  assign write_data1 = word1;

  // write request, one cycle ahead of the buffer write
  logic write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 1'b0;
      write_now <= 1'b0;
    end else begin
      write_req <= word_done;
      write_now <= write_req;
    end
  end

  // a time load waits for the word in assembly and its write, so the next
  // sample, even one in this cycle, is the first of the loaded chip
  assign time_taken = time_load && phase == 2'd0 && !write_req && !write_now;

  assign write_addr = stored_chip[9:1];

  // stored chip and first valid chip
  logic chip_clk;
  logic first_clk;

  each_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (write_now || time_taken),
    .test_enable (test_mode),
    .gclk        (chip_clk)
  );

  each_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (time_taken),
    .test_enable (test_mode),
    .gclk        (first_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_chip <= '0;
    end else begin
      stored_chip <= time_taken ? time_value : stored_chip + 32'd2;
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_chip <= '0;
    end else begin
      first_chip <= time_value;
    end
  end

  // ring full once C - F reaches 1,024, which C passes in steps of 2, so the
  // low 11 bits of the difference are enough
  logic [10:0] stored_span;

  assign stored_span = stored_chip[10:0] - first_chip[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
    end else if (time_taken) begin
      ring_full <= 1'b0;
    end else if (stored_span[10]) begin
      ring_full <= 1'b1;
    end
  end

  sample_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    sample_valid |-> !$past(sample_valid) && !$past(sample_valid, 2) && !$past(sample_valid, 3));

endmodule
