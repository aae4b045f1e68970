module each_peak
  import each_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             handoff_valid,
  output logic             handoff_ready,
  input  attempt_t         handoff_attempt,
  input  logic             handoff_grid,
  input  logic [23:0]      handoff_cycles,
  output logic [1:0]       grid_held,
  output logic             busy,
  output logic [1:0]       grid_req,
  output logic [1:0][8:0]  grid_addr,
  input  logic [1:0][31:0] grid_rdata,
  output logic             detect_valid,
  input  logic             detect_ready,
  output detect_t          detect,
  output logic             paths_valid,
  input  logic             paths_ready,
  output paths_t           paths
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DIVIDE,
    DIFFERENCE,
    NOISE,
    MULTIPLY,
    SELECT,
    OFFER
  } state_t;

  state_t state;
  logic   accept;

  assign handoff_ready = state == IDLE;
  assign busy = state != IDLE;
  assign accept = handoff_valid & handoff_ready;

  // attempt copy
  attempt_t    attempt;
  logic        grid;
  logic [23:0] cycles;
  logic        attempt_clk;

  each_clock_gate u_attempt_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (attempt_clk)
  );

  always_ff @(posedge attempt_clk or negedge rst_n) begin
    if (!rst_n) begin
      attempt <= '0;
      grid <= 1'b0;
      cycles <= '0;
    end else begin
      attempt <= handoff_attempt;
      grid <= handoff_grid;
      cycles <= handoff_cycles;
    end
  end

  // grid reads
  // Both offset counters wrap to 0 after offset 511, ready for the next
  // hand-off.
  logic       reading;
  logic [8:0] read_offset;
  logic       last_read;
  logic [1:0] returning;
  logic       read_clk;

  assign last_read = reading && read_offset == 9'd511;

  each_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= '0;
    end else begin
      read_offset <= read_offset + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      returning <= '0;
      grid_held <= '0;
    end else begin
      if (accept) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end
      returning <= {returning[0], reading};
      for (int g = 0; g < 2; g++) begin
        if (accept && handoff_grid == 1'(g)) begin
          grid_held[g] <= 1'b1;
        end else if (last_read && grid == 1'(g)) begin
          grid_held[g] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      grid_req[g] = reading && grid == 1'(g);
      grid_addr[g] = read_offset;
    end
  end

  // returned energy
  logic        sample_valid;
  logic [31:0] sample;
  logic [8:0]  sample_offset;
  logic        sample_clk;
  logic        offset_clk;

  each_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (returning[1]),
    .test_enable (test_mode),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= grid_rdata[grid];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= returning[1];
    end
  end

  each_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_mode),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_offset <= '0;
    end else begin
      sample_offset <= sample_offset + 9'd1;
    end
  end

  // window sum and mean
  // The mean is the sum divided by 4 S, one quotient bit a cycle. Sum bits 40
  // to 2 pass through the remainder, and the quotient bits enter window_sum
  // from below, so after 39 steps window_sum[31:0] holds the mean.
  logic [40:0] window_sum;
  logic [7:0]  remainder;
  logic [8:0]  trial;
  logic        quotient_bit;
  logic [31:0] window_mean;
  logic        sum_clk;
  logic        remainder_clk;

  assign trial = {remainder, window_sum[40]};
  assign quotient_bit = trial >= 9'(attempt.segments);
  assign window_mean = window_sum[31:0];

  each_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accept | sample_valid | state == DIVIDE),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else if (accept) begin
      window_sum <= '0;
    end else if (state == DIVIDE) begin
      window_sum <= {window_sum[39:0], quotient_bit};
    end else begin
      window_sum <= window_sum + 41'(sample);
    end
  end

  each_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (accept | state == DIVIDE),
    .test_enable (test_mode),
    .gclk        (remainder_clk)
  );

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (accept) begin
      remainder <= '0;
    end else if (quotient_bit) begin
      remainder <= 8'(trial - 9'(attempt.segments));
    end else begin
      remainder <= trial[7:0];
    end
  end

  // four strongest
  // Slot 0 is the strongest. A new energy goes below every slot whose energy
  // is equal, because offsets arrive in rising order. The slots start at zero,
  // which is never above a threshold, so no fill flags are kept.
  logic [3:0][31:0] top_energy;
  logic [3:0][8:0]  top_offset;
  logic [3:0][31:0] top_energy_next;
  logic [3:0][8:0]  top_offset_next;
  logic [3:0][31:0] upper_energy;
  logic [3:0][8:0]  upper_offset;
  logic [3:0]       larger;
  logic [3:0]       upper_larger;
  logic [3:0]       reported;
  logic [35:0]      threshold;
  logic             top_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      larger[j] = sample > top_energy[j];
      reported[j] = {4'd0, top_energy[j]} > threshold;
    end
  end

  assign upper_energy = {top_energy[2:0], 32'd0};
  assign upper_offset = {top_offset[2:0], 9'd0};
  assign upper_larger = {larger[2:0], 1'b0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (accept) begin
        top_energy_next[j] = '0;
        top_offset_next[j] = '0;
      end else if (state == SELECT) begin
        top_energy_next[j] = reported[j] ? top_energy[j] : '0;
        top_offset_next[j] = reported[j] ? top_offset[j] : '0;
      end else if (larger[j] && !upper_larger[j]) begin
        top_energy_next[j] = sample;
        top_offset_next[j] = sample_offset;
      end else if (larger[j]) begin
        top_energy_next[j] = upper_energy[j];
        top_offset_next[j] = upper_offset[j];
      end else begin
        top_energy_next[j] = top_energy[j];
        top_offset_next[j] = top_offset[j];
      end
    end
  end

  each_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (accept | sample_valid | state == SELECT),
    .test_enable (test_mode),
    .gclk        (top_clk)
  );

  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_energy <= '0;
      top_offset <= '0;
    end else begin
      top_energy <= top_energy_next;
      top_offset <= top_offset_next;
    end
  end

  // noise mean
  // The new mean lies between the old mean and the window mean, so the carry
  // out of the 33-bit sum is dropped.
  logic signed [32:0] difference;
  logic signed [32:0] step;
  logic [32:0]        noise_next;
  logic [31:0]        noise;
  logic               noise_unset;
  logic               difference_clk;
  logic               noise_clk;

  each_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (state == DIFFERENCE),
    .test_enable (test_mode),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= signed'({1'b0, window_mean}) - signed'({1'b0, noise});
    end
  end

  assign step = difference >>> attempt.noise_shift;
  assign noise_next = {1'b0, noise} + step;

  each_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (state == NOISE),
    .test_enable (test_mode),
    .gclk        (noise_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else if (noise_unset) begin
      noise <= window_mean;
    end else begin
      noise <= noise_next[31:0];
    end
  end

  // threshold, one bit of S x F a cycle
  // The product shifts right as it grows, so after 16 steps it holds
  // N x S x F in full and the threshold is its bits 46 to 11.
  logic [15:0] segment_factor;
  logic [32:0] partial;
  logic [47:0] product;
  logic        product_clk;

  assign segment_factor = attempt.segments * attempt.factor;
  assign partial = {1'b0, product[47:16]} + (product[0] ? {1'b0, noise} : 33'd0);
  assign threshold = product[46:11];

  each_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == NOISE | state == MULTIPLY),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (state == NOISE) begin
      product <= {32'd0, segment_factor};
    end else begin
      product <= {partial, product[15:1]};
    end
  end

  // sequence and offers
  logic [2:0] count;
  logic [5:0] iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      noise_unset <= 1'b1;
      iteration <= '0;
      count <= '0;
      detect_valid <= 1'b0;
      paths_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (sample_valid && sample_offset == 9'd511) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (iteration == 6'd38) begin
            iteration <= '0;
            state <= DIFFERENCE;
          end else begin
            iteration <= iteration + 6'd1;
          end
        end
        DIFFERENCE: begin
          state <= NOISE;
        end
        NOISE: begin
          noise_unset <= 1'b0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (iteration == 6'd15) begin
            iteration <= '0;
            state <= SELECT;
          end else begin
            iteration <= iteration + 6'd1;
          end
        end
        SELECT: begin
          count <= 3'(reported[0]) + 3'(reported[1]) + 3'(reported[2]) + 3'(reported[3]);
          detect_valid <= 1'b1;
          paths_valid <= |reported;
          state <= OFFER;
        end
        OFFER: begin
          if (detect_ready) begin
            detect_valid <= 1'b0;
          end
          if (paths_ready) begin
            paths_valid <= 1'b0;
          end
          if (!(detect_valid && !detect_ready) && !(paths_valid && !paths_ready)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // results
  always_comb begin
    detect.tag = attempt.tag;
    detect.segments = attempt.segments;
    detect.count = count;
    detect.threshold = threshold;
    detect.noise = noise;
    detect.cycles = cycles;
    detect.offset = top_offset;
    detect.energy = top_energy;
    paths.attempt = attempt;
    paths.count = count;
    paths.offset = top_offset;
  end

  // invariants
  // Every grid energy is at most S x 2^24, so the window mean is at most
  // 2^31 and the threshold fits 36 bits.
  assert property (@(posedge clk) disable iff (!rst_n) state == DIFFERENCE |-> window_sum[38:0] <= 39'h0_8000_0000)
    else $error("window mean above 2^31");

  assert property (@(posedge clk) disable iff (!rst_n) state == SELECT |-> reported == 4'b0000 || reported == 4'b0001 || reported == 4'b0011 || reported == 4'b0111 || reported == 4'b1111)
    else $error("kept energies out of order");

endmodule
