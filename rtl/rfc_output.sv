module rfc_output (
  input  logic        gclk_fft,
  input  logic        fft_rst_n,

  // sources
  input  logic        bypass_valid,
  input  logic [63:0] bypass_data,
  input  logic        out_pop_valid,
  input  logic [63:0] out_pop_data,
  output logic        out_pop_ready,
  output logic        out_commit,

  // tone stream
  output logic        tone_out_valid,
  output logic [63:0] tone_out_data
);

  logic send_fifo;

  // a waiting bypass word goes first
  assign out_pop_ready = ~bypass_valid;
  assign send_fifo = out_pop_valid & ~bypass_valid;

  // port registers, out_commit marks a delivered fifo word
  always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
    if (!fft_rst_n) begin
      tone_out_valid <= 1'b0;
      tone_out_data <= '0;
      out_commit <= 1'b0;
    end else begin
      tone_out_valid <= bypass_valid | out_pop_valid;
      out_commit <= send_fifo;
      if (bypass_valid) begin
        tone_out_data <= bypass_data;
      end else if (out_pop_valid) begin
        tone_out_data <= out_pop_data;
      end
    end
  end

endmodule
