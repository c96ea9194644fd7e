`timescale 1ns/1ps

module rfc_tb_gated_clock_monitor (
  input  logic  gated_clock,
  input  logic  armed,
  input  real   period_ns,
  input  string name,
  output int    violations,
  output int    pulses
);

  realtime last_change;
  logic    seen;

  initial begin
    violations = 0;
    pulses = 0;
    last_change = 0.0;
    seen = 1'b0;
  end

  // every high and every low phase must last at least 45% of the period
  always @(gated_clock) begin
    if (armed === 1'b1 && gated_clock !== 1'b0 && gated_clock !== 1'b1) begin
      violations++;
      $display("BENCH FAIL: %s is unknown at %0.3f ns", name, $realtime);
      $error("gated clock unknown");
    end
    if (armed === 1'b1 && seen === 1'b1 && (gated_clock === 1'b0 || gated_clock === 1'b1)) begin
      if ($realtime - last_change < 0.45 * period_ns) begin
        violations++;
        $display("BENCH FAIL: %s %s phase of %0.3f ns ending at %0.3f ns, under 45%% of %0.3f ns",
                 name, gated_clock ? "low" : "high", $realtime - last_change, $realtime, period_ns);
        $error("gated clock pulse too short");
      end
      if (gated_clock === 1'b0) begin
        pulses++;
      end
    end
    seen = armed;
    last_change = $realtime;
  end

endmodule
