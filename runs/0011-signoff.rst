Sign-off at MULT_COUNT 12
=========================

This run takes the RTL frozen at MULT_COUNT 12 from a clean clone of commit b155a48 through
synthesis, the layout of run 0009 and the whole sign-off, with ``make signoff
SIGNOFF_RECORD=--record`` in an empty build folder (49 minutes). The run renewed
``runs/signoff.csv``, so its record check is not applicable; every other check passed::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2679 s
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_max_ns=368 bench_updates_per_us=63.748 synth_cells=29810
      die_area_um2=3.6035e+06 cell_area_um2=5.9138e+05 power_mw=28.51 period_ns=11.764
      setup_slack_ns=0.61472 hold_slack_ns=0.058923
    SIGNOFF PASS gowanda_rfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed in the same call, on sign-off's parasitics: stress on the RTL
and the final netlist (seed 11), scan shift through all eight chains, the four-state check with
scan_out judged, insertion and skew, recovery and removal, pulse width, utilization and the two
mutant proofs of run 0010. A whole run on the working tree before it (the same layout, without
``--record``) had passed every check but record, whose figures still came from run 0007.

Figures
-------

=================================== ========================= =========================
Figure                              Run 0007 (MULT_COUNT 8)   This run (MULT_COUNT 12)
=================================== ========================= =========================
Die                                 2317.92 x 1546.02 um      2325.12 x 1549.80 um
Cells at synthesis                  24,233                    29,810
Routed cell area                    601,553 um2               591,378 um2
Setup WNS, slow                     +1.430 ns                 +0.615 ns (bank1 read)
Hold WNS, fast                      +0.023 ns                 +0.059 ns
clk_core insertion / skew           2.085 / 0.473 ns          2.006 / 0.554 ns
clk_fft insertion / skew            2.060 / 0.180 ns          1.899 / 0.203 ns
clk_apb insertion / skew            2.090 / 0.084 ns          1.810 / 0.029 ns
Worst removal (fast)                +0.320 ns                 +0.240 ns (clk_core)
Shortest clock pulse                49.2%                     49.2% (clk_core, slow)
Power (workload, typical)           34.7 mW                   28.5 mW
IR drop VDD / VSS                   0.06 / 0.04%              0.051 / 0.038%
Latency (workload)                  438.7 ns                  368 ns
Update rate (drain)                 42.504 per us             63.748 per us
Mutants, drawn / control            27 of 30 / 19 of 20       30 of 30 / 18 of 20
=================================== ========================= =========================

The clk_core skew runs from the output FIFO SRAM's clock pin, which the tree takes early for
the macro input hold, to the latest engine registers, and lies 46 ps inside the limit. The
engine's multiplier stages met setup with +0.617 ns, 2 ps behind the bank read.

The scan chains now end on u_regs.cfg_lambda_shift[2], u_fifo_out.write_gray[8],
u_engine.valid[9], u_engine.valid[11], u_sequencer.win_done_rdata[44],
u_sequencer.read_line1[1], u_sequencer.engine_smooth_shift[0] and
u_input.overflow_count_gray[13], each a flop whose functional input cone holds only reset
registers.

Outside ``make signoff``, on the same layout: ``make antenna-strict`` found 0 markers (18
minutes), ``make views`` passed its check (249 layout pins, 110 clock-to-output arcs, slow
2.177 to 3.864 ns, fast 0.926 to 1.623 ns), and the kit's density deck, run by hand, gave the
figures in the integration notes. The stress run passed with seeds 1 to 200 on the RTL and 1 to
30 on the final netlist. ``make ci`` passed from a clean clone with an empty HOME in 4 minutes
40 seconds.

After the run, at commit 7f79799, which changes only documents and the record: ``make model``
passed in 7 minutes (fifo_commit 193 s and 9,165,045 states, bank_pipeline 188 s and 11,106,106
states, each failing variant stopped with its expected message), ``make unit unit-bad`` passed,
and ``signoff run --only lock,design,bench,record`` passed with the renewed record.
