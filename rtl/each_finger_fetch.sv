module each_finger_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            start,
  input  logic [3:0]      need,
  input  logic [3:0][8:0] addr,
  input  logic [3:0]      odd,
  output logic            done,

  output logic            read_req,
  output logic [8:0]      read_addr,
  input  logic            read_grant,
  input  logic            read_valid,
  input  logic [63:0]     read_data,

  input  logic [1:0]      sample_path,
  input  logic            sample_late,
  output logic [15:0]     sample
);

  logic [3:0] todo;
  logic [3:0] granted;
  logic [3:0] landed;
  logic [1:0] req_path;
  logic       granted_now;
  logic       load_req;
  logic [1:0] next_path;
  logic [1:0] land_path;
  logic [3:0] in_flight;

  assign granted_now = read_req && read_grant;
  assign in_flight = granted & ~landed;

  always_comb begin
    next_path = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (todo[p]) begin
        next_path = 2'(p);
      end
    end
  end

  always_comb begin
    land_path = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (in_flight[p]) begin
        land_path = 2'(p);
      end
    end
  end

  assign load_req = (todo != 4'd0) && (!read_req || read_grant);

  // request sequencing, lowest path first
  logic request_gclk;

  each_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_req && !start),
    .test_enable (test_mode),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_path <= 2'd0;
      read_addr <= 9'd0;
    end else begin
      req_path <= next_path;
      read_addr <= addr[next_path];
    end
  end

  // path state
  logic state_gclk;

  each_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start || load_req || granted_now || read_valid),
    .test_enable (test_mode),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge rst_n) begin
    if (!rst_n) begin
      todo <= 4'd0;
      granted <= 4'd0;
      landed <= 4'd0;
      read_req <= 1'b0;
    end else if (start) begin
      todo <= need;
      granted <= 4'd0;
      landed <= 4'd0;
    end else begin
      if (granted_now) begin
        granted[req_path] <= 1'b1;
      end

      if (load_req) begin
        read_req <= 1'b1;
        todo[next_path] <= 1'b0;
      end else if (granted_now) begin
        read_req <= 1'b0;
      end

      if (read_valid) begin
        landed[land_path] <= 1'b1;
      end
    end
  end

  assign done = (todo == 4'd0) && !read_req && (granted == landed);

  // word cache, keeping only the two half-chips of the path's phase
  logic [3:0][31:0] cache;
  logic [3:0]       cache_gclk;

  for (genvar p = 0; p < 4; p++) begin : g_cache
    each_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && land_path == 2'(p)),
      .test_enable (test_mode),
      .gclk        (cache_gclk[p])
    );

    logic [31:0] entry;

    always_ff @(posedge cache_gclk[p] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 32'd0;
      end else if (odd[p]) begin
        entry <= {read_data[63:48], read_data[31:16]};
      end else begin
        entry <= {read_data[47:32], read_data[15:0]};
      end
    end

    assign cache[p] = entry;
  end

  assign sample = sample_late ? cache[sample_path][31:16] : cache[sample_path][15:0];

  landing_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> in_flight != 4'd0);

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> done);

endmodule
