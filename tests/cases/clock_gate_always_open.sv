// deliberate test bug: the gate passes every clock edge whatever its enables
module rfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
