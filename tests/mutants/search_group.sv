module search_group_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [31:0]  stored_chip,
  input  [31:0]  first_chip,
  input          ring_full,
  input          attempt_valid,
  input  [246:0] attempt,
  input          expired_ready,
  input          write_req,
  input  [1:0]   word_valid,
  input  [127:0] word,
  input          energy_pending,
  input  [1:0]   grid_held,
  input          handoff_ready
);

  wire       run_go;
  wire [1:0] request;
  wire       pass_done;
  wire       active;
  wire [4:0] group;

  each_search dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .stored_chip          (stored_chip),
    .first_chip           (first_chip),
    .ring_full            (ring_full),
    .attempt_valid        (attempt_valid),
    .attempt              (attempt),
    .expired_ready        (expired_ready),
    .write_req            (write_req),
    .word_valid           (word_valid),
    .word                 (word),
    .energy_pending       (energy_pending),
    .grid_held            (grid_held),
    .handoff_ready        (handoff_ready),
    .run_go               (run_go),
    .request              (request),
    .\g_issue[0].pass_done (pass_done),
    .\g_issue[0].active    (active),
    .\g_issue[0].group     (group)
  );

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
  end

  // The group of antenna 0 as the mutant holds it. No reset reaches it, so it
  // starts from any value and keeps it through a reset. The bad run also
  // loses the clear at the start of a segment, and must fail.
  reg [4:0] mutant_group;

`ifdef NO_SEGMENT_CLEAR
  wire      mutant_clear = 1'b0;
`else
  wire      mutant_clear = run_go;
`endif

  always @(posedge clk) begin
    if (mutant_clear) begin
      mutant_group <= 5'd0;
    end else if (request[0] && pass_done) begin
      mutant_group <= mutant_group + 5'd1;
    end
  end

  // group is read only under request, which needs active
  always @* begin
    if (rst_n && active) assert (mutant_group == group);
  end

endmodule
