package rfc_pkg;

  // tone_in word fields
  localparam int IN_DM_I = 0;
  localparam int IN_DM_Q = 12;
  localparam int IN_CM_I = 24;
  localparam int IN_CM_Q = 36;
  localparam int IN_TONE = 48;
  localparam int IN_LINE = 59;
  localparam int IN_SYMBOL_START = 61;

  // tone_out word fields
  localparam int OUT_CORR_I = 0;
  localparam int OUT_CORR_Q = 12;
  localparam int OUT_EST_I = 24;
  localparam int OUT_EST_Q = 36;
  localparam int OUT_TONE = 48;
  localparam int OUT_LINE = 59;
  localparam int OUT_CORRECTED = 61;
  localparam int OUT_SYMBOL_START = 62;

  // state word enable bit
  localparam int STATE_ENABLE = 63;

  // operations through the engine
  typedef enum logic [1:0] {
    OP_TONE = 2'd0,
    OP_WINDOW_WRITE = 2'd1,
    OP_WINDOW_READ = 2'd2,
    OP_CLEAR = 2'd3
  } op_t;

  // cycles from the bank read issue to the commit register, set by the engine schedule
  localparam int ENGINE_DEPTH = 21;

endpackage
