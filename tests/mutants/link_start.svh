  // both pins are low together at power-up
  reg started = 1'b0;

  always @($global_clock) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_core_n && !rst_fab_n);
  end
