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
- the proofs of the surviving mutants, and the unit benches on the RTL
- the empty change list against the routed DEF, and the release 1.2 GDS and netlist built with
  the empty list against their record
- the base layers of the final GDS against release 1.2, and the final netlist against rtl/
- the saturation run on the final netlist
- fill density and the fill rules
- the macro places, die area and supply grid against release 1.1

The release run, ``signoff run signoff/gowanda_rfc.toml --release``, is made on the same layout
with an empty pending list and measures every figure of ``runs/signoff.csv`` again.

Check targets
-------------

=========================== ====================================================================
Target                      Content
=========================== ====================================================================
``make stress-rtl``         stress run with a pulse monitor on every clock gate, including the
                            layout's clones in ``stress-netlist``
``make scan-shift``         shift through every scan chain of the final netlist
``make xcheck``             four-state reset check of the RTL and the final netlist
``make clock-tree``         insertion delay and skew per domain; also ``recovery-removal``,
                            ``pulse-width`` and ``utilization``
``make cell-count``         synthesis of every implemented MULT_COUNT and the size table
``make mutant-proofs``      proofs that the surviving mutants equal the design (SBY)
``make unit``               unit benches of the engine, sequencer, FIFOs, resets, registers and
                            banks, and the smoke bench of the block from all ones
``make eco-checks``         the ECO stage's checks: release 1.2 rebuilt with the empty list to
                            its record, base layers against 1.2, refused names, the spare flop
                            reset rule, the final netlist equivalent to rtl/
``make eco-slack``          slack of every endpoint that a changed net reaches, at both corners,
                            for a change list (outside ``make signoff`` while the list is empty)
``make floorplan-release``  macro places, die area and supply grid against the routed DEF of
                            release 1.1, built from its tag by ``release-1.1-def``
``make bench-saturation``   the saturation run on the RTL; also ``-netlist`` on the final
                            netlist, and ``-bad``, which must fail on the RTL whose counters wrap
``make bench-rate``         the update rate at MULT_COUNT 8 and 12; ``bench-window-mutant-bad``
                            shows the window test catching a blind interlock entry
``make fill-check``         fill placement rules; also ``density``
``make antenna-strict``     the kit's antenna deck without diodes joined only through a higher
                            metal (about 15 minutes, outside ``make signoff``)
=========================== ====================================================================

The pulse width check holds every register, latch and macro clock pin of the routed layout to
45% of its period, high and low, with the tree's own delays and 5% OCV on sign-off's parasitics,
at both corners.

Open points
-----------

The following are known and stay open or are only partly checked.

Clock skew. The clk_core skew is set by the SRAM clock pins, which the tree takes early for
their input hold (0.25 ns in release 1.2), against the latest engine registers. In release 1.2
it is 0.498 ns on the flow's own parasitics but 0.602 ns on sign-off's (run 0017), over its
limit, and the clk_core and clk_apb insertion delays (2.828 and 2.839 ns) are over 2.7 ns. The clock trees of release 1.2 proved
sensitive to small changes of the layout: between runs of the work that led to it the clk_core
skew ranged from 0.383 to 0.538 ns and the clk_fft insertion delay from 2.37 to 3.02 ns, so a
change to the layout must read ``make clock-tree`` again.

Hold margin. Release 1.2 reaches +0.063 ns of hold at the fast corner, over the +0.050 ns that
it aimed at. The hold repair runs at 0.085 ns: a larger margin added hold buffers by the thousand
and overflowed the global route, and a smaller one left routed paths short of the target.

Mutant survivors. Sign-off's mutant check leaves one drawn and two control survivors, which no
bench can show at the ports. The drawn one is the second stage of the core reset synchronizer
without its reset, which the next clk_core edge clears while the power-on reset still holds the
first stage. The two control ones are registers of the output FIFO. ``make mutant-proofs``
proves each equal to the design at every net that leaves the units around it, with free inputs,
from reset and in functional mode. The proofs were not run on the whole block.

The current RTL leaves three more. Two are the write enables of the FIFO SRAM wrappers with
scan_en left out, which the top-level testbench cannot show because it never enters shift mode.
The SRAM unit bench writes in shift mode and fails on both (``make unit-bad``). The third clears
fft_stop_ack in STOP_RUN, where it is always low already, because the controller raises it only
on entering STOP_CLOSED and clears it on leaving. ``make mutant-proofs`` proves it equal to the
design in the clock and reset control miter, which holds that relation as part of its state.

Window order. The window test's strict order checks rest on the crossing delays of the issue
hold and the window request as the plan gives them. The issue register entry (table entry 0) is
reached only inside the band where either order is accepted.

Register comparison. Sign-off's register-by-register comparison of the final netlist with the
RTL rests on 20,000 random cycles for 308 compare points, which synthesis restructures. The
equivalence check of the placed netlist against the RTL proves them.

Metal2 density. Metal2 meets its density minimum of 35% by a third of a point (35.34%) in release
1.2, under the 35.5% that the release aimed at, which is listed open in ``signoff/pending``. The
SRAMs hold 68% of the die and take no fill on Metal2. Sign-off's density deck is left off, and the integration notes give the
reason under *Densities*, together with the coupling of fill that sign-off's extraction leaves
out.

Equivalence. Sign-off's equivalence check compares the final netlist with a fresh synthesis of
``rtl/`` again in release 1.2. Release 1.1 compared it with a golden netlist made from the 1.0
synthesis by changing gates, because against a fresh synthesis of the patched RTL the check left
27 engine product registers undecided after 2004 s; the record of release 1.2 says whether every
point was decided.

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
