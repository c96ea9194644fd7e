`timescale 1ns/1ps

module stress_record;

`ifndef RFC_GCLK_CORE
`define RFC_GCLK_CORE dut.gclk_core
`endif
`ifndef RFC_GCLK_FFT
`define RFC_GCLK_FFT dut.gclk_fft
`endif

  wire gated_core = gowanda_rfc_tb.`RFC_GCLK_CORE;
  wire gated_fft = gowanda_rfc_tb.`RFC_GCLK_FFT;

  int      core_stops;
  int      core_restarts;
  int      fft_stops;
  int      fft_restarts;
  int      por_resets;
  int      core_resets;
  int      fft_resets;
  int      apb_resets;
  int      core_pulses;
  int      fft_pulses;
  real     core_shortest;
  real     fft_shortest;
  realtime core_change;
  realtime fft_change;
  bit      core_seen;
  bit      fft_seen;

  initial begin
    core_shortest = 1.0;
    fft_shortest = 1.0;
  end

  // stop handshakes and reset pulses at the ports
  always @(posedge gowanda_rfc_tb.core_stop_ack) core_stops += gowanda_rfc_tb.armed;
  always @(negedge gowanda_rfc_tb.core_stop_ack) core_restarts += gowanda_rfc_tb.armed;
  always @(posedge gowanda_rfc_tb.fft_stop_ack) fft_stops += gowanda_rfc_tb.armed;
  always @(negedge gowanda_rfc_tb.fft_stop_ack) fft_restarts += gowanda_rfc_tb.armed;
  always @(negedge gowanda_rfc_tb.rst_por_n) por_resets++;
  always @(negedge gowanda_rfc_tb.rst_core_n) core_resets++;
  always @(negedge gowanda_rfc_tb.rst_fft_n) fft_resets++;
  always @(negedge gowanda_rfc_tb.rst_apb_n) apb_resets++;

  // shortest phase of each gated clock as a share of its period, once the bench is armed
  always @(gated_core) begin
    real share;
    share = ($realtime - core_change) / gowanda_rfc_tb.core_period;
    if (gowanda_rfc_tb.armed && core_seen) begin
      core_shortest = share < core_shortest ? share : core_shortest;
      core_pulses += gated_core === 1'b0;
    end
    core_seen = gowanda_rfc_tb.armed && (gated_core === 1'b0 || gated_core === 1'b1);
    core_change = $realtime;
  end

  always @(gated_fft) begin
    real share;
    share = ($realtime - fft_change) / gowanda_rfc_tb.fft_period;
    if (gowanda_rfc_tb.armed && fft_seen) begin
      fft_shortest = share < fft_shortest ? share : fft_shortest;
      fft_pulses += gated_fft === 1'b0;
    end
    fft_seen = gowanda_rfc_tb.armed && (gated_fft === 1'b0 || gated_fft === 1'b1);
    fft_change = $realtime;
  end

  final begin
    $display("record stops: clk_core %0d stopped %0d restarted, clk_fft %0d stopped %0d restarted",
             core_stops, core_restarts, fft_stops, fft_restarts);
    $display("record resets: rst_por_n %0d, rst_core_n %0d, rst_fft_n %0d, rst_apb_n %0d",
             por_resets, core_resets, fft_resets, apb_resets);
    $display("record gated clk_core: %0d pulses, shortest phase %0.4f of the period", core_pulses, core_shortest);
    $display("record gated clk_fft: %0d pulses, shortest phase %0.4f of the period", fft_pulses, fft_shortest);
  end

endmodule
