module each_buffer_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_req,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        search_req,
  input  logic [8:0]  search_addr,
  output logic        search_valid,
  output logic [63:0] search_word,
  input  logic        search_pop,
  input  logic        finger_req,
  input  logic [8:0]  finger_addr,
  output logic        finger_grant,
  output logic        finger_valid,
  output logic [63:0] finger_data
);

  // arbitration: sample write, then search read, then finger read
  logic write_now;
  logic search_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 1'b0;
    end else begin
      write_now <= write_req;
    end
  end

  assign search_read = search_req && !write_now;
  assign finger_grant = finger_req && !write_now && !search_req;

  // chip buffer
  logic        sram_enable;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_enable = write_now || search_req || finger_req;

  always_comb begin
    if (write_now) begin
      sram_addr = write_addr;
    end else if (search_req) begin
      sram_addr = search_addr;
    end else begin
      sram_addr = finger_addr;
    end
  end

  each_sram_512x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_now),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (sram_rdata)
  );

  // landing flags
  logic search_landing;
  logic finger_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_landing <= 1'b0;
      finger_landing <= 1'b0;
      finger_valid <= 1'b0;
    end else begin
      search_landing <= search_read;
      finger_landing <= finger_grant;
      finger_valid <= finger_landing;
    end
  end

  // finger read register
  logic finger_clk;

  each_clock_gate u_finger_gate (
    .clk         (clk),
    .enable      (finger_landing),
    .test_enable (test_mode),
    .gclk        (finger_clk)
  );

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_data <= '0;
    end else begin
      finger_data <= sram_rdata;
    end
  end

  // two-word search read buffer, loaded straight from the macro outputs
  logic [1:0][63:0] entry;
  logic             fill;
  logic             drain;
  logic [1:0]       count;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (search_landing && fill == i),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sram_rdata;
      end
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
      drain <= 1'b0;
      count <= 2'd0;
    end else begin
      if (search_landing) begin
        fill <= !fill;
      end
      if (search_pop) begin
        drain <= !drain;
      end
      count <= count + 2'(search_landing) - 2'(search_pop);
    end
  end

  assign search_valid = count != 2'd0;
  assign search_word = entry[drain];

  word_kept : assert property (@(posedge clk) disable iff (!rst_n)
    search_landing && count == 2'd2 |-> search_pop);

  word_present : assert property (@(posedge clk) disable iff (!rst_n)
    search_pop |-> search_valid);

endmodule
