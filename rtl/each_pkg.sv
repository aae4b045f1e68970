package each_pkg;

  // correlator lanes, even, 12 to 24
  parameter int LANES = 18;
  parameter int HALF_LANES = LANES / 2;
  parameter int GROUPS = (512 + LANES - 1) / LANES;

  // report opcodes
  parameter logic [3:0] RPT_DETECT = 4'd1;
  parameter logic [3:0] RPT_ERROR = 4'd2;
  parameter logic [3:0] RPT_EXPIRED = 4'd3;
  parameter logic [3:0] RPT_RANGE = 4'd4;
  parameter logic [3:0] RPT_BUSY = 4'd5;
  parameter logic [3:0] RPT_OVERRUN = 4'd6;
  parameter logic [3:0] RPT_STATUS = 4'd7;
  parameter logic [3:0] RPT_TIME = 4'd8;

  // command opcodes
  parameter logic [3:0] CMD_CONFIG = 4'd1;
  parameter logic [3:0] CMD_TIME = 4'd2;
  parameter logic [3:0] CMD_ATTEMPT = 4'd3;
  parameter logic [3:0] CMD_STATUS = 4'd4;

  // error codes
  parameter logic [7:0] ERR_OPCODE = 8'd1;
  parameter logic [7:0] ERR_LENGTH = 8'd2;
  parameter logic [7:0] ERR_FIELD = 8'd3;
  parameter logic [7:0] ERR_BUSY = 8'd4;
  parameter logic [7:0] ERR_ODD = 8'd5;

  // one accepted attempt with the configuration latched at acceptance
  typedef struct packed {
    logic [7:0] tag;
    logic [31:0] window;
    logic [7:0] segments;
    logic [19:0] header_start;
    logic [41:0] lc_mask;
    logic [41:0] lc_state;
    logic [14:0] si_state;
    logic [14:0] sq_state;
    logic [7:0] factor;
    logic [3:0] noise_shift;
    logic [7:0] hdr_walsh;
    logic [3:0] hdr_sf_log2;
    logic [11:0] hdr_count;
    logic [7:0] data_walsh;
    logic [3:0] data_sf_log2;
    logic [11:0] data_count;
    logic [4:0] scale;
  } attempt_t;

  // detection result, offered to the report formatter
  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] segments;
    logic [2:0] count;
    logic [35:0] threshold;
    logic [31:0] noise;
    logic [23:0] cycles;
    logic [3:0][8:0] offset;
    logic [3:0][31:0] energy;
  } detect_t;

  // reported paths, offered to the finger engine
  typedef struct packed {
    attempt_t attempt;
    logic [2:0] count;
    logic [3:0][8:0] offset;
  } paths_t;

  // a short report: expired, busy, overrun
  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] tag;
    logic [7:0] value;
  } event_t;

endpackage
