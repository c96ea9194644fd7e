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
  string   gate_names[$];
  bit      gate_on_fft[$];
  int      gate_pulses[$];
  int      gate_unknown[$];
  real     gate_high[$];
  real     gate_low[$];
  realtime gate_high_end[$];
  realtime gate_low_end[$];

  // A monitor is bound to the gate wrapper in the RTL, so that the unlatched bad case is still
  // monitored, and to the gate cell in a netlist, where the layout clones gates per tree leaf.
`ifdef STRESS_GATE_CELLS
  bind sg13g2_slgcp_1 stress_gate_monitor u_stress_monitor (.gated_clock(GCLK));
`else
  bind rfc_clock_gate stress_gate_monitor u_stress_monitor (.gated_clock(gclk));
`endif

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

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // gate registry
  function automatic int gate_enrol(string path);
    int cut;
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".") begin
      cut--;
    end
    gate_names.push_back(path.substr(0, cut - 1));
    // the root gate u_fft_gate is the one gate on clk_fft, and the judge checks the count per clock
    gate_on_fft.push_back(has_text(path, "u_fft_gate"));
    gate_pulses.push_back(0);
    gate_unknown.push_back(0);
    gate_high.push_back(1.0);
    gate_low.push_back(1.0);
    gate_high_end.push_back(0.0);
    gate_low_end.push_back(0.0);
    return gate_names.size() - 1;
  endfunction

  // seen means that the phase now ending began armed and known
  function automatic void gate_change(int index, logic value, bit seen, realtime length);
    real share;
    share = length / (gate_on_fft[index] ? gowanda_rfc_tb.fft_period : gowanda_rfc_tb.core_period);
    if (value !== 1'b0 && value !== 1'b1) begin
      gate_unknown[index]++;
    end else if (seen && value === 1'b0) begin
      gate_pulses[index]++;
      if (share < gate_high[index]) begin
        gate_high[index] = share;
        gate_high_end[index] = $realtime;
      end
    end else if (seen && share < gate_low[index]) begin
      gate_low[index] = share;
      gate_low_end[index] = $realtime;
    end
  endfunction

  final begin
    int      on_fft;
    int      pulses;
    int      unknown;
    real     shortest;
    string   shortest_gate;
    string   shortest_phase;
    realtime shortest_end;

    $display("record stops: clk_core %0d stopped %0d restarted, clk_fft %0d stopped %0d restarted",
             core_stops, core_restarts, fft_stops, fft_restarts);
    $display("record resets: rst_por_n %0d, rst_core_n %0d, rst_fft_n %0d, rst_apb_n %0d",
             por_resets, core_resets, fft_resets, apb_resets);
    $display("record gated clk_core: %0d pulses, shortest phase %0.4f of the period", core_pulses, core_shortest);
    $display("record gated clk_fft: %0d pulses, shortest phase %0.4f of the period", fft_pulses, fft_shortest);

`ifndef STRESS_GATE_CELLS
    $display("record design: MULT_COUNT %0d, ENGINE_DEPTH %0d", gowanda_rfc_tb.dut.MULT_COUNT, rfc_pkg::ENGINE_DEPTH);
`endif
    on_fft = 0;
    pulses = 0;
    unknown = 0;
    shortest = 1.0;
    shortest_gate = "none";
    shortest_phase = "no";
    shortest_end = 0.0;
    foreach (gate_names[index]) begin
      $display("record gate %s on %s: %0d pulses, shortest high %0.4f and low %0.4f of the period, %0d unknown",
               gate_names[index], gate_on_fft[index] ? "clk_fft" : "clk_core", gate_pulses[index], gate_high[index],
               gate_low[index], gate_unknown[index]);
      on_fft += gate_on_fft[index];
      pulses += gate_pulses[index];
      unknown += gate_unknown[index];
      if (gate_high[index] < shortest) begin
        shortest = gate_high[index];
        shortest_gate = gate_names[index];
        shortest_phase = "high";
        shortest_end = gate_high_end[index];
      end
      if (gate_low[index] < shortest) begin
        shortest = gate_low[index];
        shortest_gate = gate_names[index];
        shortest_phase = "low";
        shortest_end = gate_low_end[index];
      end
    end
    $display("record gates: %0d monitored, %0d on clk_core, %0d on clk_fft, %0d pulses, %0d unknown",
             gate_names.size(), gate_names.size() - on_fft, on_fft, pulses, unknown);
    $display("record gates shortest: %0.4f of the period, %s phase of %s ending at %0.3f ns", shortest,
             shortest_phase, shortest_gate, shortest_end);
  end

endmodule

module stress_gate_monitor (
  input logic gated_clock
);

  int      index;
  realtime last_change;
  bit      seen;

  initial begin
    index = stress_record.gate_enrol($sformatf("%m"));
  end

  always @(gated_clock) begin
    if (gowanda_rfc_tb.armed) begin
      stress_record.gate_change(index, gated_clock, seen, $realtime - last_change);
    end
    seen = gowanda_rfc_tb.armed && (gated_clock === 1'b0 || gated_clock === 1'b1);
    last_change = $realtime;
  end

endmodule
