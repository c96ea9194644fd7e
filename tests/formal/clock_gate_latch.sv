// root gate for the mutant proofs, with the behaviour of the kit's latch-based gate cell
module rfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
