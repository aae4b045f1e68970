module each_codegen #(
  parameter bit SNAPSHOT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [41:0] lc_init,
  input  logic [14:0] si_init,
  input  logic [14:0] sq_init,
  input  logic [41:0] mask,
  input  logic        save,
  input  logic        restore,
  input  logic        step,
  output logic        pn_i,
  output logic        pn_q
);

  // galois taps, the polynomial terms below the top power
  localparam logic [41:0] LC_TAPS = 42'h0a8e6f04ef;
  localparam logic [14:0] SI_TAPS = 15'h23a1;
  localparam logic [14:0] SQ_TAPS = 15'h1c79;

  logic [41:0] lc;
  logic [14:0] si;
  logic [14:0] sq;
  logic [41:0] lc_saved;
  logic [14:0] si_saved;
  logic [14:0] sq_saved;
  logic [41:0] lc_next;
  logic [14:0] si_next;
  logic [14:0] sq_next;
  logic        si_inserted;
  logic        sq_inserted;

  // one chip step
  assign lc_next = {lc[40:0], 1'b0} ^ (lc[41] ? LC_TAPS : '0);
  assign si_next = {si[13:0], 1'b0} ^ (si[14] ? SI_TAPS : '0) ^ {si_inserted, 14'd0};
  assign sq_next = {sq[13:0], 1'b0} ^ (sq[14] ? SQ_TAPS : '0) ^ {sq_inserted, 14'd0};

  // the zero state is the chip inserted after the run of 14 zeros, so bit 14
  // of the step flips at 15'h2000 (to zero) and at zero (to 15'h4000)
  assign si_inserted = {si[14], si[12:0]} == 14'd0;
  assign sq_inserted = {sq[14], sq[12:0]} == 14'd0;

  logic state_clk;
  logic saved_clk;

  each_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | restore | step),
    .test_enable (test_mode),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      lc <= '0;
      si <= '0;
      sq <= '0;
    end else if (load) begin
      lc <= lc_init;
      si <= si_init;
      sq <= sq_init;
    end else if (restore) begin
      lc <= lc_saved;
      si <= si_saved;
      sq <= sq_saved;
    end else begin
      lc <= lc_next;
      si <= si_next;
      sq <= sq_next;
    end
  end

  // snapshot, only where passes replay
  if (SNAPSHOT) begin : g_snapshot
    each_clock_gate u_saved_gate (
      .clk         (clk),
      .enable      (save),
      .test_enable (test_mode),
      .gclk        (saved_clk)
    );

    always_ff @(posedge saved_clk or negedge rst_n) begin
      if (!rst_n) begin
        lc_saved <= '0;
        si_saved <= '0;
        sq_saved <= '0;
      end else begin
        lc_saved <= lc;
        si_saved <= si;
        sq_saved <= sq;
      end
    end
  end else begin : g_no_snapshot
    assign saved_clk = 1'b0;
    assign lc_saved = '0;
    assign si_saved = '0;
    assign sq_saved = '0;
  end

  // pn bits of the present state
  assign pn_i = (^(lc & mask)) ^ si[14];
  assign pn_q = (^(lc & mask)) ^ sq[14];

endmodule
