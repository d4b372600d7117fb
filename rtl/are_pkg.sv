package are_pkg;

  // array shape
  localparam int ROWS = 4;
  localparam int HYPS = 8;

  // decoder sizes
  localparam int HIDDEN = 128;
  localparam int EMBED = 64;
  localparam int FRAME_BYTES = 128;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_VOCAB = 4096;
  localparam int LSTM_ROWS = 4 * HIDDEN;
  localparam int LSTM_K = EMBED + 2 * HIDDEN;
  localparam int QUERY_ROWS = HIDDEN;
  localparam int BIAS_BEATS = (4 * ROWS + 15) / 16;

  // phase codes
  typedef enum logic [3:0] {
    PH_IDLE    = 4'd0,
    PH_LOAD    = 4'd1,
    PH_EMB     = 4'd2,
    PH_LSTM    = 4'd3,
    PH_QUERY   = 4'd4,
    PH_SCORE   = 4'd5,
    PH_NORM    = 4'd6,
    PH_CONTEXT = 4'd7,
    PH_VOCAB   = 4'd8,
    PH_EMIT    = 4'd9
  } phase_t;

  // state store layout
  localparam logic [7:0] ST_HIDDEN_BASE = 8'd0;
  localparam logic [7:0] ST_CELL_BASE = 8'd64;
  localparam logic [7:0] ST_CONTEXT_BASE = 8'd192;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAMES = 12'h00C;
  localparam logic [11:0] REG_VOCAB = 12'h010;
  localparam logic [11:0] REG_LIVE = 12'h014;
  localparam logic [11:0] REG_STEP = 12'h018;
  localparam logic [11:0] REG_STEP_CYCLES = 12'h01C;
  localparam logic [11:0] REG_RQ_LSTM = 12'h020;
  localparam logic [11:0] REG_RQ_QUERY = 12'h024;
  localparam logic [11:0] REG_RQ_SCORE = 12'h028;
  localparam logic [11:0] REG_RQ_CONTEXT = 12'h02C;
  localparam logic [11:0] REG_RQ_VOCAB = 12'h030;

  localparam logic [31:0] ID_VALUE = {16'h5241, 8'h01, 8'(ROWS)};

endpackage
