`timescale 1ns/1ps

package rfc_tb_pkg;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] REG_BYPASS_COUNT = 12'h01C;
  localparam logic [11:0] REG_WINDOW_ADDR = 12'h020;
  localparam logic [11:0] REG_WINDOW_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_WINDOW_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_WINDOW_CMD = 12'h02C;
  localparam logic [11:0] REG_WINDOW_RDATA_LO = 12'h030;
  localparam logic [11:0] REG_WINDOW_RDATA_HI = 12'h034;
  localparam logic [11:0] REG_CAPABILITY = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5246_4302;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_040C;
  localparam int LINE_COUNT = 4;

  localparam int CTRL_FORCE_BYPASS = 0;
  localparam int CTRL_ISSUE_HOLD = 1;
  localparam int CTRL_CLEAR = 8;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_CORE_ACCEPTING = 1;
  localparam int STATUS_CORE_STOPPED = 2;
  localparam int STATUS_FFT_STOPPED = 3;
  localparam int STATUS_PATH_OPEN = 4;
  localparam int STATUS_CONFIG_PENDING = 5;
  localparam int STATUS_WINDOW_BUSY = 6;

  localparam int IRQ_OVERFLOW = 0;
  localparam int IRQ_CLEAR_DONE = 1;
  localparam int IRQ_WINDOW_ERROR = 2;

  // OVERFLOW_COUNT and BYPASS_COUNT hold at this value until rst_por_n
  localparam longint COUNT_FULL = 64'hFFFF;

  // tone_in fields
  localparam int IN_DM_I = 0;
  localparam int IN_DM_Q = 12;
  localparam int IN_CM_I = 24;
  localparam int IN_CM_Q = 36;
  localparam int IN_TONE = 48;
  localparam int IN_LINE = 59;
  localparam int IN_SYMBOL_START = 61;

  // tone_out fields
  localparam int OUT_CORR_I = 0;
  localparam int OUT_CORR_Q = 12;
  localparam int OUT_EST_I = 24;
  localparam int OUT_EST_Q = 36;
  localparam int OUT_TONE = 48;
  localparam int OUT_LINE = 59;
  localparam int OUT_CORRECTED = 61;
  localparam int OUT_SYMBOL_START = 62;

  // state word fields
  localparam int STATE_W_I = 0;
  localparam int STATE_W_Q = 16;
  localparam int STATE_P_FRAC = 32;
  localparam int STATE_P_EXP = 44;
  localparam int STATE_S = 49;
  localparam int STATE_ENABLE = 63;

  localparam logic [63:0] CLEARED_STATE = 64'h0;

  // reset values of CONFIG
  localparam int RESET_TONES_PER_SYMBOL = 2048;
  localparam int RESET_LAMBDA_SHIFT = 5;
  localparam int RESET_SMOOTH_SHIFT = 4;

  typedef struct {
    int tones_per_symbol;
    int lambda_shift;
    int smooth_shift;
  } config_t;

  function automatic config_t reset_config();
    config_t settings;
    settings.tones_per_symbol = RESET_TONES_PER_SYMBOL;
    settings.lambda_shift = RESET_LAMBDA_SHIFT;
    settings.smooth_shift = RESET_SMOOTH_SHIFT;
    return settings;
  endfunction

  function automatic logic [31:0] config_register(config_t settings);
    logic [31:0] value;
    value = '0;
    value[11:0] = 12'(settings.tones_per_symbol);
    value[19:16] = 4'(settings.lambda_shift);
    value[27:24] = 4'(settings.smooth_shift);
    return value;
  endfunction

  function automatic logic [63:0] tone_word(int dm_i, int dm_q, int cm_i, int cm_q, int tone, int line,
                                            bit symbol_start);
    logic [63:0] word;
    word = '0;
    word[IN_DM_I +: 12] = 12'(dm_i);
    word[IN_DM_Q +: 12] = 12'(dm_q);
    word[IN_CM_I +: 12] = 12'(cm_i);
    word[IN_CM_Q +: 12] = 12'(cm_q);
    word[IN_TONE +: 11] = 11'(tone);
    word[IN_LINE +: 2] = 2'(line);
    word[IN_SYMBOL_START] = symbol_start;
    return word;
  endfunction

  function automatic logic [63:0] state_word(bit enable, int w_i, int w_q, int p_frac, int p_exp, int smooth);
    logic [63:0] word;
    word = '0;
    word[STATE_W_I +: 16] = 16'(w_i);
    word[STATE_W_Q +: 16] = 16'(w_q);
    word[STATE_P_FRAC +: 12] = 12'(p_frac);
    word[STATE_P_EXP +: 5] = 5'(p_exp);
    word[STATE_S +: 14] = 14'(smooth);
    word[STATE_ENABLE] = enable;
    return word;
  endfunction

  // a word that took the bypass leaves with d, a zero estimate and the flag clear
  function automatic logic [63:0] bypass_word(logic [63:0] word);
    logic [63:0] out;
    out = '0;
    out[OUT_CORR_I +: 12] = word[IN_DM_I +: 12];
    out[OUT_CORR_Q +: 12] = word[IN_DM_Q +: 12];
    out[OUT_TONE +: 11] = word[IN_TONE +: 11];
    out[OUT_LINE +: 2] = word[IN_LINE +: 2];
    out[OUT_SYMBOL_START] = word[IN_SYMBOL_START];
    return out;
  endfunction

  // a count that read previous, after events more
  function automatic logic [31:0] count_after(logic [31:0] previous, longint events);
    longint total;
    total = longint'(previous[15:0]) + events;
    if (total > COUNT_FULL) begin
      total = COUNT_FULL;
    end
    return 32'(total);
  endfunction

  // update arithmetic
  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  function automatic longint signed_field(logic [63:0] word, int position, int width);
    longint value;
    value = longint'(word >> position) & ((longint'(1) <<< width) - 1);
    if (value >= (longint'(1) <<< (width - 1))) begin
      value -= longint'(1) <<< width;
    end
    return value;
  endfunction

  function automatic int redundant_sign_bits(longint value);
    if (value < 0) begin
      value = -value - 1;
    end
    return 11 - bit_length(value);
  endfunction

  function automatic longint reciprocal_point(int index);
    return ((longint'(2) <<< 20) + 64 + index) / (2 * (64 + index));
  endfunction

  function automatic void reciprocal(longint v, output longint mantissa, output int exponent);
    int     lead;
    longint t16;
    int     index;
    longint delta;
    longint slope;
    lead = bit_length(v) - 1;
    if (lead < 23) begin
      lead = 23;
    end
    exponent = lead - 24;
    t16 = (v >>> (lead - 16)) & 64'hFFFF;
    index = int'(t16 >>> 10);
    delta = t16 & 64'h3FF;
    slope = reciprocal_point(index) - reciprocal_point(index + 1);
    mantissa = reciprocal_point(index) - round_shift(slope * delta, 10);
  endfunction

  function automatic void update(
    input  logic [63:0] state,
    input  logic [63:0] word,
    input  int          lambda_shift,
    input  int          smooth_shift,
    input  bit          in_range,
    output logic [63:0] out,
    output logic [63:0] new_state,
    output bit          write
  );
    longint d_i, d_q, x_i, x_q;
    longint w_i, w_q;
    longint p_man, p_new;
    int     p_exp, e_new;
    longint smooth, smooth_new;
    longint power, power_man, u_product, u_fixed, lambda_fixed;
    int     power_shift, u_shift;
    longint recip;
    int     recip_exp;
    longint q;
    longint r_i, r_q, e_i, e_q, e16_i, e16_q, r12_i, r12_q;
    int     x_shift, w_shift;
    longint k_i, k_q, sum_i, sum_q, w_new_i, w_new_q, r_power;
    bit     active;

    d_i = signed_field(word, IN_DM_I, 12);
    d_q = signed_field(word, IN_DM_Q, 12);
    x_i = signed_field(word, IN_CM_I, 12);
    x_q = signed_field(word, IN_CM_Q, 12);

    active = state[STATE_ENABLE] && in_range;
    w_i = active ? signed_field(state, STATE_W_I, 16) : 0;
    w_q = active ? signed_field(state, STATE_W_Q, 16) : 0;
    p_man = 4096 + longint'(state[STATE_P_FRAC +: 12]);
    p_exp = int'(state[STATE_P_EXP +: 5]);
    smooth = longint'(state[STATE_S +: 14]);

    // estimate and error
    r_i = saturate(round_shift(w_i * x_i - w_q * x_q, 12), 16);
    r_q = saturate(round_shift(w_i * x_q + w_q * x_i, 12), 16);
    e_i = d_i - r_i;
    e_q = d_q - r_q;
    e16_i = saturate(e_i, 16);
    e16_q = saturate(e_q, 16);
    r12_i = saturate(r_i, 12);
    r12_q = saturate(r_q, 12);

    // u = P |x|^2
    power = x_i * x_i + x_q * x_q;
    power_shift = bit_length(power) - 15;
    if (power_shift < 0) begin
      power_shift = 0;
    end
    power_man = power >>> power_shift;
    u_product = p_man * power_man;
    u_shift = power_shift - p_exp + 12;
    u_fixed = (u_shift >= 0) ? (u_product <<< u_shift) : (u_product >>> -u_shift);

    // gain
    lambda_fixed = (longint'(1) <<< 24) - (longint'(1) <<< (24 - lambda_shift));
    reciprocal(lambda_fixed + u_fixed, recip, recip_exp);

    // new inverse power and its clamp
    q = p_man * recip;
    if (q >= (longint'(1) <<< 26)) begin
      p_new = round_shift(q, 14);
      e_new = p_exp + recip_exp;
    end else begin
      p_new = round_shift(q, 13);
      e_new = p_exp + recip_exp + 1;
    end
    if (p_new == 8192) begin
      p_new = 4096;
      e_new = e_new - 1;
    end
    if (e_new < 0 || (e_new == 0 && p_new > 4096)) begin
      p_new = 4096;
      e_new = 0;
    end else if (e_new > 31) begin
      p_new = 4096;
      e_new = 31;
    end

    // gain vector on the normalized x
    x_shift = redundant_sign_bits(x_i);
    if (redundant_sign_bits(x_q) < x_shift) begin
      x_shift = redundant_sign_bits(x_q);
    end
    k_i = round_shift(p_new * (x_i <<< x_shift), 9);
    k_q = round_shift(-p_new * (x_q <<< x_shift), 9);

    // weight
    sum_i = k_i * e16_i - k_q * e16_q;
    sum_q = k_i * e16_q + k_q * e16_i;
    w_shift = e_new + x_shift - 9;
    w_new_i = saturate(w_i + round_shift(sum_i, w_shift), 16);
    w_new_q = saturate(w_q + round_shift(sum_q, w_shift), 16);

    // smoothed power
    r_power = r12_i * r12_i + r12_q * r12_q;
    smooth_new = smooth + ((r_power - 512 * smooth + (longint'(1) <<< (smooth_shift + 8))) >>> (smooth_shift + 9));
    if (smooth_new > 16383) begin
      smooth_new = 16383;
    end

    out = '0;
    out[OUT_CORR_I +: 12] = 12'(saturate(e_i, 12));
    out[OUT_CORR_Q +: 12] = 12'(saturate(e_q, 12));
    out[OUT_EST_I +: 12] = 12'(r12_i);
    out[OUT_EST_Q +: 12] = 12'(r12_q);
    out[OUT_TONE +: 11] = word[IN_TONE +: 11];
    out[OUT_LINE +: 2] = word[IN_LINE +: 2];
    out[OUT_CORRECTED] = 1'b1;
    out[OUT_SYMBOL_START] = word[IN_SYMBOL_START];

    write = active;
    if (active) begin
      new_state = state_word(1'b1, int'(w_new_i), int'(w_new_q), int'(p_new - 4096), e_new, int'(smooth_new));
    end else begin
      new_state = state;
    end
  endfunction

  // number of reference vectors the model matches, or -1 after printing
  // the first mismatch
  function automatic int check_vectors(string path);
    int          file;
    string       text;
    int          fields;
    int          lambda_shift, smooth_shift, in_range, written;
    logic [63:0] state, word, expect_out, expect_state;
    logic [63:0] out, new_state;
    bit          write;
    int          count;
    int          number;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      return -1;
    end
    count = 0;
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      if (text.len() == 0 || text.substr(0, 0) == "#" || text.substr(0, 0) == "\n") begin
        continue;
      end
      fields = $sscanf(text, "%d %d %d %d %h %h %h %h", lambda_shift, smooth_shift, in_range, written,
                       state, word, expect_out, expect_state);
      if (fields != 8) begin
        $display("BENCH FAIL: %s line %0d is not a vector", path, number);
        $fclose(file);
        return -1;
      end
      update(state, word, lambda_shift, smooth_shift, in_range != 0, out, new_state, write);
      if (out !== expect_out || new_state !== expect_state || write != (written != 0)) begin
        $display("BENCH FAIL: %s line %0d: tone_out %016h state %016h write %0d, vector %016h %016h %0d",
                 path, number, out, new_state, write, expect_out, expect_state, written);
        $fclose(file);
        return -1;
      end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

endpackage
