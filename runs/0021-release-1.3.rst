Release 1.3 at 85 and 100 MHz
=============================

Release 1.3 is one layout of the block with clk_core at 100 MHz (10.000 ns) as well as at the
mission's 85 MHz, with the function, register map and ports of release 1.2. Run 0020 found what
limits release 1.2 at 10 ns, and the plan's *Speed grade* section took the changes from it: the
bank read in two cycles, the engine at depth 17 with registered multiplier operands, one-hot
product selects and one more cycle before the commit register, the constraints with the clk_core
period from CORE_PERIOD, and the layout built at 10 ns.

Layout
------

The first synthesis gives 30,219 cells, 5,299 flip-flops and 497,518 um2 (release 1.2: 29,610,
4,761 and 469,485 um2), 56.2% of the free area of the frozen outline. With the placer's padding
the cells took 94% of the free rows, and global routing overflowed by about 28,000 at the west end
of the channel::

    [WARNING GRT-1285] 2092 nets must cross the edge of the area from (0.0, 633.6) to (1159.2, 907.2) um,
    but at these settings the router counts 1705 tracks across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

The pocket above the keep-out takes cells again (83% of the rows) and the layout routes. Three
electrical and hold misses of sign-off's extraction on the first routed layouts changed the
repair: FIFO SRAM outputs at 72 and 84 fF of their 64 fF and setup buffers at 376 fF of 300 fF
(the outputs are held to 45 fF in the flow, and slew and capacitance are repaired again after the
hold repair), and a crossing 8 ps from a hold miss in shift mode (crossings held to a 0.32 ns
data path in the flow). A further hold repair after the last electrical repair left a buf_1 at
332 fF, so hold stays at +0.035 ns (listed).

Timing by group
---------------

``make timing-study`` on the layout of release 1.3, built from the same commit in a second build
folder (same GDS SHA-256), with sign-off's parasitics of this run. No endpoint comes within 2.5 ns
at 11.764 ns. At 10 ns:

::

    group                              base    worst  fails    cell    wire  worst path
    FIFO SRAM reads                    >2.5    1.441      0   0.971   0.024  u_fifo_in.u_fifo_in_lo.u_sram/B_DOUT[31] -> u_fifo_in.buffer[1][31]
    engine multipliers                 >2.5    0.991      0   7.594   0.060  u_engine.group[6] -> u_engine.g_group[1].g_mult[0].u_mult.operand_b[2]
    engine stage to stage              >2.5    0.863      0   7.647   0.212  u_engine.sum_i[12] -> u_engine.weight_sum_i[29]
    sequencer to engine                >2.5    1.740      0   6.490   0.098  u_sequencer.engine_smooth_shift[2] -> u_engine.smooth_new[13]
    engine to sequencer and FIFOs      >2.5    1.861      0   5.819   0.298  u_engine.commit_valid -> u_sequencer.engine_lambda_shift[3]
    other                              >2.5    1.946      0   6.762   0.067  u_sequencer.head_word[53] -> u_fifo_in.buffer[1][40]
    endpoints below 0: 0 of 328 listed below 2.5 ns

The bank read, a two-cycle path now, and the clock gate enables, crossing bounds and ports are
all above 2.5 ns. Against run 0020 at 10 ns: multipliers -1.579 -> +0.991 ns, stage to stage
-0.824 -> +0.863, bank read -0.939 -> above 2.5, sequencer to engine -0.083 -> +1.740.

The engine's stage registers still spread along the channel (``doc/engine-stages-1.3.png``),
and the longest net between two stage registers is 2,223 um (``u_engine.out_error[34]``, buffered).
Wire length is 2.55 million um (2.54 in release 1.2), of which 725,000 um on engine nets.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of e826362 in an empty build folder
(its pending list was brought to 2d25aee during the run, and no design, flow or constraint file
differs between the two). At 85 MHz::

    OPEN  bench        15 of 17 items passed, 146 s
    OPEN  coverage     1 of 2 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 202 s
    OPEN  mutants      0 of 1 items passed, 213 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  frozen       4 of 4 items passed, 316 s
    PASS  power        5 of 5 items passed, 510 s
    FAIL  gatesim      20 of 24 items passed, 666 s
    PASS  lvs          12 of 12 items passed, 1490 s
    PASS  rtl          7 of 7 items passed, 2420 s
            note: not a full proof: 602 of 7464 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2907 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_max_ns=396.3 bench_updates_per_us=63.754 synth_cells=30219 cell_area_um2=6.702e+05
    wire_length_um=2.5515e+06 power_mw=21.987 period_ns=11.764 setup_slack_ns=2.6269 hold_slack_ns=0.035027
    SIGNOFF FAIL gowanda_rfc-85 (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants

The gatesim rows of ``signoff/pending`` were added while the run went on, after the run had read
the list; ``signoff run signoff/gowanda_rfc.toml --only gatesim`` on the same netlists with them
ended ``SIGNOFF PARTIAL ... open: gatesim``. Every other check passed, DRC and LVS on the filled
GDS, the frozen outline and pins against the routed DEF of release 1.2, and the equivalence of
the final netlist with a fresh synthesis of ``rtl/`` among them.

At 100 MHz, the same layout::

    OPEN  coverage     1 of 2 items passed, 149 s
    OPEN  bench        13 of 17 items passed, 149 s
    OPEN  mutants      0 of 1 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 200 s
    PASS  slack        42 of 42 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  frozen       4 of 4 items passed, 308 s
    ERROR power        0 of 1 items passed, 510 s
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL: only 14 words
            were not yet out when the input stopped, so the engine may have run dry
    ERROR ir           0 of 1 items passed, 512 s
    OPEN  gatesim      16 of 24 items passed, 724 s
    PASS  lvs          12 of 12 items passed, 1461 s
    PASS  rtl          7 of 7 items passed, 2379 s
    PASS  drc          3 of 3 items passed, 2702 s
    ERROR goals        1 of 5 items passed, 0 s
    figures: synth_cells=30219 cell_area_um2=6.702e+05 wire_length_um=2.5515e+06 period_ns=10
    setup_slack_ns=0.86288 hold_slack_ns=0.035027 timed_endpoints=24233
    SIGNOFF FAIL gowanda_rfc-100 (not signed off): 23 passed; failed: power, ir, goals; open: bench, coverage, mutants, gatesim

Power, IR drop and the goals take their activity and figures from the workload run, which fails
at 10 ns on the locked bench's drain counts. Their rows were added after the run had begun;
``signoff run signoff/gowanda_rfc.toml -D grade=100 --only power,ir,goals`` with them ended with
power and IR drop OPEN and the goals' three workload figures open (its die area, which the full
run measured, is not measured by that partial run). The workload run prints a latency of 353.8
ns before it fails. The update rate at 100 MHz is derived, not measured: at 85 MHz the run gives
0.75004 updates per core cycle, which does not depend on the period in simulation, so 75.004 per
us at 10 ns. Power at 100 MHz is estimated at about 25.9 mW by scaling the dynamic power of 85
MHz.

The testbench failures
----------------------

The testbench is locked. Its window run waits for a window access that reaches the sequencer 20
core cycles or more after the release of issue hold to land after two updates of its line and
tone, because at depth 15 the second update issued 16 cycles after the first. At depth 17 it
issues 18 or 19 cycles after, and an access that arrives while it still waits goes first by the
window priority of the specification, so 2 of 72 accesses land after one update::

    BENCH FAIL: window  read of line 3 tone 2047, 200.0 ns after the release, came after 1 of 2 updates, expected 2

Its conflicts run expects every two-line stream to drain at one word every two core cycles. The
two-cycle bank read forbids a read of a bank in the cycle after a read of that bank, and lines in
runs of three stall on it::

    BENCH FAIL: lines 0 and 2 in order AAABBB drain at 37.198 per us, expected 42.451 to 63.870

37.2 per us is above the fastest input of 35.3 per us; model/issue_schedule.py gives 37.4 for the
same stream. At 100 MHz the workload run stops its input at a count that leaves too few words
waiting for its dry-run guard (14), and the symbols run waits 8,000 words for an overflow that
comes after about 9,200. Coverage and the mutant check need every run to pass. The bank read in
two cycles is what the 100 MHz grade needs: the SRAM's 9.45 ns clock to output with the late
derate, the scan capture flop's 0.33 ns setup and the 0.353 ns uncertainty exceed 10 ns before any
wire, and the tree's SRAM lead is held by the 0.6 ns skew limit.

Own checks
----------

``make signoff`` then ran the project's own checks on sign-off's parasitics, the stress,
recovery and removal and pulse-width checks once for each grade. All passed but two, both
listed in ``signoff/pending``::

    starting utilization                      56.2%
    starting utilization against 53.0% within 0.5 points: FAIL
    Metal2      33.62%       35%-60%      24.7%    (1525, 0)      36.4%     800  FAIL global under 35%; 1 windows under 25%

Clock trees at the slow corner (no period enters them):

========= ========= ============== ========
Clock     Sinks     Insertion (ns) Skew (ns)
========= ========= ============== ========
clk_core  4,414     2.401          0.450
clk_fft   547       2.270          0.205
clk_apb   442       2.116          0.032
========= ========= ============== ========

The clk_core skew target of release 1.2 (0.500 ns) is met. Recovery and removal, worst per
domain at both corners, in ns:

========== ======================== ========================== ========================
Domain     Recovery 85 / 100 MHz    Removal slow (both grades) Removal fast (both)
========== ======================== ========================== ========================
clk_core   +7.243 / +5.479 (slow)   +0.356                     +0.080
clk_fft    +10.002 / +8.296 (slow)  +0.828                     +0.336
clk_apb    +10.052 / +8.288 (slow)  +0.897                     +0.320
========== ======================== ========================== ========================

The stress run (16 stops per stoppable clock, 4 resets per domain, random phases within 50,000
core cycles) passed on the RTL and the final netlist at both grades: 14,863 words at 85 MHz and
12,686 at 100 MHz, every delivered word matching the model, and no pulse under 45% at any of the
99 gate cells of the netlist (shortest phase 50.0% at the gates). With the tree's delays the
shortest clk_core pulse is 48.8% of the period at 85 MHz and 48.6% at 100 MHz. Scan shift
through all eight chains, the four-state reset check, the unit benches, the mutant proofs, the
ECO checks on the base of release 1.3 (unchanged DEF, SHA-256 of the record, base layers, the
two-step equivalence with ``rtl/``), the saturation run on the netlist, the fill rules, the
frozen floorplan against release 1.2 and the schedule model passed.

Release record
--------------

``make views`` in the same clone wrote the hand-off of release 1.3 (``build/handoff``):

===================================== ========== ================================================================ =======
File                                  Bytes      SHA-256                                                          1.2
===================================== ========== ================================================================ =======
``gowanda_rfc.gds``                   70,653,082 30d4d896d35ed613e227e734dec222461797dfb2bd854f454c72395941eee5bb differs
``gowanda_rfc.lef``                      121,999 17cb343856d882253472b4a2db3289c7d6057a5ce814788d192ae7b119895ab6 differs
``gowanda_rfc_slow.lib``                 815,745 f730f231a553df75ab46b3b52dafb60a98a4a66091b5396298afdbdd9a9d4168 differs
``gowanda_rfc_typ.lib``                  819,193 c207c8f2030db712314e26e243b8643d3b9474ae9a77ed0eabb8c209d360be68 differs
``gowanda_rfc_fast.lib``                 813,382 de3d277714472fda4cd5fe391ef454d9eab1f95d6828c8f9e3c22ac09da67038 differs
``gowanda_rfc.v``                      6,493,279 d267b343285d326bde23fb071dc79bcfbd6d634ef18c27ae98584f39880cc2f1 differs
``gowanda_rfc.scan.json``                256,294 3b54785205e915cf7d6a4d96822fe12ce0c7c30cde7e4c26666d461cc56efd48 differs
``gowanda_rfc.scan.rst``                 266,036 1ea26f955f638c8697019522429b1cac14717ed81bd1a6fe2f6d53519a041ca7 differs
``gowanda_rfc_slow.spef``             70,827,502 be07aa30d62a09cf70e0fc291f4da6649c69ed65f82ae1d1a253c5766da665cf differs
``gowanda_rfc_typ.spef``              70,854,079 135b52617da0b1ccfa3414f4b4182163de364148e6ec92f939b8a8ac2681d356 differs
``gowanda_rfc_fast.spef``             70,864,661 bb72a1d10d3932df6acc7e3424cfcac00a4addd05085b6b3082a0e7900fcfafa differs
``gowanda_rfc.func.sdc``                   9,119 ed5980d627d0a85b7ebddaccf0a4d156ef37d1d74ef41b7b8e30d3c126f87585 differs
``gowanda_rfc.shift.sdc``                  1,453 ab01d4df12a815fa317eb6ac8d2ceaea6f23b8627f70c2cd98c157769fb33a62 same
``gowanda_rfc.func.resolved.sdc``        138,394 f9ba6a423084ada4a158e58d974761a2eebf658e87c9bacc1e06cae464d2dc76 differs
``gowanda_rfc.func-100.resolved.sdc``    138,394 950f4159fc9033d4b1a6de1dacd653249684ea88a8a95e74de67fa7b8fe38fad new
``gowanda_rfc.shift.resolved.sdc``       101,854 38ace7a1a8387e8a6313a197e887c8091e13fb728e61f7a9bb0bb1cb0e906fa3 differs
===================================== ========== ================================================================ =======

The GDS, netlist, parasitics, Liberty views and scan description differ because every layer and
the chains are new. The LEF keeps the outline, pins and obstructions of release 1.2: with the
ANTENNA lines taken out, it equals release 1.2's (``diff`` of the two). The functional SDC differs
by the clk_core period variable, the bank read's multicycle path and the flow's crossing bound;
the resolved SDCs by those and the netlist's names; the shift SDC is unchanged. The GDS and
netlist have the SHA-256 of ``eco/release-1.3.sha256``, which ``make eco-release`` checks.

Release 1.2 from its commit
---------------------------

``make release-1.2-def`` and then ``make build/flow/final/gowanda_rfc.gds THREADS=4`` in a clean
archive of commit 7edf9a3 (tag release-1.2) built the GDS and netlist of release 1.2 again, with
the SHA-256 of ``eco/release-1.2.sha256`` (GDS 63312d7f..., netlist 949e3475...), and its routed
DEF equal line for line, the header aside, to that of run 0018.

Before and after
----------------

======================= ================== ==================
Figure                  Release 1.2 (0018) Release 1.3 (0021)
======================= ================== ==================
synth cells             29,610             30,219
cell area (um2)         625,378            670,201
wire length (um)        2.537e6            2.552e6
setup, 85 MHz (ns)      +0.186             +2.627
setup, 100 MHz (ns)     -1.579 (run 0020)  +0.863
hold (ns)               +0.050             +0.035
power (mW)              22.13              21.99 (85 MHz)
latency (ns)            368                396.3 (85 MHz)
update rate (per us)    63.754             63.754 (85 MHz)
======================= ================== ==================
