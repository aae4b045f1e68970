module finger_gap_proof (
`include "finger_ports.svh"
);

  localparam FETCH = 3'd4;
  localparam ISSUE = 3'd5;

  wire [2:0] state;
  wire [2:0] slot;
  wire       gap;
  wire       go;
  wire       ctl_last;

  each_finger dut (
`include "finger_inputs.svh"
    .state       (state),
    .slot        (slot),
    .gap         (gap),
    .go          (go),
    .ctl_last    (ctl_last)
  );

`include "start_reset.svh"

  always @* begin
    assume (!test_mode);
  end

  // Slot and gap as the mutant holds them, with '!last_slot' stuck at 1. The
  // bad run takes the whole condition stuck at 0 instead, and must fail.
  reg  [2:0] mutant_slot;
  reg        mutant_gap;
  wire       mutant_issue = state == ISSUE && !mutant_gap;

`ifdef STEP_STUCK_AT_0
  wire       mutant_step = 1'b0;
`else
  wire       mutant_step = mutant_issue;
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_slot <= 3'd0;
      mutant_gap <= 1'b0;
    end else if (go) begin
      mutant_slot <= 3'd0;
      mutant_gap <= 1'b0;
    end else if (mutant_gap) begin
      mutant_gap <= 1'b0;
      mutant_slot <= mutant_slot + 3'd1;
    end else if (mutant_step) begin
      if (ctl_last) begin
        mutant_gap <= 1'b1;
      end else begin
        mutant_slot <= mutant_slot + 3'd1;
      end
    end
  end

  // slot and gap are read only in ISSUE, through issue, last_slot and the
  // despread registers, which load only on issue
  always @* begin
    if (rst_n && (state == FETCH || state == ISSUE)) begin
      assert (mutant_slot == slot);
      assert (mutant_gap == gap);
    end
  end

endmodule
