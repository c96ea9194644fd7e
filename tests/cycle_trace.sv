`timescale 1ns/1ps

module cycle_trace;

  // the bench's free-running clocks at the ports, ahead of the root gates
  wire clk_fft = gowanda_rfc_tb.dut.clk_fft;
  wire clk_apb = gowanda_rfc_tb.dut.clk_apb;

  longint fft_cycle;
  longint apb_cycle;
  logic   irq_sampled;

  initial begin
    fft_cycle = 0;
    apb_cycle = 0;
  end

  // Ports are read in the active region of the edge, so they hold the values that the edge
  // samples, ahead of any register update behind it.
  always @(posedge clk_fft) begin
    fft_cycle++;
    if (gowanda_rfc_tb.dut.tone_out_valid !== 1'b0) begin
      $display("TRACE fft %0d tone_out %b %h", fft_cycle, gowanda_rfc_tb.dut.tone_out_valid,
               gowanda_rfc_tb.dut.tone_out_data);
    end
  end

  always @(posedge clk_apb) begin
    apb_cycle++;
    if (gowanda_rfc_tb.dut.apb_psel === 1'b1 && gowanda_rfc_tb.dut.apb_penable === 1'b1
        && gowanda_rfc_tb.dut.apb_pready !== 1'b0) begin
      if (gowanda_rfc_tb.dut.apb_pwrite === 1'b1) begin
        $display("TRACE apb %0d write %h ready %b pslverr %b", apb_cycle, gowanda_rfc_tb.dut.apb_paddr,
                 gowanda_rfc_tb.dut.apb_pready, gowanda_rfc_tb.dut.apb_pslverr);
      end else begin
        $display("TRACE apb %0d read %h ready %b pslverr %b prdata %h", apb_cycle, gowanda_rfc_tb.dut.apb_paddr,
                 gowanda_rfc_tb.dut.apb_pready, gowanda_rfc_tb.dut.apb_pslverr, gowanda_rfc_tb.dut.apb_prdata);
      end
    end
    if (gowanda_rfc_tb.dut.irq !== irq_sampled) begin
      $display("TRACE apb %0d irq %b", apb_cycle, gowanda_rfc_tb.dut.irq);
    end
    irq_sampled = gowanda_rfc_tb.dut.irq;
  end

  final begin
    $display("TRACE end fft %0d apb %0d", fft_cycle, apb_cycle);
  end

endmodule
