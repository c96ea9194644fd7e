package rfc_pkg;

  // lines served by the slice
  localparam int LINE_COUNT = 4;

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

  // state word fields
  localparam int STATE_W_I = 0;
  localparam int STATE_W_Q = 16;
  localparam int STATE_P_FRAC = 32;
  localparam int STATE_P_EXP = 44;
  localparam int STATE_S = 49;
  localparam int WEIGHT_WIDTH = 16;
  localparam int P_FRAC_WIDTH = 12;
  localparam int P_EXP_WIDTH = 5;
  localparam int S_WIDTH = 14;

  // enable 0, weight 0, P = 1.0, S = 0
  localparam logic [63:0] STATE_CLEARED = 64'h0;

  // operations through the engine
  typedef enum logic [1:0] {
    OP_TONE = 2'd0,
    OP_WINDOW_WRITE = 2'd1,
    OP_WINDOW_READ = 2'd2,
    OP_CLEAR = 2'd3
  } op_t;

  // cycles from the bank read issue to the commit register, set by the engine schedule
  localparam int ENGINE_DEPTH = 15;

endpackage
