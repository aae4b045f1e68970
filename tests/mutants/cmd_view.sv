module cmd_view
  import each_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        flush,
  input  logic                        cmd_word_valid,
  input  logic [31:0]                 cmd_word,
  input  logic                        rpt_word_ready,
  input  logic [31:0]                 stored_chip,
  input  logic                        time_taken,
  input  logic                        attempt_ready,
  input  logic                        search_busy,
  input  logic                        peak_busy,
  input  logic                        finger_busy,
  input  logic                        expired_valid,
  input  logic [$bits(event_t)-1:0]   expired,
  input  logic                        detect_valid,
  input  logic [$bits(detect_t)-1:0]  detect,
  input  logic                        finger_event_valid,
  input  logic [$bits(event_t)-1:0]   finger_event,
  input  logic                        symbol_clipped,
  output logic                        attempt_valid
);

  logic     cmd_word_ready;
  logic     rpt_word_valid;
  logic [31:0] rpt_word;
  logic     time_load;
  logic [31:0] time_value;
  attempt_t attempt;
  logic     expired_ready;
  logic     detect_ready;
  logic     finger_event_ready;
  logic     symmetric;

  each_cmd dut (.*);

endmodule
