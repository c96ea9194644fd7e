Verification
============

The block is judged by the installed sign-off command, configured in
``signoff/gowanda_rfc.toml``, and by short checks of the project's own for what the command
does not measure. Every own check has a ``-bad`` target that runs it on a broken input and
passes only if the check fails there.

Continuous integration
----------------------

``make ci`` is the test command that CI runs through ``.ci/run`` on every landing. It runs:

- the sign-off command on the RTL (lock, design, testbench, coverage and mutants)
- the flow through placement with its checks, which fail on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro, an unconnected supply, or a breach of the
  floorplan and scan rules in ``scripts/check_floorplan.py``
- the equivalence check of the placed netlist against the RTL
- the sign-off command's early check of the placed design

Sign-off
--------

``make signoff`` builds every stage from synthesis to the filled GDS and the hand-off views,
runs the sign-off command on the result, and then runs the own checks in one call:

- the stress run on the RTL and on the final netlist
- scan shift through all eight chains, with the scan description checked against the final
  netlist
- the four-state reset check of the RTL and the final netlist
- insertion delay and skew, recovery and removal, clock pulse width and utilization
- the mean clock latencies at the slow, typical and fast corners
- the proofs of the surviving mutants, and the unit benches on the RTL
- the empty change list against the routed DEF, and the release 1.3 GDS and netlist built with
  the empty list against their record
- the base layers of the final GDS against release 1.3, and the final netlist against rtl/
- the saturation run on the final netlist
- fill density and the fill rules
- the macro places, die area and supply grid against release 1.2
- every testbench run at 85 MHz against the RTL of release 1.2 with the reset mends, cycle by cycle
- the testbench's two reset tests on the RTL without each mend, which must fail
- every bank SRAM output straight into its capture register in the final netlist

The release run, ``signoff run signoff/gowanda_rfc.toml --release``, is made on the same layout
with an empty pending list and measures every figure of ``runs/signoff.csv`` again.

Check targets
-------------

================================= ====================================================================
Target                            Content
================================= ====================================================================
``make stress-rtl``               stress run with a pulse monitor on every clock gate, including the
                                  layout's clones in ``stress-netlist``
``make scan-shift``               shift through every scan chain of the final netlist
``make xcheck``                   four-state reset check of the RTL and the final netlist
``make clock-tree``               insertion delay and skew per domain; also ``recovery-removal``,
                                  ``pulse-width`` and ``utilization``
``make clock-latency``            mean latency of the registers and of each SRAM clock pin at three
                                  corners, on sign-off's parasitics (a report, with no limit)
``make cell-count``               synthesis of every implemented MULT_COUNT and the size table
``make mutant-proofs``            proofs that the surviving mutants equal the design (SBY)
``make unit``                     unit benches of the engine, sequencer, FIFOs, resets, registers and
                                  banks, and the smoke bench of the block from all ones
``make eco-checks``               the ECO stage's checks: release 1.3 rebuilt with the empty list to
                                  its record, base layers against 1.3, refused names, the spare flop
                                  reset rule, the final netlist equivalent to rtl/
``make eco-slack``                slack of every endpoint that a changed net reaches, at both corners,
                                  for a change list (outside ``make signoff`` while the list is empty)
``make floorplan-release``        macro places, die area and supply grid against the routed DEF of
                                  release 1.2, built from its commit by ``release-1.2-def``
``make cycle-compare``            every testbench run at 85 MHz on the RTL of release 1.2 with the
                                  reset mends of release 1.3 and on rtl/, tone_out, APB reads and irq
                                  compared cycle by cycle
``make bank-read-nets``           each bank SRAM output drives its capture register alone in the final
                                  netlist
``make bench-saturation``         the saturation run on the RTL; also ``-netlist`` on the final
                                  netlist, and ``-bad``, which must fail on the RTL whose counters wrap
``make bench-rate``               the update rate at MULT_COUNT 8 and 12; ``bench-window-mutant-bad``
                                  shows the window test catching a blind interlock entry
``make bench-window-clear-bad``   the window_clear test on the sequencer that issues a window access
                                  before its request synchronizers have settled; also
                                  ``bench-config-reset-bad``, config_reset on the register bank that
                                  loads a set during an APB reset
``make fill-check``               fill placement rules; also ``density``
``make antenna-strict``           the kit's antenna deck without diodes joined only through a higher
                                  metal (about 15 minutes, outside ``make signoff``)
================================= ====================================================================

The pulse width check holds every register, latch and macro clock pin of the routed layout to
45% of its period, high and low, with the tree's own delays and 5% OCV on sign-off's parasitics,
at both corners.

Open points
-----------

The following are known and stay open or are only partly checked.

Release 1.2 function at both grades. The RTL of release 1.3 is retimed inside the engine's stages and keeps every register at the boundaries of the engine, the sequencer and the banks in the cycle of release 1.2. ``make cycle-compare`` runs every testbench run at 85 MHz on the RTL of release 1.2 (commit 7edf9a3) with the two reset mends of release 1.3 applied (``tests/cases/cycle_compare/release-1.2-reset-mends.patch``), and on ``rtl/``, with a trace of tone_out at every clk_fft edge and of every APB transfer and irq at every clk_apb edge, and requires equal traces; ``make cycle-compare-bad`` runs it against the depth-17 RTL of the first layout of release 1.3 (commit ac28669) and must find a difference. Equal traces show the same outcomes in these runs only, and the bench reacts to the design, so a difference shows only its first line. The testbench's counts that held only at 85 MHz follow the period since this release (the saturated drain's stop and backlog, and the symbols run's overflow stream), and every run passes at both grades.

Update rate at 100 MHz. The workload run counts the drain's words at tone_out, which carries one word per clk_fft cycle at most, 70.656 M words/s, so at 10 ns it measures 70.656 per us against the grade's goal of 75.0, whatever the layout. The engine makes 0.75 updates per core cycle at MULT_COUNT 12 as in release 1.2, 75.0 M/s at 10 ns, but no run measures it at the commit. The goal stays listed in ``signoff/pending``.

Engine placement. The engine's stages do not follow their data flow along the channel: each
stage's registers spread over 0.8 to 2.1 mm, and the longest net between two stage registers is
2,190 um on the layout of release 1.3 (run 0024, scripts/wire_by_unit.py; listed in
``signoff/pending`` with three attempts).

Clock skew. The clk_core skew is set by the bank SRAM clock pins, which the tree takes early, against the latest registers. Release 1.2 led them by 0.25 ns for their input hold and read 0.507 ns on sign-off's parasitics (run 0018), 7 ps over the 0.500 ns that it aimed at. Release 1.3 leads them by 0.35 ns and lags their capture registers by 0.1 ns for the one-cycle read at 10 ns, and reads 0.497 ns with an insertion delay of 2.424 ns on sign-off's parasitics (run 0024), within the limits of 0.6 and 2.7 ns and of release 1.2's aim of 0.500 ns; the layout before the reset mends read 0.523 ns (run 0023). The clock trees proved sensitive to small changes of the layout: release 1.2's ranged from 0.338 to 0.602 ns between layouts, and the first layout of this pass read 2.755 ns of insertion on the global routes before a gate's spread group got a second clone, so a change to the layout must read ``make clock-tree`` on sign-off's parasitics again.

Hold margin. Release 1.2 reaches +0.050019 ns of hold at the fast corner (run 0018), just at the
+0.050 ns that it aimed at. The hold repair on the global routes runs at 0.085 ns: a larger margin
added hold buffers by the thousand and overflowed the global route, and a smaller one left routed
paths short of the target. On the first layout of release 1.3 that left +0.035 ns (run 0021).
Since then a last hold repair runs on the detailed routes (stage 12_route_hold), which it extracts
as sign-off does, to 0.07 ns at the fast corner; it read +0.034 ns before the repair where
sign-off read +0.035 ns, and +0.075 ns after it where sign-off's timing of both grades reads
+0.0749 ns (run 0022).

Mutant survivors. Sign-off's mutant check leaves one drawn and two control survivors, which no
bench can show at the ports. The drawn one is the second stage of the core reset synchronizer
without its reset, which the next clk_core edge clears while the power-on reset still holds the
first stage. The two control ones are registers of the output FIFO. ``make mutant-proofs``
proves each equal to the design at every net that leaves the units around it, with free inputs,
from reset and in functional mode. The proofs were not run on the whole block.

Three more mutants of release 1.2 are handled apart. Two are the write enables of the FIFO SRAM
wrappers with scan_en left out, which the top-level testbench cannot show because it never enters
shift mode; the SRAM unit bench writes in shift mode and fails on both (``make unit-bad``), and
since run 0018 the sign-off command sets them aside by its rule for scan-mode changes. The third
clears fft_stop_ack in STOP_RUN, where it is always low already, because the controller raises it
only on entering STOP_CLOSED and clears it on leaving. The sign-off command proves it equivalent
(run 0018), and ``make mutant-proofs`` proves it equal to the design in the clock and reset
control miter, which holds that relation as part of its state. In run 0018 the mutant check caught 29 of 30 drawn mutants (96.7%) and 18 of 20 control mutants (90%), and in runs 0023 and 0024, on the retimed RTL of release 1.3 and with its reset mends, the same shares (survivors 13, 91 and 94 in run 0024); it set aside three more by its rule for RAM pins and scan mode (16, 101 and 106).

Window order. The window test's strict order checks rest on the crossing delays of the issue
hold and the window request as the plan gives them. The issue register entry (table entry 0) is
reached only inside the band where either order is accepted.

Register comparison. Sign-off's rtl check compares the final netlist with the RTL and rests on
20,000 random cycles for 613 of its 7,458 compare points (run 0018), the data inputs of the
output FIFO's SRAMs among them. ``make eco-equivalence`` proves the final netlist equal to the
RTL in two steps, through the synthesis netlist of ``rtl/``; in one step the proof left 90 to 159
engine compare points undecided at its 2,400 s budget. Up to run 0017 the rtl check could not
read the engine at all, whose stage arrays, each element written on its own gated clock, its RTL
reader took for memories with many write clocks; the arrays are packed since.

Metal2 density. Metal2 meets its density minimum of 35% by half a point (35.47%, run 0018) in release 1.2, under the 35.5% that the release aimed at, and misses it in release 1.3 (33.63% and one 800 um window at (1525, 0) at 24.7% on the layout of run 0024; 33.57% in run 0023 and 33.64% in run 0022); both are listed open in ``signoff/pending``. The SRAMs hold 68% of the die at 39.4% of their own Metal2 and take no fill on it, the fill keeps only the kit's filler spacing to drawn Metal2, and narrower filler breaks the kit's minimum filler width of 1.0 um. Since release 1.3 the pocket above the keep-out holds cells, and the rows under standard cells reach about 15%: routing adjustments gained at most 0.1 point and Metal2 bars at the drawing rules tied to the rails 0.37 point at most (run 0022). Metal2 straps in the supply grid (run 0023) cannot be placed over: the detailed placer takes no site under a Metal2 supply shape, and with the rows 88.8% used 2,089 cells found no site. On the frozen outline the density needs fewer cells in the rows or a larger outline, and the GDS must not go to the chip until it is settled. Sign-off's density deck is left off, and the integration notes give the reason under *Densities*, together with the coupling of fill that sign-off's extraction leaves out.

Equivalence. Sign-off's equivalence check compares the final netlist with a fresh synthesis of
``rtl/`` again in release 1.2, and decided every point (run 0018). Release 1.1 compared it with a
golden netlist made from the 1.0 synthesis by changing gates, because against a fresh synthesis
of the patched RTL the check left 27 engine product registers undecided after 2004 s.

Saturation run. The run reads the counts within a window of eight events while words flow, so
it does not pin the edge at which 0xFFFE becomes 0xFFFF, nor the synchronizer's lag. After
saturation no force_bypass word is sent, rst_por_n is applied with the traffic paused, and the
run covers no clock stop and only MULT_COUNT 12.

Clock gates. The engine unit bench checks every gate output edge by edge against the operations
it issued, and the stress runs hold every gate cell to the pulse rule, but no check ties each
register to the gate that the plan gives it: a register moved back to the ungated clock keeps
the function and costs only power, and only sign-off's power figure would show it.

MULT_COUNT. Only 8 and 12 are implemented, and 9 to 11 are not (see *Update arithmetic*,
*MULT_COUNT*).

Models and SRAMs. The protocol models leave out MULT_COUNT 8, the multiplier groups,
force_bypass, the issue hold, the configuration set and APB (see *Protocol models*). The SRAMs
are the kit's behavioural models in every simulation.
