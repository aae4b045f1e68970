module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TESTER_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MATCH_BITS = 64;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic sym_valid;
  logic [7:0] sym_data;
  logic sym_first;
  logic sym_header;
  logic sym_last;
  logic cmd_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;

  // shift mode: one tester clock on both ports, resets inactive at the pins
  revelstoke_each dut (
    .clk_core   (tester_clock),
    .rst_core_n (1'b1),
    .clk_fab    (tester_clock),
    .rst_fab_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_ant0_i (8'd0),
    .smp_ant0_q (8'd0),
    .smp_ant1_i (8'd0),
    .smp_ant1_q (8'd0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b0),
    .sym_data   (sym_data),
    .sym_first  (sym_first),
    .sym_header (sym_header),
    .sym_last   (sym_last),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (32'd0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_data   (rpt_data),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(TESTER_PERIOD / 2) tester_clock = ~tester_clock;

  int length[CHAINS];
  bit sent[CHAINS][$];
  logic received[CHAINS][$];
  int compared[CHAINS];
  int mismatched[CHAINS];

  // which input, and after how many shifts, the last MATCH_BITS outputs of a
  // chain repeat (-1 when none does)
  function automatic void find_match(int chain, output int source, output int delay);
    int last = received[chain].size() - 1;
    source = -1;
    delay = -1;
    for (int from = 0; from < CHAINS; from++) begin
      for (int shift = 1; shift <= last + 1 - MATCH_BITS; shift++) begin
        bit same = 1'b1;
        for (int back = 0; back < MATCH_BITS && same; back++) begin
          same = received[chain][last - back] === logic'(sent[from][last - back - shift]);
        end
        if (same) begin
          source = from;
          delay = shift;
          return;
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+chain%0d=LENGTH)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // bit t enters at the capture edge t + 1 and is expected at scan_out
    // after edge t + length, so it is compared at the falling edge after it
    for (int shift = 0; shift <= 2 * longest; shift++) begin
      if (shift > 0) @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== logic'(sent[chain][shift - length[chain]])) begin
            mismatched[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom()));
        scan_in[chain] = sent[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && compared[chain] > longest) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], compared[chain]);
      end else begin
        int source;
        int delay;
        failures++;
        find_match(chain, source, delay);
        $display("chain %0d: %0d flops, %0d of %0d bits out wrong", chain, length[chain],
                 mismatched[chain], compared[chain]);
        if (source >= 0) begin
          $display("  scan_out[%0d] repeats scan_in[%0d] after %0d shifts", chain, source, delay);
        end
      end
    end

    if (failures > 0) begin
      $error("scan shift failed on %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift passed on all %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
