Closing checks on the signed-off layout
=======================================

This run adds the checks that run 0006 left open, on the same layout (commit 3a4a82b, unchanged
since), and repeats the whole sign-off with the extended testbench. No RTL, constraint or flow
setting changed, so the flow's stages were not rerun.

Clock pulse width with delays
-----------------------------

The stress run counts gated pulses at the root gates' outputs at zero delay. ``make
pulse-width`` now holds every register, latch and macro clock pin of the routed layout to 45% of
its period, high and low, with the tree's own rise and fall delays, 5% OCV and pessimism
removal, on sign-off's parasitics at both corners:

========= ======= ===== ====== ========== ==========
Clock     Corner  Level Pins   Worst      of period
========= ======= ===== ====== ========== ==========
clk_core  slow    high  4,796  5.796 ns   49.3%
clk_core  slow    low   4,796  5.791 ns   49.2%
clk_core  fast    low   4,796  5.849 ns   49.7%
clk_fft   slow    low   521    6.976 ns   49.3%
clk_fft   fast    low   521    7.050 ns   49.8%
clk_apb   slow    low   428    9.952 ns   49.8%
clk_apb   fast    low   428    9.979 ns   49.9%
========= ======= ===== ====== ========== ==========

The check fails at a limit of 49.9% (``make pulse-width-bad``). A first version mapped each
two-port FIFO's second clock pin to the wrong clock and reported 41.5%; the script now takes
each pin's own clock.

Antennas, density and views
---------------------------

The kit's antenna deck, rewritten at run time so that a diode joined only through a higher
metal does not count (``make antenna-strict``), found no marker in the GDS in 15 minutes. A
kit inverter with a floating 400 um\ :sup:`2` Metal1 plate on its input gives 14 markers
(``make antenna-strict-bad``).

The kit's density deck (run by hand with ``run_drc.py --density_only``, 8 minutes) reports the
block without fill under the kit's global minimum on Activ (32.0%), Metal1 (33.6%), Metal2
(29.8%), Metal3 (33.2%), Metal5 (15.4%) and TopMetal1 (15.1%), and under 25% in some 800 um
windows of Metal2 to Metal5. Fill is left to the chip, and the integration notes give the
figures. This is not checked in ``make signoff``.

``make views`` now ends with ``scripts/check_views.py``. On this layout the abstract's size
and its 249 pins match the DEF, the netlist's 247 ports match the signal pins, and each of the
110 clock-to-output arcs is slower at the slower corner (slow 2.41 to 4.67 ns, fast 1.03 to
1.95 ns at the smallest slew and load), so no view was written with another corner loaded.
Handing the slow view over as the fast one fails (``make views-check-bad``).

More stress seeds
-----------------

``make stress-rtl`` ran with seeds 1 to 200 and ``make stress-netlist`` with seeds 1, 2, 5 to
10 and 12 to 60, each with the testbench of commit bd8f4c8 (the stress test is unchanged at
8264a9c). All passed:

========= ====== =========== ========= ======== ===============================
Design    Seeds  Words sent  Bypassed  Dropped  Shortest gated pulse
========= ====== =========== ========= ======== ===============================
RTL       200    2,925,813   266,852   1,643    50.0% of the period in every run
Netlist   57     831,870     76,288    465      50.0% of the period in every run
========= ====== =========== ========= ======== ===============================

Every delivered word matched the testbench's model. The dropped words are those that the
specification lets an rst_fft_n drop inside the clk_fft domain.

Mutants
-------

Five mutants survived in run 0006. Two directed cases were added to the testbench:
rst_fft_n at twelve positions while engine-path words leave between bypass words, and a
check that no stop acknowledge rises before the synchronizer, the move into draining and the
drained edges allow, with the block already drained before the request. The second catches
the mutant that lets the drained confirmation of the clk_core stop controller carry over from
before draining (27 of 30 caught, was 26; control 19 of 20).

Four survivors remain. None changes a port under legal inputs, for these reasons:

================================================ ===============================================
Mutant                                           Why no port shows it
================================================ ===============================================
input FIFO head buffer entry 1 loaded from the   the entry is read only while it holds the last
SRAM read data in every cycle                    word fetched, and the SRAM's read data holds
                                                 that word until the next read
second stage of the rst_core_n synchronizer      the power-on reset of clk_core is released
never reset                                      only after two clk_core edges, which clock the
                                                 reset first stage's 0 into it
pend_tone never reset                            every use of an in-flight tone is qualified by
                                                 its valid bit, which is reset
output FIFO skid valid bit never reset           an rst_fft_n clears the bypass register, so the
                                                 skid word is popped at the first edge inside
                                                 the reset, into the output stage that is held
                                                 in reset
================================================ ===============================================

With a local copy of the RTL whose skid register keeps its word through rst_fft_n, the new
reset case saw a duplicate word in 21 of 21 seeds, where the old testbench saw none. The
testbench also printed BENCH PASS at its end after failed checks when max_errors let it go
on; it now ends with BENCH FAIL.

Whole sign-off
--------------

The whole run at commit 8264a9c (``make signoff``, output in ``build/signoff/gowanda_rfc``)
passed every check on the unchanged layout::

    PASS  bench        14 of 14 items passed, 198 s
    PASS  gatesim      18 of 18 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  rtl          7 of 7 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 2975 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_max_ns=438.7 bench_updates_per_us=42.504 synth_cells=24233
    power_mw=34.658 period_ns=11.764 setup_slack_ns=1.43 hold_slack_ns=0.023169
    SIGNOFF PASS gowanda_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` now hands sign-off's parasitics to the project's own timing checks. Run 0006
had taken them on the flow's own extraction, so the figures move a little:

========= ====================== ====================== ===================================
Domain    Insertion, slow        Skew, slow             Worst removal, fast
========= ====================== ====================== ===================================
clk_core  2.012 -> 2.085 ns      0.472 -> 0.473 ns      +0.360 -> +0.328 ns
clk_fft   2.019 -> 2.060 ns      0.171 -> 0.180 ns      +0.327 -> +0.334 ns
clk_apb   2.022 -> 2.090 ns      0.076 -> 0.084 ns      +0.322 -> +0.320 ns
========= ====================== ====================== ===================================

Scan shift, the four-state check, the stress run on the RTL and the final netlist (seed 11),
utilization (52.9% starting, 69.5% routed) and the pulse width check passed in the same call.
The four-state summary now prints what it does not judge: on this layout scan_out bits 1 and 2
are unknown in the functional mode until 49.2 us after power-on, as the open items say.
