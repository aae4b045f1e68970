module revelstoke_each
  import each_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_ant0_i,
  input  logic [7:0]  smp_ant0_q,
  input  logic [7:0]  smp_ant1_i,
  input  logic [7:0]  smp_ant1_q,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [7:0]  sym_data,
  output logic        sym_first,
  output logic        sym_header,
  output logic        sym_last,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fab_rst_n;

  each_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  each_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // command link
  logic        cmd_word_valid;
  logic        cmd_word_ready;
  logic [31:0] cmd_word;
  logic        rpt_word_valid;
  logic        rpt_word_ready;
  logic [31:0] rpt_word;
  logic        core_flush;

  each_link u_link (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_pin_n (rst_core_n),
    .rst_fab_pin_n  (rst_fab_n),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .test_mode      (scan_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .core_flush     (core_flush),
    .cmd_word_valid (cmd_word_valid),
    .cmd_word_ready (cmd_word_ready),
    .cmd_word       (cmd_word),
    .rpt_word_valid (rpt_word_valid),
    .rpt_word_ready (rpt_word_ready),
    .rpt_word       (rpt_word)
  );

  // chip time
  logic [31:0] stored_chip;
  logic [31:0] first_chip;
  logic        ring_full;
  logic        time_load;
  logic [31:0] time_value;
  logic        time_taken;

  // attempts and results between units
  logic        attempt_valid;
  logic        attempt_ready;
  attempt_t    attempt;
  logic        search_busy;
  logic        peak_busy;
  logic        finger_busy;
  logic        expired_valid;
  logic        expired_ready;
  event_t      expired;
  logic        detect_valid;
  logic        detect_ready;
  detect_t     detect;
  logic        paths_valid;
  logic        paths_ready;
  paths_t      paths;
  logic        finger_event_valid;
  logic        finger_event_ready;
  event_t      finger_event;
  logic        symbol_clipped;
  logic        symmetric;

  each_cmd u_cmd (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (scan_mode),
    .flush              (core_flush),
    .cmd_word_valid     (cmd_word_valid),
    .cmd_word_ready     (cmd_word_ready),
    .cmd_word           (cmd_word),
    .rpt_word_valid     (rpt_word_valid),
    .rpt_word_ready     (rpt_word_ready),
    .rpt_word           (rpt_word),
    .stored_chip        (stored_chip),
    .time_load          (time_load),
    .time_value         (time_value),
    .time_taken         (time_taken),
    .attempt_valid      (attempt_valid),
    .attempt_ready      (attempt_ready),
    .attempt            (attempt),
    .search_busy        (search_busy),
    .peak_busy          (peak_busy),
    .finger_busy        (finger_busy),
    .expired_valid      (expired_valid),
    .expired_ready      (expired_ready),
    .expired            (expired),
    .detect_valid       (detect_valid),
    .detect_ready       (detect_ready),
    .detect             (detect),
    .finger_event_valid (finger_event_valid),
    .finger_event_ready (finger_event_ready),
    .finger_event       (finger_event),
    .symbol_clipped     (symbol_clipped),
    .symmetric          (symmetric)
  );

  // sample capture
  logic        write_req;
  logic [8:0]  write_addr;
  logic [63:0] write_data0;
  logic [63:0] write_data1;

  each_capture u_capture (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (scan_mode),
    .smp_valid   (smp_valid),
    .smp_ant0_i  (smp_ant0_i),
    .smp_ant0_q  (smp_ant0_q),
    .smp_ant1_i  (smp_ant1_i),
    .smp_ant1_q  (smp_ant1_q),
    .time_load   (time_load),
    .time_value  (time_value),
    .time_taken  (time_taken),
    .write_req   (write_req),
    .write_addr  (write_addr),
    .write_data0 (write_data0),
    .write_data1 (write_data1),
    .stored_chip (stored_chip),
    .first_chip  (first_chip),
    .ring_full   (ring_full)
  );

  // chip-buffer ports
  logic [1:0]       search_read_req;
  logic [1:0][8:0]  search_read_addr;
  logic [1:0]       search_word_valid;
  logic [1:0][63:0] search_word;
  logic [1:0]       search_word_pop;
  logic [1:0]       finger_read_req;
  logic [1:0][8:0]  finger_read_addr;
  logic [1:0]       finger_read_grant;
  logic [1:0]       finger_read_valid;
  logic [1:0][63:0] finger_read_data;

  each_buffer_port u_port0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (scan_mode),
    .write_req    (write_req),
    .write_addr   (write_addr),
    .write_data   (write_data0),
    .search_req   (search_read_req[0]),
    .search_addr  (search_read_addr[0]),
    .search_valid (search_word_valid[0]),
    .search_word  (search_word[0]),
    .search_pop   (search_word_pop[0]),
    .finger_req   (finger_read_req[0]),
    .finger_addr  (finger_read_addr[0]),
    .finger_grant (finger_read_grant[0]),
    .finger_valid (finger_read_valid[0]),
    .finger_data  (finger_read_data[0])
  );

  each_buffer_port u_port1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (scan_mode),
    .write_req    (write_req),
    .write_addr   (write_addr),
    .write_data   (write_data1),
    .search_req   (search_read_req[1]),
    .search_addr  (search_read_addr[1]),
    .search_valid (search_word_valid[1]),
    .search_word  (search_word[1]),
    .search_pop   (search_word_pop[1]),
    .finger_req   (finger_read_req[1]),
    .finger_addr  (finger_read_addr[1]),
    .finger_grant (finger_read_grant[1]),
    .finger_valid (finger_read_valid[1]),
    .finger_data  (finger_read_data[1])
  );

  // search code generator
  attempt_t    search_attempt;
  logic        search_code_load;
  logic        search_code_save;
  logic        search_code_restore;
  logic        search_code_step;
  logic        search_pn_i;
  logic        search_pn_q;

  each_codegen u_search_code (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (scan_mode),
    .load    (search_code_load),
    .lc_init (search_attempt.lc_state),
    .si_init (search_attempt.si_state),
    .sq_init (search_attempt.sq_state),
    .mask    (search_attempt.lc_mask),
    .save    (search_code_save),
    .restore (search_code_restore),
    .step    (search_code_step),
    .pn_i    (search_pn_i),
    .pn_q    (search_pn_q)
  );

  // searcher and broadcast root
  logic [(LANES+3)/4-1:0] lane_stall;
  logic [31:0]            bcast_chip0;
  logic [31:0]            bcast_chip1;
  logic [HALF_LANES-1:0]  bcast_pn_i;
  logic [HALF_LANES-1:0]  bcast_pn_q;
  logic [HALF_LANES-1:0]  bcast_ant;
  logic [HALF_LANES-1:0]  bcast_first;
  logic [HALF_LANES-1:0]  bcast_last;
  logic [HALF_LANES-1:0]  bcast_valid;
  logic                   dump_shift;
  logic [LANES:0][17:0]   dump_i_chain;
  logic [LANES:0][17:0]   dump_q_chain;
  logic                   dump_valid;
  logic [8:0]             dump_offset;
  logic                   dump_first;
  logic                   dump_grid;
  logic                   energy_pending;
  logic [1:0]             grid_held;
  logic                   handoff_valid;
  logic                   handoff_ready;
  attempt_t               handoff_attempt;
  logic                   handoff_grid;
  logic [23:0]            handoff_cycles;

  each_search u_search (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (scan_mode),
    .stored_chip         (stored_chip),
    .first_chip          (first_chip),
    .ring_full           (ring_full),
    .attempt_valid       (attempt_valid),
    .attempt_ready       (attempt_ready),
    .attempt             (attempt),
    .current             (search_attempt),
    .busy                (search_busy),
    .expired_valid       (expired_valid),
    .expired_ready       (expired_ready),
    .expired             (expired),
    .write_req           (write_req),
    .read_req            (search_read_req),
    .read_addr           (search_read_addr),
    .word_valid          (search_word_valid),
    .word                (search_word),
    .word_pop            (search_word_pop),
    .code_load           (search_code_load),
    .code_save           (search_code_save),
    .code_restore        (search_code_restore),
    .code_step           (search_code_step),
    .pn_i                (search_pn_i),
    .pn_q                (search_pn_q),
    .lane_stall          (lane_stall),
    .bcast_chip0         (bcast_chip0),
    .bcast_chip1         (bcast_chip1),
    .bcast_pn_i          (bcast_pn_i),
    .bcast_pn_q          (bcast_pn_q),
    .bcast_ant           (bcast_ant),
    .bcast_first         (bcast_first),
    .bcast_last          (bcast_last),
    .bcast_valid         (bcast_valid),
    .dump_shift          (dump_shift),
    .dump_valid          (dump_valid),
    .dump_offset         (dump_offset),
    .dump_first          (dump_first),
    .dump_grid           (dump_grid),
    .energy_pending      (energy_pending),
    .grid_held           (grid_held),
    .handoff_valid       (handoff_valid),
    .handoff_ready       (handoff_ready),
    .handoff_attempt     (handoff_attempt),
    .handoff_grid        (handoff_grid),
    .handoff_cycles      (handoff_cycles)
  );

  // correlator lanes, lane 0 at the west end of the chain
  assign dump_i_chain[LANES] = '0;
  assign dump_q_chain[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    each_lane #(
      .PHASE (k % 2)
    ) u_lane (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .test_mode  (scan_mode),
      .stall      (lane_stall[k / 4]),
      .chip0      (bcast_chip0),
      .chip1      (bcast_chip1),
      .pn_i       (bcast_pn_i[k / 2]),
      .pn_q       (bcast_pn_q[k / 2]),
      .ant        (bcast_ant[k / 2]),
      .first      (bcast_first[k / 2]),
      .last       (bcast_last[k / 2]),
      .valid      (bcast_valid[k / 2]),
      .dump_shift (dump_shift),
      .dump_i_in  (dump_i_chain[k + 1]),
      .dump_q_in  (dump_q_chain[k + 1]),
      .dump_i_out (dump_i_chain[k]),
      .dump_q_out (dump_q_chain[k])
    );
  end

  // energy grids
  logic [1:0]       energy_grid_req;
  logic [1:0]       energy_grid_write;
  logic [1:0][8:0]  energy_grid_addr;
  logic [1:0][31:0] energy_grid_wdata;
  logic [1:0]       peak_grid_req;
  logic [1:0][8:0]  peak_grid_addr;
  logic [1:0][31:0] grid_rdata;

  each_energy u_energy (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (scan_mode),
    .dump_valid  (dump_valid),
    .dump_i      (dump_i_chain[0]),
    .dump_q      (dump_q_chain[0]),
    .dump_offset (dump_offset),
    .dump_first  (dump_first),
    .dump_grid   (dump_grid),
    .pending     (energy_pending),
    .grid_req    (energy_grid_req),
    .grid_write  (energy_grid_write),
    .grid_addr   (energy_grid_addr),
    .grid_wdata  (energy_grid_wdata),
    .grid_rdata  (grid_rdata)
  );

  for (genvar g = 0; g < 2; g++) begin : u_grid
    each_grid_port u_grid_port (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (scan_mode),
      .energy_req   (energy_grid_req[g]),
      .energy_write (energy_grid_write[g]),
      .energy_addr  (energy_grid_addr[g]),
      .energy_wdata (energy_grid_wdata[g]),
      .peak_req     (peak_grid_req[g]),
      .peak_addr    (peak_grid_addr[g]),
      .rdata        (grid_rdata[g])
    );
  end

  each_peak u_peak (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (scan_mode),
    .handoff_valid  (handoff_valid),
    .handoff_ready  (handoff_ready),
    .handoff_attempt(handoff_attempt),
    .handoff_grid   (handoff_grid),
    .handoff_cycles (handoff_cycles),
    .grid_held      (grid_held),
    .busy           (peak_busy),
    .grid_req       (peak_grid_req),
    .grid_addr      (peak_grid_addr),
    .grid_rdata     (grid_rdata),
    .detect_valid   (detect_valid),
    .detect_ready   (detect_ready),
    .detect         (detect),
    .paths_valid    (paths_valid),
    .paths_ready    (paths_ready),
    .paths          (paths)
  );

  // finger engine and its code generator
  logic        finger_code_load;
  logic        finger_code_step;
  logic        finger_pn_i;
  logic        finger_pn_q;
  attempt_t    finger_attempt;

  each_codegen #(
    .SNAPSHOT (1'b0)
  ) u_finger_code (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (scan_mode),
    .load    (finger_code_load),
    .lc_init (finger_attempt.lc_state),
    .si_init (finger_attempt.si_state),
    .sq_init (finger_attempt.sq_state),
    .mask    (finger_attempt.lc_mask),
    .save    (1'b0),
    .restore (1'b0),
    .step    (finger_code_step),
    .pn_i    (finger_pn_i),
    .pn_q    (finger_pn_q)
  );

  each_finger u_finger (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (scan_mode),
    .stored_chip        (stored_chip),
    .time_load          (time_taken),
    .time_value         (time_value),
    .paths_valid        (paths_valid),
    .paths_ready        (paths_ready),
    .paths              (paths),
    .busy               (finger_busy),
    .event_valid        (finger_event_valid),
    .event_ready        (finger_event_ready),
    .event_out          (finger_event),
    .attempt            (finger_attempt),
    .code_load          (finger_code_load),
    .code_step          (finger_code_step),
    .pn_i               (finger_pn_i),
    .pn_q               (finger_pn_q),
    .read_req           (finger_read_req),
    .read_addr          (finger_read_addr),
    .read_grant         (finger_read_grant),
    .read_valid         (finger_read_valid),
    .read_data          (finger_read_data),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_data           (sym_data),
    .sym_first          (sym_first),
    .sym_header         (sym_header),
    .sym_last           (sym_last),
    .symbol_clipped     (symbol_clipped),
    .symmetric          (symmetric)
  );

endmodule
