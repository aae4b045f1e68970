  wire        cmd_ready;
  wire        rpt_valid;
  wire [31:0] rpt_data;
  wire        core_flush;
  wire        cmd_word_valid;
  wire [31:0] cmd_word;
  wire        rpt_word_ready;
