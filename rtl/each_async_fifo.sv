module each_async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,
  input  logic             wr_stop_n,
  input  logic             wr_zero,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  input  logic             rd_zero,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  // pointers
  // wr_rst_n and rd_rst_n are asserted only while both domains are in reset.
  // Otherwise a side zeroes its pointers synchronously, and only while the
  // other side is closed and holds its copy of them cleared.
  //
  // A transfer is recorded in one flop (wr_step, rd_step) and moves the
  // pointers at the next edge, because wr_stop_n and rd_ready may fall at once
  // with a domain reset. The pointers read only flops of their side and its
  // synchronizers, so a transfer that such a fall meets at an edge is either
  // whole or absent.
  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic          wr_step;
  logic [ADDR:0] wr_at;
  logic [ADDR:0] wr_at_gray;
  logic [ADDR:0] rd_gray_at_wr;
  logic          wr_full;
  logic          wr_take;

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;
  logic          rd_step;
  logic [ADDR:0] rd_at;
  logic [ADDR:0] rd_at_gray;
  logic [ADDR:0] wr_gray_at_rd;
  logic          rd_empty;
  logic          rd_take;

  // write side, where wr_at is the free slot
  assign wr_at = wr_bin + (ADDR + 1)'(wr_step);
  assign wr_at_gray = wr_at ^ (wr_at >> 1);
  assign wr_full = wr_at_gray == {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]};
  assign wr_ready = wr_open & ~wr_full & wr_stop_n;
  assign wr_take = wr_valid & wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_step <= 1'b0;
    end else if (wr_zero) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_step <= 1'b0;
    end else begin
      wr_bin <= wr_at;
      wr_gray <= wr_at_gray;
      wr_step <= wr_take;
    end
  end

  each_sync_clear #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .clear (~wr_open),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // storage, one clock gate a word
  // The free slot takes wr_data at every edge with room where wr_valid is 1,
  // whether or not wr_stop_n lets the word be taken, so a transfer that
  // wr_step records has its word written whole where wr_valid and wr_data
  // hold through the edge. Where the writer clears them at a reset that
  // meets the edge, the slot may keep its old word or take a mixed one; the
  // command FIFO's reader closes on that reset's flush request before the
  // pointer of such a transfer reaches it (each_link_flush).
  logic [DEPTH-1:0][WIDTH-1:0] words;

  for (genvar i = 0; i < DEPTH; i++) begin : u_word
    logic word_clk;

    each_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_open && !wr_full && wr_valid && wr_at[ADDR-1:0] == ADDR'(i)),
      .test_enable (test_mode),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        words[i] <= '0;
      end else begin
        words[i] <= wr_data;
      end
    end
  end

  // read side, where rd_at is the oldest word
  assign rd_at = rd_bin + (ADDR + 1)'(rd_step);
  assign rd_at_gray = rd_at ^ (rd_at >> 1);
  assign rd_empty = rd_at_gray == wr_gray_at_rd;
  assign rd_valid = rd_open & ~rd_empty;
  assign rd_take = rd_ready & rd_valid;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_step <= 1'b0;
    end else if (rd_zero) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_step <= 1'b0;
    end else begin
      rd_bin <= rd_at;
      rd_gray <= rd_at_gray;
      rd_step <= rd_take;
    end
  end

  assign rd_data = words[rd_at[ADDR-1:0]];

  each_sync_clear #(
    .WIDTH (ADDR + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .clear (~rd_open),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // each pointer crosses with at most one bit changing a cycle, and moves
  // only while its side is open
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !$past(wr_zero) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1);
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !$past(rd_zero) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1);
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n || test_mode) wr_take |-> wr_open && !wr_zero);
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n || test_mode) rd_take |-> rd_open && !rd_zero);

endmodule
