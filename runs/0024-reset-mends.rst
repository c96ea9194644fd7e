Release 1.3: two mends after domain resets, laid out again
==========================================================

Two RTL faults of release 1.3 (commit fc344bf), both seen in a top-level simulation with legal
inputs, were mended in one change and the block was laid out again from synthesis and signed off
at both grades.

The faults and the mends
------------------------

A window access that reached the core in the first gclk_core cycle after a clk_core reset, during
a state clear, issued at once: the sequencer's synchronizers of the clear and set requests are
cleared by the core reset and read 0 for two cycles, while the register bank still held the
clear request. A write then ended without error and was wiped by the restarted clear, and a read
returned the state from before the clear. The sequencer now issues a window access only once its
existing ``settled`` flag is high (commit 9252316). The other requests kept through a core reset
were read through in the same way: the tone issue, the configuration take and the clear start
each need a synchronized request or a head word that exists only from the second cycle after the
reset, when ``settled`` is high already.

The register bank's configuration holding registers and cfg_req are reset by rst_por_n alone, and
cfg_load was not held off while the clk_apb domain was in reset. Inside that reset they loaded the
reset values and raised cfg_req while config_dirty, held set by the reset, could not clear, so the
same values crossed a second time after the reset and config_pending stayed high until the next
symbol start. cfg_load now also needs ``bus_on``, which is low during the domain reset and in the
cycle after it. The bank's other handshakes (the clear start and the window command) need an APB
transfer, which is taken only once ``bus_on`` is high. The same double send happened at every
power-up, where rst_apb_n is released after rst_por_n.

Tests
-----

The testbench gained two tests (commit 40cb8c6), each run after an existing one in the same
simulation, because sign-off takes at most twelve bench runs: ``+test=resets,window_clear
+seed=3,13`` and ``+test=crossing,config_reset +seed=4,14``.

- window_clear makes 32 window accesses during a state clear, reads and writes in turn, each met
  by a core reset of the minimum length whose fall is swept from six clk_core periods before the
  WINDOW_CMD write takes effect to 10 ns after it. An access that ends without apb_pslverr must
  find IRQ_STATUS.clear_done set, a read must return the cleared word and a write must stay.
  With the reset 0 to 10 ns after the command the faulty RTL never failed (every access ended with
  apb_pslverr); it fails only where the reset falls 33 to 49 ns before the command at 11.764 ns
  (22 to 33 ns at 10 ns), when the request reaches the core just after the reset, and the sweep
  puts 3 to 6 of the 32 attempts there.
- config_reset makes 24 APB resets of 4 to 8 clk_apb periods inside a symbol, every third 95 to
  130 ns after a core reset, and requires config_pending low after the next symbol, CONFIG at its
  reset values and that symbol computed with them.

On the RTL of fc344bf both fail at both periods, in the simulator and in Verilator, and on
``rtl/`` both pass; ``make bench-window-clear-bad`` and ``make bench-config-reset-bad`` keep the
first of these as checks, on ``rtl/`` with one mend taken out again::

    BENCH FAIL: attempt 9: window write of line 3 tone 899 ended without error 321 ns after its command, before the state clear had finished (core reset 45.70 ns before the command) (at 426871.405 ns, test window_clear, seed 13)
    BENCH FAIL: attempt 0: config_pending still reads 1 after the symbol that took the reset values (APB reset 7 words into a symbol cut at 15 words) (at 50645.150 ns, test config_reset, seed 14)

The twelve bench runs take 13.3 s together in Verilator at 11.764 ns (10.5 s before).

``make cycle-compare`` against the unchanged RTL of release 1.2 found ten of the twelve runs
different, each first at the STATUS read after power-up (config_pending 1 on release 1.2, 0 now),
since release 1.2 sends the reset values twice at power-up too. Its reference is now release 1.2
with the two mends applied (``tests/cases/cycle_compare/release-1.2-reset-mends.patch``), and all
twelve runs are the same cycle for cycle in run 0024::

    workload-1: SAME, 7690 trace lines compared, BENCH PASS
    resets_window_clear-3_13: SAME, 6446 trace lines compared, BENCH PASS
    crossing_config_reset-4_14: SAME, 3854 trace lines compared, BENCH PASS
    saturation-12: SAME, 67756 trace lines compared, BENCH PASS

Layouts
-------

Every layout is built from synthesis with clk_core at 10 ns on the frozen outline, pins and grid.

The first passed sign-off's slack and clocks checks at both grades (setup +0.202 ns at 10 ns,
hold +0.082 ns) and failed its electrical check on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.sum_q[14]$_DFF_P_/Q 308.8 fF (at most 300)

The net runs 670 um to the cycle-12 select with 303 fF of wire in sign-off's extraction, while the
last slew and capacitance repair read the global routes under its 25% margin. The route-hold
stage, which already extracts the detailed routes as sign-off does, now repairs slew and
capacitance within 10% of each limit before its hold repair (commit 96ae180: 9 cells resized and 13
buffers added, their nets routed again). The second layout passed the three checks at both grades
(setup +1.967 and +0.203 ns) but failed the floorplan check that CI runs::

    fault: region bank: u_bank3.read_data[48]$_DFF_PP0_ is 250.8 um from the nearest spare group on _00618_, over 250 um

Each spare group's site had been moved onto the flop nearest the middle of its flops, so a group
that served both bank rows stood on one row's capture registers, about 235 um from the other row.
A ninth bank group went to the east pocket and left the same flop 250.8 um away, so it was not
kept. A site now stays at the middle where that lies in the core and 10 um clear of every macro
(commit b18ad60), and the bank reach fell to 203.7 um with the same 46 groups. That third layout
is the one signed off.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of f4c405c in an empty build folder took
70 minutes. At 85 MHz every check passed::

    PASS  slack        42 of 42 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1701 s
    SIGNOFF PASS gowanda_rfc-85: 30 passed; not applicable: rebuilt, levels, faults, record

At 100 MHz every check passed but the listed goal::

    fail bench_updates_per_us: 70.656 (at least 75)
    SIGNOFF OPEN gowanda_rfc-100 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The own checks all passed but the two listed ones, utilization (55.0% against 53.0%) and density
(Metal2 33.63% and one window at 24.7%): scan shift, the four-state check, clock tree, clock
latency, mutant proofs, unit benches, the ECO checks with the new release record, the saturation
run on the netlist, fill rules, the floorplan against release 1.2, cycle-compare and its bad case,
the bank read nets and their bad case, the two reset tests' bad cases, and at each grade the
stress runs, recovery and removal and pulse width.

=========================================== ============== ==============
Figure                                      Run 0023       Run 0024
=========================================== ============== ==============
setup at 11.764 ns                          +1.878 ns      +1.808 ns
setup at 10 ns                              +0.114 ns      +0.044 ns
hold, fast corner                           +0.0768 ns     +0.0765 ns
power at 85 / 100 MHz                       23.15 / 24.16  23.34 / 24.35
                                            mW             mW
static drop, VDD                            0.064%         0.092%
clk_core skew / insertion, slow             0.523 / 2.379  0.497 / 2.424
                                            ns             ns
worst removal, fast                         +0.211 ns      +0.271 ns
synthesized cells                           29,873         30,066
routed cell area                            656,196 um2    656,346 um2
starting utilization                        54.9%          55.0%
Metal2 density, lowest window               33.57%, 24.2%  33.63%, 24.7%
=========================================== ============== ==============

The worst setup path at 10 ns is now an engine stage-to-stage path, u_engine.tag[33] to
smooth_diff[25] at +0.044 ns, with the bank read at +0.107 ns. The mean clock latencies at three
corners, which the integration notes give, come from ``make clock-latency`` in this run::

    clock     corner registers      mean     srams sram mean
    clk_core  slow        4185     2.289         8 1.992
    clk_core  typ         4185     1.454         8 1.273
    clk_core  fast        4185     0.983         8 0.87
    clk_fft   slow         543     2.226         4 2.09
    clk_apb   slow         442     2.232         0         -

CI (``.ci/run`` with an empty HOME) passed on a clean clone of f4c405c in 3 minutes 22 seconds. On
the second layout it had failed on the spare reach above, found first by a CI try at THREADS=4 and
then at the default 8 threads that CI uses.

Not run or not settled: the release run (``--release``), because the two listed own checks fail;
the Metal2 density and the starting utilization, listed in ``signoff/pending``.
