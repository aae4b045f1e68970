module search_group_proof (
`include "search_ports.svh"
);

  wire       run_go;
  wire [1:0] request;
  wire       pass_done;
  wire       active;
  wire [4:0] group;

  each_search dut (
`include "search_inputs.svh"
    .run_go               (run_go),
    .request              (request),
    .\g_issue[0].pass_done (pass_done),
    .\g_issue[0].active    (active),
    .\g_issue[0].group     (group)
  );

`include "start_reset.svh"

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
