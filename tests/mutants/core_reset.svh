`ifdef PIN_RESET
  assign rst_n = rst_pin_n;
`else
  each_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );
`endif
