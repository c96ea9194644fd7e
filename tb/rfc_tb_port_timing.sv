`timescale 1ns/1ps

module rfc_tb_port_timing (
  input  logic        clk_core,
  input  logic        clk_fft,
  input  logic        clk_apb,
  input  logic        rst_por_n,
  input  logic        armed,
  input  logic        tone_out_valid,
  input  logic [63:0] tone_out_data,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq,
  input  logic        core_stop_ack,
  input  logic        fft_stop_ack,
  output int          violations
);

  realtime core_edge;
  realtime fft_edge;
  realtime apb_edge;

  initial begin
    violations = 0;
    core_edge = -1.0;
    fft_edge = -1.0;
    apb_edge = -1.0;
  end

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_fft) fft_edge = $realtime;
  always @(posedge clk_apb) apb_edge = $realtime;

  // rst_por_n clears every register at once, so only changes under it are free
  function automatic void check(string port, realtime edge_time, string clock);
    if (armed !== 1'b1 || rst_por_n !== 1'b1) begin
      return;
    end
    if ($realtime != edge_time) begin
      violations++;
      $display("BENCH FAIL: %s changed at %0.3f ns, not at a rising edge of %s (last edge %0.3f ns)",
               port, $realtime, clock, edge_time);
      $error("port output changed between clock edges");
    end
  endfunction

  always @(tone_out_valid) check("tone_out_valid", fft_edge, "clk_fft");
  always @(tone_out_data) check("tone_out_data", fft_edge, "clk_fft");
  always @(fft_stop_ack) check("fft_stop_ack", fft_edge, "clk_fft");
  always @(core_stop_ack) check("core_stop_ack", core_edge, "clk_core");
  always @(apb_prdata) check("apb_prdata", apb_edge, "clk_apb");
  always @(apb_pready) check("apb_pready", apb_edge, "clk_apb");
  always @(apb_pslverr) check("apb_pslverr", apb_edge, "clk_apb");
  always @(irq) check("irq", apb_edge, "clk_apb");

endmodule
