module each_energy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             dump_valid,
  input  logic [17:0]      dump_i,
  input  logic [17:0]      dump_q,
  input  logic [8:0]       dump_offset,
  input  logic             dump_first,
  input  logic             dump_grid,
  output logic             pending,
  output logic [1:0]       grid_req,
  output logic [1:0]       grid_write,
  output logic [1:0][8:0]  grid_addr,
  output logic [1:0][31:0] grid_wdata,
  input  logic [1:0][31:0] grid_rdata
);

  // input register
  logic        input_valid;
  logic [17:0] input_i;
  logic [17:0] input_q;
  logic [8:0]  input_offset;
  logic        input_first;
  logic        input_grid;
  logic        input_clk;

  each_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (test_mode),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
      input_offset <= '0;
      input_first <= 1'b0;
      input_grid <= 1'b0;
    end else begin
      input_i <= dump_i;
      input_q <= dump_q;
      input_offset <= dump_offset;
      input_first <= dump_first;
      input_grid <= dump_grid;
    end
  end

  // partial squares
  // With v = high * 2^9 + low (signed high, unsigned low), v^2 is
  // high^2 * 2^18 + high * low * 2^10 + low^2, and the two squares concatenate.
  logic signed [8:0]  i_high;
  logic [8:0]         i_low;
  logic signed [8:0]  q_high;
  logic [8:0]         q_low;
  logic signed [17:0] i_high_square;
  logic signed [17:0] q_high_square;
  logic signed [17:0] i_cross_next;
  logic signed [17:0] q_cross_next;
  logic [17:0]        i_low_square;
  logic [17:0]        q_low_square;

  assign i_high = signed'(input_i[17:9]);
  assign i_low = input_i[8:0];
  assign q_high = signed'(input_q[17:9]);
  assign q_low = input_q[8:0];

  assign i_high_square = i_high * i_high;
  assign q_high_square = q_high * q_high;
  assign i_cross_next = i_high * signed'({1'b0, i_low});
  assign q_cross_next = q_high * signed'({1'b0, q_low});
  assign i_low_square = i_low * i_low;
  assign q_low_square = q_low * q_low;

  logic               product_valid;
  logic [34:0]        i_outer;
  logic [34:0]        q_outer;
  logic signed [17:0] i_cross;
  logic signed [17:0] q_cross;
  logic [8:0]         product_offset;
  logic               product_first;
  logic               product_grid;
  logic               product_clk;

  each_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_outer <= '0;
      q_outer <= '0;
      i_cross <= '0;
      q_cross <= '0;
      product_offset <= '0;
      product_first <= 1'b0;
      product_grid <= 1'b0;
    end else begin
      i_outer <= {i_high_square[16:0], i_low_square};
      q_outer <= {q_high_square[16:0], q_low_square};
      i_cross <= i_cross_next;
      q_cross <= q_cross_next;
      product_offset <= input_offset;
      product_first <= input_first;
      product_grid <= input_grid;
    end
  end

  // energy term
  logic [35:0] cross_term;
  logic [35:0] square_sum;

  assign cross_term = (36'(i_cross) + 36'(q_cross)) << 10;
  assign square_sum = {1'b0, i_outer} + {1'b0, q_outer} + cross_term;

  logic        energy_valid;
  logic [23:0] energy;
  logic [8:0]  energy_offset;
  logic        energy_first;
  logic        energy_grid;
  logic        energy_clk;

  each_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      energy_offset <= '0;
      energy_first <= 1'b0;
      energy_grid <= 1'b0;
    end else begin
      energy <= square_sum[33:10];
      energy_offset <= product_offset;
      energy_first <= product_first;
      energy_grid <= product_grid;
    end
  end

  // accumulate
  // A read issued before the previous dump's write reached the grid returns a
  // stale word, so the previous sum is taken instead whenever grid and offset
  // match. Older dumps are always written before the read.
  logic        write_pending;
  logic [31:0] write_data;
  logic [8:0]  write_offset;
  logic        write_grid;
  logic        forward;
  logic [31:0] old_energy;
  logic [32:0] total;
  logic [31:0] total_saturated;
  logic        write_clk;

  assign forward = energy_grid == write_grid && energy_offset == write_offset;

  always_comb begin
    if (energy_first) begin
      old_energy = '0;
    end else if (forward) begin
      old_energy = write_data;
    end else begin
      old_energy = grid_rdata[energy_grid];
    end
  end

  assign total = {1'b0, old_energy} + 33'(energy);
  assign total_saturated = total[32] ? '1 : total[31:0];

  each_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (energy_valid),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      write_offset <= '0;
      write_grid <= 1'b0;
    end else begin
      write_data <= total_saturated;
      write_offset <= energy_offset;
      write_grid <= energy_grid;
    end
  end

  // grid access
  // Reads take the port first. A write blocked by a read goes out in the next
  // cycle, which is always free because dumps are two cycles apart or more.
  logic read_now;
  logic write_now;

  assign read_now = input_valid & ~input_first;
  assign write_now = write_pending & ~read_now;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      grid_req[g] = (read_now && input_grid == 1'(g)) || (write_now && write_grid == 1'(g));
      grid_write[g] = write_now && write_grid == 1'(g);
      grid_addr[g] = write_now ? write_offset : input_offset;
      grid_wdata[g] = write_data;
    end
  end

  // stage valids and pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      energy_valid <= 1'b0;
      write_pending <= 1'b0;
      pending <= 1'b0;
    end else begin
      input_valid <= dump_valid;
      product_valid <= input_valid;
      energy_valid <= product_valid;
      write_pending <= energy_valid | (write_pending & ~write_now);
      pending <= dump_valid | input_valid | product_valid | energy_valid | (write_pending & ~write_now);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) dump_valid |=> !dump_valid)
    else $error("dumps closer than two cycles");

  assert property (@(posedge clk) disable iff (!rst_n)
    dump_valid |-> signed'(dump_i) >= -65536 && signed'(dump_i) <= 65536 && signed'(dump_q) >= -65536 && signed'(dump_q) <= 65536)
    else $error("dump value out of range");

  assert property (@(posedge clk) disable iff (!rst_n) energy_valid |-> !(write_pending && !write_now))
    else $error("sum register overwritten before its write");

endmodule
