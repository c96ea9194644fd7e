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

  // state bank capture registers, read in cycle 2
  input  logic [3:0][63:0]  bank_rdata,

  // window write data, stable from issue to commit
  input  logic [63:0]       win_wdata,

  // configuration
  input  logic [24:0]       cfg_lambda,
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
  logic [13:1][GROUPS-1:0] tag;
  logic [LAST:1][1:0] line;
  logic [LAST:1][10:0] tone;
  logic [LAST:1]      symbol_start;
  logic [2:1]         in_range;
  logic [LAST:3]      write_state;

  // stage clocks, each open only in a cycle in which its stage takes an operation
  logic               stage_enable [1:ENGINE_DEPTH];
  logic               stage_clk [1:ENGINE_DEPTH];

  // input values
  logic [8:1][23:0]   diff_mode;
  logic [6:1][23:0]   common_mode;

  // state fields
  logic [LAST:3][31:0] weight;
  logic [7:3][11:0]   p_frac;
  logic [8:3][4:0]    p_exp;
  logic [13:3][13:0]  smooth;

  // inverse power path
  logic [14:0]        power_man;
  logic [3:0]         power_shift;
  logic [5:0]         u_align;
  logic [48:0]        recip_in;
  logic [14:0]        recip;
  logic signed [5:0]  recip_table_exp;
  // two registers rather than an unpacked array, since each is written under its own stage
  // clock and an array of them reads as one memory with two write clocks
  logic signed [5:0]  recip_exp_7;
  logic signed [5:0]  recip_exp_8;
  logic [LAST:9][11:0] p_new_frac;
  logic [LAST:9][4:0] p_new_exp;

  // estimate, error and gain path
  logic [9:7][23:0]   cm_norm;
  logic [9:7][3:0]    cm_shift;
  logic [31:0]        estimate;
  logic [12:9][31:0]  error16;
  logic [LAST:9][23:0] out_error;
  logic [LAST:9][23:0] out_estimate;
  logic [LAST:10][5:0] weight_shift;
  logic [12:11][31:0] gain;
  logic [25:0]        smooth_term;
  logic signed [25:0] smooth_diff;
  logic [13:0]        smooth_new;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // shared multipliers, four to a group
  logic [GROUPS-1:0][3:0][31:0] mult_p;

  // product of one multiplier in the group named by a one-hot stage tag
  function automatic logic [31:0] group_product(input logic [GROUPS-1:0][3:0][31:0] products,
                                                input logic [GROUPS-1:0] select, input int mult_index);
    group_product = '0;
    for (int index = 0; index < GROUPS; index++) begin
      group_product = group_product | (products[index][mult_index] & {32{select[index]}});
    end
  endfunction

  // one-hot group tag, group 0 for any number without a group of its own
  function automatic logic [GROUPS-1:0] group_tag(input logic [1:0] group);
    group_tag = '0;
    for (int index = 1; index < GROUPS; index++) begin
      group_tag[index] = group == 2'(index);
    end
    group_tag[0] = ~|group_tag;
  endfunction

  logic [GROUPS-1:0] issue_tag;

  assign issue_tag = group_tag(issue_group);

  // values that the stage registers read by the multipliers take at the next edge
  logic [23:0] common_mode_next;
  logic [11:0] p_frac_next_3;
  logic [14:0] power_man_next;
  logic [11:0] p_new_frac_next;

  // each multiplier serves four stages whose cycles differ modulo 4, and a group issues in one
  // phase of the frame, so at most one of these stages holds an op of the group
  for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
    logic [3:0][15:0] mult_a;
    logic [3:0][15:0] mult_b;
    logic             owner_1;
    logic             owner_3;
    logic             owner_6;
    logic             owner_7;
    logic             owner_9;
    logic             owner_11;
    logic             owner_12;
    logic             next_1;
    logic             next_3;
    logic             next_6;
    logic             next_7;
    logic             next_9;
    logic             next_11;
    logic             next_12;
    logic             operand_enable;
    logic             operand_clk;
    logic             mult_enable;
    logic             mult_clk;

    assign owner_1 = valid[1] && tag[1][group_index];
    assign owner_3 = valid[3] && tag[3][group_index];
    assign owner_6 = valid[6] && tag[6][group_index];
    assign owner_7 = valid[7] && tag[7][group_index];
    assign owner_9 = valid[9] && tag[9][group_index];
    assign owner_11 = valid[11] && tag[11][group_index];
    assign owner_12 = valid[12] && tag[12][group_index];
    assign mult_enable = owner_1 | owner_3 | owner_6 | owner_7 | owner_9 | owner_11 | owner_12;

    // owners in the next cycle, from the stage before each
    assign next_1 = issue_valid && issue_tag[group_index];
    assign next_3 = valid[2] && tag[2][group_index];
    assign next_6 = valid[5] && tag[5][group_index];
    assign next_7 = valid[6] && tag[6][group_index];
    assign next_9 = valid[8] && tag[8][group_index];
    assign next_11 = valid[10] && tag[10][group_index];
    assign next_12 = valid[11] && tag[11][group_index];
    assign operand_enable = next_1 | next_3 | next_6 | next_7 | next_9 | next_11 | next_12;

    rfc_clock_gate u_operand_gate (
      .clk(clk),
      .enable(operand_enable),
      .scan_en(scan_en),
      .gclk(operand_clk)
    );

    rfc_clock_gate u_mult_gate (
      .clk(clk),
      .enable(mult_enable),
      .scan_en(scan_en),
      .gclk(mult_clk)
    );

    // Operand select for the next cycle's owner, from the values that its stage registers take
    // at this edge; the k e products of cycle 12 when no other stage owns the multiplier.
    always_comb begin
      if (next_1) begin
        mult_a[0] = 16'($signed(common_mode_next[11:0]));
        mult_b[0] = 16'($signed(common_mode_next[11:0]));
      end else if (next_3) begin
        mult_a[0] = {4'b0001, p_frac_next_3};
        mult_b[0] = {1'b0, power_man_next};
      end else if (next_6) begin
        mult_a[0] = weight[5][15:0];
        mult_b[0] = 16'($signed(common_mode[5][11:0]));
      end else begin
        mult_a[0] = gain[11][15:0];
        mult_b[0] = error16[11][15:0];
      end

      if (next_1) begin
        mult_a[1] = 16'($signed(common_mode_next[23:12]));
        mult_b[1] = 16'($signed(common_mode_next[23:12]));
      end else if (next_6) begin
        mult_a[1] = weight[5][31:16];
        mult_b[1] = 16'($signed(common_mode[5][23:12]));
      end else if (next_7) begin
        mult_a[1] = {4'b0001, p_frac[6]};
        mult_b[1] = {1'b0, recip};
      end else begin
        mult_a[1] = gain[11][31:16];
        mult_b[1] = error16[11][31:16];
      end

      if (next_6) begin
        mult_a[2] = weight[5][15:0];
        mult_b[2] = 16'($signed(common_mode[5][23:12]));
        mult_a[3] = weight[5][31:16];
        mult_b[3] = 16'($signed(common_mode[5][11:0]));
      end else if (next_9) begin
        mult_a[2] = {4'b0001, p_new_frac_next};
        mult_b[2] = 16'($signed(cm_norm[8][11:0]));
        mult_a[3] = {4'b0001, p_new_frac_next};
        mult_b[3] = -16'($signed(cm_norm[8][23:12]));
      end else if (next_11) begin
        mult_a[2] = 16'($signed(out_estimate[10][11:0]));
        mult_b[2] = 16'($signed(out_estimate[10][11:0]));
        mult_a[3] = 16'($signed(out_estimate[10][23:12]));
        mult_b[3] = 16'($signed(out_estimate[10][23:12]));
      end else begin
        mult_a[2] = gain[11][15:0];
        mult_b[2] = error16[11][31:16];
        mult_a[3] = gain[11][31:16];
        mult_b[3] = error16[11][15:0];
      end
    end

    for (genvar mult_index = 0; mult_index < 4; mult_index++) begin : g_mult
      rfc_mult #(
        .A_WIDTH(16),
        .B_WIDTH(16)
      ) u_mult (
        .clk_operand(operand_clk),
        .clk_product(mult_clk),
        .a(mult_a[mult_index]),
        .b(mult_b[mult_index]),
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

  always_ff @(posedge stage_clk[1]) begin
    op[1] <= issue_op;
    tag[1] <= issue_tag;
    line[1] <= issue_line;
    tone[1] <= issue_tone;
    symbol_start[1] <= issue_word[IN_SYMBOL_START];
    in_range[1] <= issue_in_range;
    diff_mode[1] <= {issue_word[IN_DM_Q +: 12], issue_word[IN_DM_I +: 12]};
    common_mode[1] <= common_mode_next;
  end

  assign common_mode_next = {issue_word[IN_CM_Q +: 12], issue_word[IN_CM_I +: 12]};

  always_ff @(posedge stage_clk[2]) begin
    in_range[2] <= in_range[1];
  end

  for (genvar stage = 2; stage <= LAST; stage++) begin : g_control
    always_ff @(posedge stage_clk[stage]) begin
      op[stage] <= op[stage-1];
      line[stage] <= line[stage-1];
      tone[stage] <= tone[stage-1];
      symbol_start[stage] <= symbol_start[stage-1];
    end

    if (stage <= 13) begin : g_tag
      always_ff @(posedge stage_clk[stage]) begin
        tag[stage] <= tag[stage-1];
      end
    end

    if (stage <= 8) begin : g_diff_mode
      always_ff @(posedge stage_clk[stage]) begin
        diff_mode[stage] <= diff_mode[stage-1];
      end
    end

    if (stage <= 6) begin : g_common_mode
      always_ff @(posedge stage_clk[stage]) begin
        common_mode[stage] <= common_mode[stage-1];
      end
    end
  end

  // cycle 2: state select, |x|^2 and its 15 leading bits
  logic [63:0] state_word;
  logic active;
  logic [23:0] power;
  logic [3:0] power_shift_next;

  assign state_word = bank_rdata[line[2]];
  assign active = (op[2] == OP_TONE) && in_range[2] && state_word[STATE_ENABLE];
  assign power = 24'(group_product(mult_p, tag[2], 0)) + 24'(group_product(mult_p, tag[2], 1));

  always_comb begin
    power_shift_next = 4'd0;
    for (int bit_index = 15; bit_index < 24; bit_index++) begin
      if (power[bit_index]) begin
        power_shift_next = 4'(bit_index - 14);
      end
    end
  end

  assign p_frac_next_3 = state_word[STATE_P_FRAC +: P_FRAC_WIDTH];
  assign power_man_next = 15'(power >> power_shift_next);

  always_ff @(posedge stage_clk[3]) begin
    write_state[3] <= active;
    weight[3] <= active ? state_word[STATE_W_I +: 32] : 32'd0;
    p_frac[3] <= p_frac_next_3;
    p_exp[3] <= state_word[STATE_P_EXP +: P_EXP_WIDTH];
    smooth[3] <= state_word[STATE_S +: S_WIDTH];
    power_man <= power_man_next;
    power_shift <= power_shift_next;
  end

  for (genvar stage = 4; stage <= LAST; stage++) begin : g_state
    always_ff @(posedge stage_clk[stage]) begin
      write_state[stage] <= write_state[stage-1];
      weight[stage] <= weight[stage-1];
    end

    if (stage <= 7) begin : g_p_frac
      always_ff @(posedge stage_clk[stage]) begin
        p_frac[stage] <= p_frac[stage-1];
      end
    end

    if (stage <= 8) begin : g_p_exp
      always_ff @(posedge stage_clk[stage]) begin
        p_exp[stage] <= p_exp[stage-1];
      end
    end

    if (stage <= 13) begin : g_smooth
      always_ff @(posedge stage_clk[stage]) begin
        smooth[stage] <= smooth[stage-1];
      end
    end
  end

  // cycle 3: alignment of U
  always_ff @(posedge stage_clk[4]) begin
    u_align <= 6'(power_shift) - 6'(p_exp[3]) + 6'd31;
  end

  // cycle 4: v = lambda + u in units of 2^-24
  logic [31:0] u_product;
  logic [67:0] u_wide;

  assign u_product = group_product(mult_p, tag[4], 0);
  assign u_wide = {36'd0, u_product} << u_align;

  always_ff @(posedge stage_clk[5]) begin
    recip_in <= 49'(u_wide >> 19) + 49'(cfg_lambda);
  end

  // cycles 5 and 6: g = 1 / v, its mantissa read only by the operand registers of P_m R
  rfc_recip u_recip (
    .clk(stage_clk[6]),
    .value(recip_in),
    .recip(recip),
    .exponent(recip_table_exp)
  );

  always_ff @(posedge stage_clk[7]) begin
    recip_exp_7 <= recip_table_exp;
  end

  always_ff @(posedge stage_clk[8]) begin
    recip_exp_8 <= recip_exp_7;
  end

  // cycle 6: x normalized as a block
  logic [10:0] cm_magnitude;
  logic [3:0] cm_shift_next;

  assign cm_magnitude = (common_mode[6][10:0] ^ {11{common_mode[6][11]}}) | (common_mode[6][22:12] ^ {11{common_mode[6][23]}});

  always_comb begin
    cm_shift_next = 4'd11;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (cm_magnitude[bit_index]) begin
        cm_shift_next = 4'(10 - bit_index);
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    cm_norm[7] <= {common_mode[6][23:12] << cm_shift_next, common_mode[6][11:0] << cm_shift_next};
    cm_shift[7] <= cm_shift_next;
  end

  for (genvar stage = 8; stage <= 9; stage++) begin : g_cm_norm
    always_ff @(posedge stage_clk[stage]) begin
      cm_norm[stage] <= cm_norm[stage-1];
      cm_shift[stage] <= cm_shift[stage-1];
    end
  end

  // cycle 7: r = w x
  logic signed [28:0] estimate_full_i;
  logic signed [28:0] estimate_full_q;
  logic signed [16:0] estimate_round_i;
  logic signed [16:0] estimate_round_q;

  assign estimate_full_i = 29'(group_product(mult_p, tag[7], 0)) - 29'(group_product(mult_p, tag[7], 1));
  assign estimate_full_q = 29'(group_product(mult_p, tag[7], 2)) + 29'(group_product(mult_p, tag[7], 3));
  assign estimate_round_i = 17'((estimate_full_i + 29'sd2048) >>> 12);
  assign estimate_round_q = 17'((estimate_full_q + 29'sd2048) >>> 12);

  always_ff @(posedge stage_clk[8]) begin
    estimate <= {saturate_16(34'(estimate_round_q)), saturate_16(34'(estimate_round_i))};
  end

  // cycle 8: P' = P g, rounded and clamped to [2^-31, 1]
  logic [27:0] p_product;
  logic [13:0] p_rounded;
  logic [6:0] p_exp_sum;
  logic [11:0] p_frac_next;
  logic [6:0] p_exp_next;

  assign p_product = 28'(group_product(mult_p, tag[8], 1));

  always_comb begin
    if (p_product[26]) begin
      p_rounded = 14'((p_product + 28'd8192) >> 14);
      p_exp_sum = 7'(p_exp[8]) + 7'(recip_exp_8);
    end else begin
      p_rounded = 14'((p_product + 28'd4096) >> 13);
      p_exp_sum = 7'(p_exp[8]) + 7'(recip_exp_8) + 7'd1;
    end
    if (p_rounded[13]) begin
      p_frac_next = 12'd0;
      p_exp_next = p_exp_sum - 7'd1;
    end else begin
      p_frac_next = 12'(p_rounded - 14'd4096);
      p_exp_next = p_exp_sum;
    end
  end

  logic [4:0] p_new_exp_next;

  always_comb begin
    if (p_exp_next[6] || (p_exp_next == 7'd0 && p_frac_next != 12'd0)) begin
      p_new_frac_next = 12'd0;
      p_new_exp_next = 5'd0;
    end else if (p_exp_next[5]) begin
      p_new_frac_next = 12'd0;
      p_new_exp_next = 5'd31;
    end else begin
      p_new_frac_next = p_frac_next;
      p_new_exp_next = p_exp_next[4:0];
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    p_new_frac[9] <= p_new_frac_next;
    p_new_exp[9] <= p_new_exp_next;
  end

  for (genvar stage = 10; stage <= LAST; stage++) begin : g_p_new
    always_ff @(posedge stage_clk[stage]) begin
      p_new_frac[stage] <= p_new_frac[stage-1];
      p_new_exp[stage] <= p_new_exp[stage-1];
    end
  end

  // cycle 8: e = d - r and the 12-bit outputs
  logic signed [16:0] error_full_i;
  logic signed [16:0] error_full_q;

  assign error_full_i = 17'($signed(diff_mode[8][11:0])) - 17'($signed(estimate[15:0]));
  assign error_full_q = 17'($signed(diff_mode[8][23:12])) - 17'($signed(estimate[31:16]));

  always_ff @(posedge stage_clk[9]) begin
    error16[9] <= {saturate_16(34'(error_full_q)), saturate_16(34'(error_full_i))};
    out_error[9] <= {saturate_12(error_full_q), saturate_12(error_full_i)};
    out_estimate[9] <= {saturate_12(17'($signed(estimate[31:16]))), saturate_12(17'($signed(estimate[15:0])))};
  end

  for (genvar stage = 10; stage <= LAST; stage++) begin : g_out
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

  // cycle 9: weight update shift less one
  always_ff @(posedge stage_clk[10]) begin
    weight_shift[10] <= 6'(p_new_exp[9]) + 6'(cm_shift[9]) - 6'd10;
  end

  for (genvar stage = 11; stage <= LAST; stage++) begin : g_weight_shift
    always_ff @(posedge stage_clk[stage]) begin
      weight_shift[stage] <= weight_shift[stage-1];
    end
  end

  // cycle 10: k = P' conj(x) rounded to 16 bits
  logic [15:0] gain_round_i;
  logic [15:0] gain_round_q;

  assign gain_round_i = 16'(($signed(group_product(mult_p, tag[10], 2)) + 32'sd256) >>> 9);
  assign gain_round_q = 16'(($signed(group_product(mult_p, tag[10], 3)) + 32'sd256) >>> 9);

  always_ff @(posedge stage_clk[11]) begin
    gain[11] <= {gain_round_q, gain_round_i};
  end

  always_ff @(posedge stage_clk[12]) begin
    gain[12] <= gain[11];
  end

  // cycle 11: the rounding term less S, for the difference of cycle 12
  always_ff @(posedge stage_clk[12]) begin
    smooth_term <= 26'(1 << (5'(cfg_smooth_shift) + 5'd8)) - 26'({smooth[11], 9'd0});
  end

  // cycle 12: difference for the smoothed power
  logic [23:0] r_power;

  assign r_power = 24'(group_product(mult_p, tag[12], 2)) + 24'(group_product(mult_p, tag[12], 3));

  always_ff @(posedge stage_clk[13]) begin
    smooth_diff <= 26'(r_power) + smooth_term;
  end

  // cycle 13: k e sums and S'
  logic signed [16:0] smooth_sum;

  assign smooth_sum = 17'(smooth[13]) + 17'(smooth_diff >>> (5'(cfg_smooth_shift) + 5'd9));

  always_ff @(posedge stage_clk[14]) begin
    sum_i <= $signed(group_product(mult_p, tag[13], 0)) - $signed(group_product(mult_p, tag[13], 1));
    sum_q <= $signed(group_product(mult_p, tag[13], 2)) + $signed(group_product(mult_p, tag[13], 3));
    smooth_new <= (smooth_sum > 17'sd16383) ? 14'h3fff : smooth_sum[13:0];
  end

  // cycle 14: rounded weight step, new state word, output word
  logic signed [32:0] delta_half_i;
  logic signed [32:0] delta_half_q;
  logic signed [31:0] delta_i;
  logic signed [31:0] delta_q;
  logic [15:0] weight_new_i;
  logic [15:0] weight_new_q;
  logic [63:0] state_new;
  logic [63:0] out_word;

  assign delta_half_i = 33'(sum_i >>> weight_shift[LAST]) + 33'sd1;
  assign delta_half_q = 33'(sum_q >>> weight_shift[LAST]) + 33'sd1;
  assign delta_i = 32'(delta_half_i >>> 1);
  assign delta_q = 32'(delta_half_q >>> 1);
  assign weight_new_i = saturate_16(34'($signed(weight[LAST][15:0])) + 34'(delta_i));
  assign weight_new_q = saturate_16(34'($signed(weight[LAST][31:16])) + 34'(delta_q));

  always_comb begin
    state_new = STATE_CLEARED;
    state_new[STATE_W_I +: WEIGHT_WIDTH] = weight_new_i;
    state_new[STATE_W_Q +: WEIGHT_WIDTH] = weight_new_q;
    state_new[STATE_P_FRAC +: P_FRAC_WIDTH] = p_new_frac[LAST];
    state_new[STATE_P_EXP +: P_EXP_WIDTH] = p_new_exp[LAST];
    state_new[STATE_S +: S_WIDTH] = smooth_new;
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

  // source of the state word, decoded a cycle ahead
  logic source_window;
  logic source_clear;

  always_ff @(posedge stage_clk[LAST]) begin
    source_window <= op[LAST-1] == OP_WINDOW_WRITE;
    source_clear <= op[LAST-1] == OP_CLEAR;
  end

  always_ff @(posedge stage_clk[ENGINE_DEPTH]) begin
    commit_fifo_wdata <= out_word;
    if (source_window) begin
      commit_bank_wdata <= win_wdata;
    end else if (source_clear) begin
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
