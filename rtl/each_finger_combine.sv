module each_finger_combine #(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               finger_valid,
  input  logic signed [16:0] finger_pi,
  input  logic signed [16:0] finger_pq,
  input  logic signed [16:0] finger_di,
  input  logic signed [16:0] finger_dq,
  input  logic               finger_first,
  input  logic               finger_final,
  input  logic               symbol_header,
  input  logic               symbol_first,
  input  logic               symbol_last,
  input  logic [4:0]         scale,
  input  logic               symmetric,

  input  logic               reserve,
  output logic               room,
  output logic               idle,

  output logic               sym_valid,
  input  logic               sym_ready,
  output logic [7:0]         sym_data,
  output logic               sym_first,
  output logic               sym_header,
  output logic               sym_last,

  output logic               clipped
);

  // finger hold, two products a finger
  logic               hold_valid;
  logic               hold_second;
  logic signed [16:0] hold_pi;
  logic signed [16:0] hold_pq;
  logic signed [16:0] hold_di;
  logic signed [16:0] hold_dq;
  logic               hold_first;
  logic               hold_final;
  logic [2:0]         hold_flags;
  logic               hold_gclk;

  each_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (finger_valid),
    .test_enable (test_mode),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pi <= '0;
      hold_pq <= '0;
      hold_di <= '0;
      hold_dq <= '0;
      hold_first <= 1'b0;
      hold_final <= 1'b0;
      hold_flags <= 3'd0;
    end else begin
      hold_pi <= finger_pi;
      hold_pq <= finger_pq;
      hold_di <= finger_di;
      hold_dq <= finger_dq;
      hold_first <= finger_first;
      hold_final <= finger_final;
      hold_flags <= {symbol_header, symbol_first, symbol_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_second <= 1'b0;
    end else if (finger_valid) begin
      hold_valid <= 1'b1;
      hold_second <= 1'b0;
    end else if (hold_valid && !hold_second) begin
      hold_second <= 1'b1;
    end else begin
      hold_valid <= 1'b0;
      hold_second <= 1'b0;
    end
  end

  // multiply, first stage: two partial products split at bit 9 of the channel term
  logic signed [16:0] mul_pilot;
  logic signed [16:0] mul_channel;
  logic signed [26:0] part_low;
  logic signed [24:0] part_high;

  assign mul_pilot = hold_second ? hold_pq : hold_pi;
  assign mul_channel = hold_second ? hold_dq : hold_di;
  assign part_low = mul_pilot * $signed({1'b0, mul_channel[8:0]});
  assign part_high = mul_pilot * $signed(mul_channel[16:9]);

  logic               part_valid;
  logic               part_first;
  logic               part_final;
  logic [2:0]         part_flags;
  logic signed [26:0] part_low_q;
  logic signed [24:0] part_high_q;
  logic               part_gclk;

  each_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (test_mode),
    .gclk        (part_gclk)
  );

  always_ff @(posedge part_gclk or negedge rst_n) begin
    if (!rst_n) begin
      part_low_q <= '0;
      part_high_q <= '0;
      part_first <= 1'b0;
      part_final <= 1'b0;
      part_flags <= 3'd0;
    end else begin
      part_low_q <= part_low;
      part_high_q <= part_high;
      part_first <= hold_first && !hold_second;
      part_final <= hold_final && hold_second;
      part_flags <= hold_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= hold_valid;
    end
  end

  // multiply, second stage
  logic signed [33:0] low_wide;
  logic signed [33:0] high_wide;
  logic signed [33:0] product;

  assign low_wide = 34'(part_low_q);
  assign high_wide = 34'(part_high_q);
  assign product = (high_wide <<< 9) + low_wide;

  logic               product_valid;
  logic               product_first;
  logic               product_final;
  logic [2:0]         product_flags;
  logic signed [33:0] product_q;
  logic               product_gclk;

  each_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (test_mode),
    .gclk        (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      product_first <= 1'b0;
      product_final <= 1'b0;
      product_flags <= 3'd0;
    end else begin
      product_q <= product;
      product_first <= part_first;
      product_final <= part_final;
      product_flags <= part_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  // symbol sum over the fingers
  logic signed [37:0] product_ext;
  logic signed [37:0] sum;
  logic               sum_done;
  logic [2:0]         sum_flags;
  logic               sum_gclk;

  assign product_ext = 38'(product_q);

  each_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gclk        (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_flags <= 3'd0;
    end else begin
      sum <= product_first ? product_ext : sum + product_ext;
      sum_flags <= product_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_final;
    end
  end

  // round half up
  logic signed [38:0] half;
  logic signed [38:0] sum_ext;
  logic signed [38:0] rounded;
  logic               rounded_valid;
  logic [2:0]         rounded_flags;
  logic               rounded_gclk;

  assign half = (scale == 5'd0) ? 39'sd0 : (39'sd1 <<< (scale - 5'd1));
  assign sum_ext = 39'(sum);

  each_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (test_mode),
    .gclk        (rounded_gclk)
  );

  always_ff @(posedge rounded_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
      rounded_flags <= 3'd0;
    end else begin
      rounded <= sum_ext + half;
      rounded_flags <= sum_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_done;
    end
  end

  // shift and saturate
  logic signed [38:0] shifted;
  logic signed [38:0] lowest;
  logic [7:0]         symbol;

  assign shifted = rounded >>> scale;
  assign lowest = symmetric ? -39'sd127 : -39'sd128;

  always_comb begin
    if (shifted > 39'sd127) begin
      symbol = 8'h7f;
    end else if (shifted < lowest) begin
      symbol = lowest[7:0];
    end else begin
      symbol = shifted[7:0];
    end
  end

  // output queue, entry 0 drives the ports
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]          entry_valid;
  logic [DEPTH-1:0][10:0]    entry;
  logic [DEPTH-1:0]          entry_load;
  logic [DEPTH-1:0]          entry_gclk;
  logic [COUNT_BITS-1:0]     count;
  logic [COUNT_BITS-1:0]     push_index;
  logic                      push;
  logic                      pop;

  assign push = rounded_valid;
  assign pop = sym_valid && sym_ready;

  // a saturated symbol, flagged in the cycle after it enters the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= push && (shifted > 39'sd127 || shifted < lowest);
    end
  end

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + COUNT_BITS'(entry_valid[k]);
    end
  end

  assign push_index = pop ? count - 1'b1 : count;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [10:0] entry_next;

    assign entry_load[k] = (push && push_index == COUNT_BITS'(k)) || (pop && k < DEPTH - 1);

    if (k < DEPTH - 1) begin : g_shift
      assign entry_next = (push && push_index == COUNT_BITS'(k)) ? {symbol, rounded_flags} : entry[k + 1];
    end else begin : g_tail
      assign entry_next = {symbol, rounded_flags};
    end

    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (test_mode),
      .gclk        (entry_gclk[k])
    );

    logic [10:0] stored;
    logic        stored_valid;

    always_ff @(posedge entry_gclk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else if (push || pop) begin
        stored_valid <= COUNT_BITS'(k) < count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      end
    end

    assign entry[k] = stored;
    assign entry_valid[k] = stored_valid;
  end

  assign sym_valid = entry_valid[0];
  assign {sym_data, sym_header, sym_first, sym_last} = entry[0];

  // places promised to symbols in flight or queued
  logic [COUNT_BITS-1:0] reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve != pop) begin
      reserved <= reserve ? reserved + 1'b1 : reserved - 1'b1;
    end
  end

  assign room = reserved < COUNT_BITS'(DEPTH);
  assign idle = !hold_valid && !part_valid && !product_valid && !sum_done && !rounded_valid;

  hold_not_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    finger_valid |-> !(hold_valid && !hold_second));

  push_has_place : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count < COUNT_BITS'(DEPTH)) || pop);

  reserve_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> room);

endmodule
