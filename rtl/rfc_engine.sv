module rfc_engine
  import rfc_pkg::*;
#(
  parameter int MULT_COUNT = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // issue from the sequencer, issue slots only
  input  logic              issue_valid,
  input  op_t               issue_op,
  input  logic [1:0]        issue_group,
  input  logic [1:0]        issue_line,
  input  logic [10:0]       issue_tone,
  input  logic [63:0]       issue_word,
  input  logic              issue_in_range,

  // state bank capture registers, read in cycle 3
  input  logic [3:0][63:0]  bank_rdata,

  // window write data, stable from issue to commit
  input  logic [63:0]       win_wdata,

  // configuration
  input  logic [3:0]        cfg_lambda_shift,
  input  logic [2:0]        cfg_smooth_shift,

  // commit register
  output logic              commit_valid,
  output op_t               commit_op,
  output logic [1:0]        commit_line,
  output logic [10:0]       commit_tone,
  output logic [3:0]        commit_bank_we,
  output logic [63:0]       commit_bank_wdata,
  output logic              commit_fifo_we,
  output logic [63:0]       commit_fifo_wdata,
  output logic              commit_pop,

  // banks written by the commit register in the next cycle
  output logic [3:0]        commit_bank_we_next,

  output logic              engine_busy
);

  localparam int LAST = ENGINE_DEPTH - 1;
  localparam int GROUPS = MULT_COUNT / 4;

  // only 8 and 12 put the 16 products of an update on whole groups of four
  if (MULT_COUNT != 8 && MULT_COUNT != 12) begin : g_mult_count_check
    $error("rfc_engine: MULT_COUNT is %0d, only 8 and 12 are supported", MULT_COUNT);
  end

  function automatic logic [15:0] saturate_16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end
    if (value < -17'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // control pipeline, indexed by the cycle in which a register holds the op; the stage arrays
  // are packed, since each element is written under its own stage clock and an unpacked array
  // of them reads as one memory with many write clocks
  logic               valid [1:LAST];
  op_t [LAST:1]       op;
  logic [14:1][GROUPS-1:0] group;
  logic [LAST:1][1:0] line;
  logic [LAST:1][10:0] tone;
  logic [LAST:1]      symbol_start;
  logic [3:1]         in_range;
  logic [LAST:4]      write_state;

  // stage clocks, each open only in a cycle in which its stage takes an operation
  logic               stage_enable [1:ENGINE_DEPTH];
  logic               stage_clk [1:ENGINE_DEPTH];

  // input values
  logic [9:1][23:0]   diff_mode;
  logic [7:1][23:0]   common_mode;

  // state fields
  logic [15:4][31:0]  weight;
  logic [7:4][11:0]   p_frac;
  logic [9:4][4:0]    p_exp;
  logic [14:4][13:0]  smooth;

  // inverse power path
  logic [3:0]         power_shift;
  logic [5:0]         u_align;
  logic [48:0]        recip_in;
  logic [14:0]        recip;
  logic [9:7][5:0]    recip_exp;
  logic [LAST:10][11:0] p_new_frac;
  logic [LAST:10][4:0] p_new_exp;

  // estimate, error and gain path
  logic [9:8][23:0]   cm_norm;
  logic [10:8][3:0]   cm_shift;
  logic [31:0]        estimate;
  logic [12:10][31:0] error16;
  logic [LAST:10][23:0] out_error;
  logic [LAST:10][23:0] out_estimate;
  logic [15:11][5:0]  weight_shift;
  logic [31:0]        gain;
  logic signed [25:0] smooth_diff;
  logic [LAST:15][13:0] smooth_new;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [32:0] weight_sum_i;
  logic signed [32:0] weight_sum_q;

  // shared multipliers, four to a group
  logic [GROUPS-1:0][3:0][31:0] mult_p;

  // values that the owning stages take at the edge that loads the operand registers
  logic [63:0]        state_word;
  logic [14:0]        power_man;
  logic [11:0]        p_clamped_frac;
  logic [4:0]         p_clamped_exp;

  // product of one multiplier in the group named by a one-hot stage tag
  function automatic logic [31:0] group_product(input logic [GROUPS-1:0][3:0][31:0] products,
                                                input logic [GROUPS-1:0] select, input int mult_index);
    group_product = 32'd0;
    for (int index = 0; index < GROUPS; index++) begin
      group_product = group_product | (products[index][mult_index] & {32{select[index]}});
    end
  endfunction

  // Each multiplier serves four stages whose cycles differ modulo 4, and a group issues in one
  // phase of the frame, so at most one of these stages holds an op of the group. The operand
  // registers load at the end of the cycle before the product cycle, with the owner taken from
  // the stage before the owning stage.
  for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
    logic [3:0][15:0] select_a;
    logic [3:0][15:0] select_b;
    logic             owner_2;
    logic             owner_4;
    logic             owner_7;
    logic             owner_8;
    logic             owner_10;
    logic             owner_12;
    logic             owner_13;
    logic             operand_enable;
    logic             product_enable;
    logic             operand_clk;
    logic             product_clk;

    assign owner_2 = valid[1] && group[1][group_index];
    assign owner_4 = valid[3] && group[3][group_index];
    assign owner_7 = valid[6] && group[6][group_index];
    assign owner_8 = valid[7] && group[7][group_index];
    assign owner_10 = valid[9] && group[9][group_index];
    assign owner_12 = valid[11] && group[11][group_index];
    assign owner_13 = valid[12] && group[12][group_index];
    assign operand_enable = owner_2 | owner_4 | owner_7 | owner_8 | owner_10 | owner_12 | owner_13;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_enable <= 1'b0;
      end else begin
        product_enable <= operand_enable;
      end
    end

    rfc_clock_gate u_operand_gate (
      .clk(clk),
      .enable(operand_enable),
      .scan_en(scan_en),
      .gclk(operand_clk)
    );

    rfc_clock_gate u_product_gate (
      .clk(clk),
      .enable(product_enable),
      .scan_en(scan_en),
      .gclk(product_clk)
    );

    // operand select, the k e products of cycle 13 when no other stage owns the multiplier
    always_comb begin
      if (owner_2) begin
        select_a[0] = 16'($signed(common_mode[1][11:0]));
        select_b[0] = 16'($signed(common_mode[1][11:0]));
      end else if (owner_4) begin
        select_a[0] = {4'b0001, state_word[STATE_P_FRAC +: P_FRAC_WIDTH]};
        select_b[0] = {1'b0, power_man};
      end else if (owner_7) begin
        select_a[0] = weight[6][15:0];
        select_b[0] = 16'($signed(common_mode[6][11:0]));
      end else begin
        select_a[0] = gain[15:0];
        select_b[0] = error16[12][15:0];
      end

      if (owner_2) begin
        select_a[1] = 16'($signed(common_mode[1][23:12]));
        select_b[1] = 16'($signed(common_mode[1][23:12]));
      end else if (owner_7) begin
        select_a[1] = weight[6][31:16];
        select_b[1] = 16'($signed(common_mode[6][23:12]));
      end else if (owner_8) begin
        select_a[1] = {4'b0001, p_frac[7]};
        select_b[1] = {1'b0, recip};
      end else begin
        select_a[1] = gain[31:16];
        select_b[1] = error16[12][31:16];
      end

      if (owner_7) begin
        select_a[2] = weight[6][15:0];
        select_b[2] = 16'($signed(common_mode[6][23:12]));
        select_a[3] = weight[6][31:16];
        select_b[3] = 16'($signed(common_mode[6][11:0]));
      end else if (owner_10) begin
        select_a[2] = {4'b0001, p_clamped_frac};
        select_b[2] = 16'($signed(cm_norm[9][11:0]));
        select_a[3] = {4'b0001, p_clamped_frac};
        select_b[3] = -16'($signed(cm_norm[9][23:12]));
      end else if (owner_12) begin
        select_a[2] = 16'($signed(out_estimate[11][11:0]));
        select_b[2] = 16'($signed(out_estimate[11][11:0]));
        select_a[3] = 16'($signed(out_estimate[11][23:12]));
        select_b[3] = 16'($signed(out_estimate[11][23:12]));
      end else begin
        select_a[2] = gain[15:0];
        select_b[2] = error16[12][31:16];
        select_a[3] = gain[31:16];
        select_b[3] = error16[12][15:0];
      end
    end

    for (genvar mult_index = 0; mult_index < 4; mult_index++) begin : g_mult
      rfc_mult #(
        .A_WIDTH(16),
        .B_WIDTH(16)
      ) u_mult (
        .clk_operand(operand_clk),
        .clk_product(product_clk),
        .a(select_a[mult_index]),
        .b(select_b[mult_index]),
        .product(mult_p[group_index][mult_index])
      );
    end
  end

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= issue_valid;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // stage gates
  assign stage_enable[1] = issue_valid;

  for (genvar stage = 2; stage <= ENGINE_DEPTH; stage++) begin : g_stage_enable
    assign stage_enable[stage] = valid[stage-1];
  end

  for (genvar stage = 1; stage <= ENGINE_DEPTH; stage++) begin : g_stage_gate
    rfc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gclk(stage_clk[stage])
    );
  end

  // input register
  always_ff @(posedge stage_clk[1]) begin
    op[1] <= issue_op;
    group[1] <= GROUPS'(1) << issue_group;
    line[1] <= issue_line;
    tone[1] <= issue_tone;
    symbol_start[1] <= issue_word[IN_SYMBOL_START];
    in_range[1] <= issue_in_range;
    diff_mode[1] <= {issue_word[IN_DM_Q +: 12], issue_word[IN_DM_I +: 12]};
    common_mode[1] <= {issue_word[IN_CM_Q +: 12], issue_word[IN_CM_I +: 12]};
  end

  for (genvar stage = 2; stage <= 3; stage++) begin : g_in_range
    always_ff @(posedge stage_clk[stage]) begin
      in_range[stage] <= in_range[stage-1];
    end
  end

  for (genvar stage = 2; stage <= LAST; stage++) begin : g_control
    always_ff @(posedge stage_clk[stage]) begin
      op[stage] <= op[stage-1];
      line[stage] <= line[stage-1];
      tone[stage] <= tone[stage-1];
      symbol_start[stage] <= symbol_start[stage-1];
    end

    if (stage <= 14) begin : g_group
      always_ff @(posedge stage_clk[stage]) begin
        group[stage] <= group[stage-1];
      end
    end

    if (stage <= 9) begin : g_diff_mode
      always_ff @(posedge stage_clk[stage]) begin
        diff_mode[stage] <= diff_mode[stage-1];
      end
    end

    if (stage <= 7) begin : g_common_mode
      always_ff @(posedge stage_clk[stage]) begin
        common_mode[stage] <= common_mode[stage-1];
      end
    end
  end

  // cycle 3: state select, |x|^2 and its 15 leading bits
  logic active;
  logic [23:0] power;
  logic [3:0] power_shift_next;

  assign state_word = bank_rdata[line[3]];
  assign active = (op[3] == OP_TONE) && in_range[3] && state_word[STATE_ENABLE];
  assign power = 24'(group_product(mult_p, group[3], 0)) + 24'(group_product(mult_p, group[3], 1));

  always_comb begin
    power_shift_next = 4'd0;
    for (int bit_index = 15; bit_index < 24; bit_index++) begin
      if (power[bit_index]) begin
        power_shift_next = 4'(bit_index - 14);
      end
    end
  end

  assign power_man = 15'(power >> power_shift_next);

  always_ff @(posedge stage_clk[4]) begin
    write_state[4] <= active;
    weight[4] <= active ? state_word[STATE_W_I +: 32] : 32'd0;
    p_frac[4] <= state_word[STATE_P_FRAC +: P_FRAC_WIDTH];
    p_exp[4] <= state_word[STATE_P_EXP +: P_EXP_WIDTH];
    smooth[4] <= state_word[STATE_S +: S_WIDTH];
    power_shift <= power_shift_next;
  end

  for (genvar stage = 5; stage <= LAST; stage++) begin : g_state
    always_ff @(posedge stage_clk[stage]) begin
      write_state[stage] <= write_state[stage-1];
    end

    if (stage <= 15) begin : g_weight
      always_ff @(posedge stage_clk[stage]) begin
        weight[stage] <= weight[stage-1];
      end
    end

    if (stage <= 7) begin : g_p_frac
      always_ff @(posedge stage_clk[stage]) begin
        p_frac[stage] <= p_frac[stage-1];
      end
    end

    if (stage <= 9) begin : g_p_exp
      always_ff @(posedge stage_clk[stage]) begin
        p_exp[stage] <= p_exp[stage-1];
      end
    end

    if (stage <= 14) begin : g_smooth
      always_ff @(posedge stage_clk[stage]) begin
        smooth[stage] <= smooth[stage-1];
      end
    end
  end

  // cycle 4: alignment of U
  always_ff @(posedge stage_clk[5]) begin
    u_align <= 6'(power_shift) - 6'(p_exp[4]) + 6'd31;
  end

  // cycle 5: v = lambda + u in units of 2^-24
  logic [31:0] u_product;
  logic [67:0] u_wide;
  logic [24:0] lambda_fixed;

  assign u_product = group_product(mult_p, group[5], 0);
  assign u_wide = {36'd0, u_product} << u_align;
  assign lambda_fixed = 25'h1000000 - (25'h1000000 >> cfg_lambda_shift);

  always_ff @(posedge stage_clk[6]) begin
    recip_in <= 49'(u_wide >> 19) + 49'(lambda_fixed);
  end

  // cycles 6 and 7: g = 1 / v
  rfc_recip u_recip (
    .clk(stage_clk[7]),
    .value(recip_in),
    .recip(recip),
    .exponent(recip_exp[7])
  );

  for (genvar stage = 8; stage <= 9; stage++) begin : g_recip_exp
    always_ff @(posedge stage_clk[stage]) begin
      recip_exp[stage] <= recip_exp[stage-1];
    end
  end

  // cycle 7: x normalized as a block
  logic [10:0] cm_magnitude;
  logic [3:0] cm_shift_next;

  assign cm_magnitude = (common_mode[7][10:0] ^ {11{common_mode[7][11]}}) | (common_mode[7][22:12] ^ {11{common_mode[7][23]}});

  always_comb begin
    cm_shift_next = 4'd11;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (cm_magnitude[bit_index]) begin
        cm_shift_next = 4'(10 - bit_index);
      end
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    cm_norm[8] <= {common_mode[7][23:12] << cm_shift_next, common_mode[7][11:0] << cm_shift_next};
    cm_shift[8] <= cm_shift_next;
  end

  always_ff @(posedge stage_clk[9]) begin
    cm_norm[9] <= cm_norm[8];
    cm_shift[9] <= cm_shift[8];
  end

  always_ff @(posedge stage_clk[10]) begin
    cm_shift[10] <= cm_shift[9];
  end

  // cycle 8: r = w x
  logic signed [28:0] estimate_full_i;
  logic signed [28:0] estimate_full_q;
  logic signed [16:0] estimate_round_i;
  logic signed [16:0] estimate_round_q;

  assign estimate_full_i = 29'(group_product(mult_p, group[8], 0)) - 29'(group_product(mult_p, group[8], 1));
  assign estimate_full_q = 29'(group_product(mult_p, group[8], 2)) + 29'(group_product(mult_p, group[8], 3));
  assign estimate_round_i = 17'((estimate_full_i + 29'sd2048) >>> 12);
  assign estimate_round_q = 17'((estimate_full_q + 29'sd2048) >>> 12);

  always_ff @(posedge stage_clk[9]) begin
    estimate <= {saturate_16(34'(estimate_round_q)), saturate_16(34'(estimate_round_i))};
  end

  // cycle 9: P' = P g, rounded and clamped to [2^-31, 1]
  logic [27:0] p_product;
  logic [13:0] p_rounded;
  logic [6:0] p_exp_sum;
  logic [11:0] p_frac_next;
  logic [6:0] p_exp_next;

  assign p_product = 28'(group_product(mult_p, group[9], 1));

  always_comb begin
    if (p_product[26]) begin
      p_rounded = 14'((p_product + 28'd8192) >> 14);
      p_exp_sum = 7'(p_exp[9]) + 7'($signed(recip_exp[9]));
    end else begin
      p_rounded = 14'((p_product + 28'd4096) >> 13);
      p_exp_sum = 7'(p_exp[9]) + 7'($signed(recip_exp[9])) + 7'd1;
    end
    if (p_rounded[13]) begin
      p_frac_next = 12'd0;
      p_exp_next = p_exp_sum - 7'd1;
    end else begin
      p_frac_next = 12'(p_rounded - 14'd4096);
      p_exp_next = p_exp_sum;
    end
    if (p_exp_next[6] || (p_exp_next == 7'd0 && p_frac_next != 12'd0)) begin
      p_clamped_frac = 12'd0;
      p_clamped_exp = 5'd0;
    end else if (p_exp_next[5]) begin
      p_clamped_frac = 12'd0;
      p_clamped_exp = 5'd31;
    end else begin
      p_clamped_frac = p_frac_next;
      p_clamped_exp = p_exp_next[4:0];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    p_new_frac[10] <= p_clamped_frac;
    p_new_exp[10] <= p_clamped_exp;
  end

  for (genvar stage = 11; stage <= LAST; stage++) begin : g_p_new
    always_ff @(posedge stage_clk[stage]) begin
      p_new_frac[stage] <= p_new_frac[stage-1];
      p_new_exp[stage] <= p_new_exp[stage-1];
    end
  end

  // cycle 9: e = d - r and the 12-bit outputs
  logic signed [16:0] error_full_i;
  logic signed [16:0] error_full_q;

  assign error_full_i = 17'($signed(diff_mode[9][11:0])) - 17'($signed(estimate[15:0]));
  assign error_full_q = 17'($signed(diff_mode[9][23:12])) - 17'($signed(estimate[31:16]));

  always_ff @(posedge stage_clk[10]) begin
    error16[10] <= {saturate_16(34'(error_full_q)), saturate_16(34'(error_full_i))};
    out_error[10] <= {saturate_12(error_full_q), saturate_12(error_full_i)};
    out_estimate[10] <= {saturate_12(17'($signed(estimate[31:16]))), saturate_12(17'($signed(estimate[15:0])))};
  end

  for (genvar stage = 11; stage <= LAST; stage++) begin : g_out
    always_ff @(posedge stage_clk[stage]) begin
      out_error[stage] <= out_error[stage-1];
      out_estimate[stage] <= out_estimate[stage-1];
    end

    if (stage <= 12) begin : g_error16
      always_ff @(posedge stage_clk[stage]) begin
        error16[stage] <= error16[stage-1];
      end
    end
  end

  // cycle 10: weight update shift less one
  always_ff @(posedge stage_clk[11]) begin
    weight_shift[11] <= 6'(p_new_exp[10]) + 6'(cm_shift[10]) - 6'd10;
  end

  for (genvar stage = 12; stage <= 15; stage++) begin : g_weight_shift
    always_ff @(posedge stage_clk[stage]) begin
      weight_shift[stage] <= weight_shift[stage-1];
    end
  end

  // cycle 11: k = P' conj(x) rounded to 16 bits
  logic [15:0] gain_round_i;
  logic [15:0] gain_round_q;

  assign gain_round_i = 16'(($signed(group_product(mult_p, group[11], 2)) + 32'sd256) >>> 9);
  assign gain_round_q = 16'(($signed(group_product(mult_p, group[11], 3)) + 32'sd256) >>> 9);

  always_ff @(posedge stage_clk[12]) begin
    gain <= {gain_round_q, gain_round_i};
  end

  // cycle 13: difference for the smoothed power
  logic [23:0] r_power;

  assign r_power = 24'(group_product(mult_p, group[13], 2)) + 24'(group_product(mult_p, group[13], 3));

  always_ff @(posedge stage_clk[14]) begin
    smooth_diff <= 26'(r_power) - 26'({smooth[13], 9'd0}) + 26'(1 << (5'(cfg_smooth_shift) + 5'd8));
  end

  // cycle 14: k e sums and S'
  logic signed [16:0] smooth_sum;

  assign smooth_sum = 17'(smooth[14]) + 17'(smooth_diff >>> (5'(cfg_smooth_shift) + 5'd9));

  always_ff @(posedge stage_clk[15]) begin
    sum_i <= $signed(group_product(mult_p, group[14], 0)) - $signed(group_product(mult_p, group[14], 1));
    sum_q <= $signed(group_product(mult_p, group[14], 2)) + $signed(group_product(mult_p, group[14], 3));
    smooth_new[15] <= (smooth_sum > 17'sd16383) ? 14'h3fff : smooth_sum[13:0];
  end

  // cycle 15: rounded weight step
  logic signed [32:0] delta_half_i;
  logic signed [32:0] delta_half_q;
  logic signed [31:0] delta_i;
  logic signed [31:0] delta_q;

  assign delta_half_i = 33'(sum_i >>> weight_shift[15]) + 33'sd1;
  assign delta_half_q = 33'(sum_q >>> weight_shift[15]) + 33'sd1;
  assign delta_i = 32'(delta_half_i >>> 1);
  assign delta_q = 32'(delta_half_q >>> 1);

  always_ff @(posedge stage_clk[16]) begin
    weight_sum_i <= 33'($signed(weight[15][15:0])) + 33'(delta_i);
    weight_sum_q <= 33'($signed(weight[15][31:16])) + 33'(delta_q);
    smooth_new[16] <= smooth_new[15];
  end

  // cycle 16: saturated weight, new state word, output word
  logic [15:0] weight_new_i;
  logic [15:0] weight_new_q;
  logic [63:0] state_new;
  logic [63:0] out_word;

  assign weight_new_i = saturate_16(34'(weight_sum_i));
  assign weight_new_q = saturate_16(34'(weight_sum_q));

  always_comb begin
    state_new = STATE_CLEARED;
    state_new[STATE_W_I +: WEIGHT_WIDTH] = weight_new_i;
    state_new[STATE_W_Q +: WEIGHT_WIDTH] = weight_new_q;
    state_new[STATE_P_FRAC +: P_FRAC_WIDTH] = p_new_frac[LAST];
    state_new[STATE_P_EXP +: P_EXP_WIDTH] = p_new_exp[LAST];
    state_new[STATE_S +: S_WIDTH] = smooth_new[LAST];
    state_new[STATE_ENABLE] = 1'b1;
  end

  always_comb begin
    out_word = 64'd0;
    out_word[OUT_CORR_I +: 12] = out_error[LAST][11:0];
    out_word[OUT_CORR_Q +: 12] = out_error[LAST][23:12];
    out_word[OUT_EST_I +: 12] = out_estimate[LAST][11:0];
    out_word[OUT_EST_Q +: 12] = out_estimate[LAST][23:12];
    out_word[OUT_TONE +: 11] = tone[LAST];
    out_word[OUT_LINE +: 2] = line[LAST];
    out_word[OUT_CORRECTED] = 1'b1;
    out_word[OUT_SYMBOL_START] = symbol_start[LAST];
  end

  // bank write enables
  always_comb begin
    if (valid[LAST] && op[LAST] == OP_CLEAR) begin
      commit_bank_we_next = 4'b1111;
    end else if (valid[LAST] && (write_state[LAST] || op[LAST] == OP_WINDOW_WRITE)) begin
      commit_bank_we_next = 4'b0001 << line[LAST];
    end else begin
      commit_bank_we_next = 4'd0;
    end
  end

  // commit register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_op <= OP_TONE;
      commit_line <= 2'd0;
      commit_tone <= 11'd0;
      commit_bank_we <= 4'd0;
      commit_fifo_we <= 1'b0;
      commit_pop <= 1'b0;
    end else begin
      commit_valid <= valid[LAST];
      commit_op <= op[LAST];
      commit_line <= line[LAST];
      commit_tone <= tone[LAST];
      commit_bank_we <= commit_bank_we_next;
      commit_fifo_we <= valid[LAST] && op[LAST] == OP_TONE;
      commit_pop <= valid[LAST] && op[LAST] == OP_TONE;
    end
  end

  always_ff @(posedge stage_clk[ENGINE_DEPTH]) begin
    commit_fifo_wdata <= out_word;
    if (op[LAST] == OP_WINDOW_WRITE) begin
      commit_bank_wdata <= win_wdata;
    end else if (op[LAST] == OP_CLEAR) begin
      commit_bank_wdata <= STATE_CLEARED;
    end else begin
      commit_bank_wdata <= state_new;
    end
  end

  always_comb begin
    engine_busy = commit_valid;
    for (int stage = 1; stage <= LAST; stage++) begin
      engine_busy = engine_busy | valid[stage];
    end
  end

endmodule
