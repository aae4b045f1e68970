  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
  end
