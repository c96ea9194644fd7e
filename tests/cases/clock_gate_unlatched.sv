module rfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // no latch: an enable that falls after the rising edge cuts that pulse short
  assign gclk = clk & (enable | scan_en);

endmodule
