module each_lane #(
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stall,
  input  logic [31:0] chip0,
  input  logic [31:0] chip1,
  input  logic        pn_i,
  input  logic        pn_q,
  input  logic        ant,
  input  logic        first,
  input  logic        last,
  input  logic        valid,
  input  logic        dump_shift,
  input  logic [17:0] dump_i_in,
  input  logic [17:0] dump_q_in,
  output logic [17:0] dump_i_out,
  output logic [17:0] dump_q_out
);

  // lane input register
  logic [15:0] sample;
  logic        input_clk;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        code_i;
  logic        code_q;
  logic        open;
  logic        close;
  logic        active;

  assign sample = ant ? chip1[16*PHASE +: 16] : chip0[16*PHASE +: 16];

  // the input register runs only while the lane's window or its last entry
  // is in flight, so an idle lane keeps its despread and accumulate inputs still
  each_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!stall && (valid || active)),
    .test_enable (test_mode),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      code_i <= 1'b0;
      code_q <= 1'b0;
      open <= 1'b0;
      close <= 1'b0;
      active <= 1'b0;
    end else begin
      sample_i <= sample[7:0];
      sample_q <= sample[15:8];
      code_i <= pn_i;
      code_q <= pn_q;
      open <= first;
      close <= last;
      active <= valid;
    end
  end

  // despread
  // each term is +-(I + Q) or +-(I - Q). The negation goes into the carry of the
  // accumulator add, because -(I + Q) reaches 256 and does not fit 9 bits.
  logic signed [8:0]  sum;
  logic signed [8:0]  difference;
  logic               same;
  logic signed [8:0]  term_i;
  logic signed [8:0]  term_q;
  logic               negate_i;
  logic               negate_q;

  assign sum = 9'(signed'(sample_i)) + 9'(signed'(sample_q));
  assign difference = 9'(signed'(sample_i)) - 9'(signed'(sample_q));
  assign same = code_i == code_q;
  assign term_i = same ? sum : difference;
  assign term_q = same ? difference : sum;
  assign negate_i = code_i;
  assign negate_q = !code_q;

  // accumulate
  logic        [17:0] acc_i;
  logic        [17:0] acc_q;
  logic        [17:0] base_i;
  logic        [17:0] base_q;
  logic        [17:0] total_i;
  logic        [17:0] total_q;
  logic               acc_clk;

  assign base_i = open ? '0 : acc_i;
  assign base_q = open ? '0 : acc_q;
  assign total_i = base_i + (18'(term_i) ^ {18{negate_i}}) + 18'(negate_i);
  assign total_q = base_q + (18'(term_q) ^ {18{negate_q}}) + 18'(negate_q);

  each_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (!stall && active),
    .test_enable (test_mode),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= total_i;
      acc_q <= total_q;
    end
  end

  // dump register, loaded at the end of a pass and shifted west
  logic dump_load;
  logic dump_clk;

  assign dump_load = !stall && active && close;

  each_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load || dump_shift),
    .test_enable (test_mode),
    .gclk        (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i_out <= '0;
      dump_q_out <= '0;
    end else if (dump_load) begin
      dump_i_out <= total_i;
      dump_q_out <= total_q;
    end else begin
      dump_i_out <= dump_i_in;
      dump_q_out <= dump_q_in;
    end
  end

  dump_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(dump_load && dump_shift));

endmodule
