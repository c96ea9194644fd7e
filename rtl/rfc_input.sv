module rfc_input
  import rfc_pkg::*;
(
  input  logic        gclk_fft,
  input  logic        fft_rst_n,
  input  logic        fft_por_n,

  // tone stream
  input  logic        tone_in_valid,
  input  logic [63:0] tone_in_data,

  // path decision
  input  logic        path_open,
  input  logic        in_full_fft,
  output logic        in_push_valid,
  output logic [63:0] in_push_data,
  output logic        bypass_valid,
  output logic [63:0] bypass_data,
  output logic        input_busy_fft,

  // counters
  output logic [15:0] overflow_count_gray,
  output logic [15:0] bypass_count_gray,
  output logic        overflow_toggle
);

  logic        word_valid;
  logic [63:0] word;
  logic        take_fifo;
  logic        take_bypass;
  logic        overflow;
  logic [63:0] bypass_word;
  logic [15:0] overflow_count;
  logic [15:0] bypass_count;
  logic [15:0] overflow_count_next;
  logic [15:0] bypass_count_next;
  logic        overflow_count_full;
  logic        bypass_count_full;

  // input register
  always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
    if (!fft_rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= tone_in_valid;
      if (tone_in_valid) begin
        word <= tone_in_data;
      end
    end
  end

  // path decision
  assign take_fifo = word_valid & path_open & ~in_full_fft;
  assign take_bypass = word_valid & ~take_fifo;
  assign overflow = word_valid & path_open & in_full_fft;

  assign in_push_valid = take_fifo;
  assign in_push_data = word;

  // bypass word
  always_comb begin
    bypass_word = '0;
    bypass_word[OUT_CORR_I +: 12] = word[IN_DM_I +: 12];
    bypass_word[OUT_CORR_Q +: 12] = word[IN_DM_Q +: 12];
    bypass_word[OUT_TONE +: 11] = word[IN_TONE +: 11];
    bypass_word[OUT_LINE +: 2] = word[IN_LINE +: 2];
    bypass_word[OUT_SYMBOL_START] = word[IN_SYMBOL_START];
  end

  always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
    if (!fft_rst_n) begin
      bypass_valid <= 1'b0;
      bypass_data <= '0;
    end else begin
      bypass_valid <= take_bypass;
      if (take_bypass) begin
        bypass_data <= bypass_word;
      end
    end
  end

  assign input_busy_fft = word_valid | bypass_valid;

  // counters, read by the register bank through synchronizers; each saturates at 0xFFFF
  assign overflow_count_next = overflow_count + 16'd1;
  assign bypass_count_next = bypass_count + 16'd1;
  assign overflow_count_full = &overflow_count;
  assign bypass_count_full = &bypass_count;

  always_ff @(posedge gclk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      overflow_count <= '0;
      overflow_count_gray <= '0;
      overflow_toggle <= 1'b0;
      bypass_count <= '0;
      bypass_count_gray <= '0;
    end else begin
      if (overflow) begin
        overflow_toggle <= ~overflow_toggle;
      end
      if (overflow && !overflow_count_full) begin
        overflow_count <= overflow_count_next;
        overflow_count_gray <= overflow_count_next ^ (overflow_count_next >> 1);
      end
      if (take_bypass && !bypass_count_full) begin
        bypass_count <= bypass_count_next;
        bypass_count_gray <= bypass_count_next ^ (bypass_count_next >> 1);
      end
    end
  end

endmodule
