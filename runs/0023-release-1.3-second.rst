Release 1.3, second pass: the function of release 1.2 at 100 MHz
=================================================================

The first pass of release 1.3 (runs 0021 and 0022) reached 10 ns with an engine of depth 17, a
two-cycle bank read and a rule against reading a bank in the cycle after a read of it. Those
changed what the block accepts and delivers at 85 MHz. This pass returns to the function and
cycle timing of release 1.2 (commit 7edf9a3) at both grades and reaches 10 ns by retiming inside
the existing stages and by a planned clock lead of the bank SRAMs. The plan's changed sections
were reviewed before the RTL (G-1 to G-7 in ``doc/design_review.rst``).

RTL against release 1.2
-----------------------

The engine keeps ENGINE_DEPTH 15 and every register at its boundaries. Each multiplier has
operand registers loaded in the cycle before its product, with a clock gate of their own per
group; group tags are one-hot; the cycle-12 term 2^(m+8) - S 2^9 and lambda24 are formed a cycle
or a configuration take ahead; the commit's source is decoded in cycle 13. At MULT_COUNT 12 this
adds about 430 flip-flops. The bank read's multicycle exception of the first pass goes.

``make cycle-compare`` ran every testbench run at 85 MHz on the RTL of 7edf9a3 and on ``rtl/``
and compared the trace of tone_out at each clk_fft edge and of every APB transfer and irq at each
clk_apb edge::

    workload-1: SAME, 7690 trace lines compared, BENCH PASS
    stress-2: SAME, 16469 trace lines compared, BENCH PASS
    ...
    conflicts-11: SAME, 3958 trace lines compared, BENCH PASS
    saturation-12: SAME, 67756 trace lines compared, BENCH PASS

``make cycle-compare-bad`` runs the same comparison on the depth-17 RTL of ac28669 and must find
a difference; its first difference in the crossing run is the same engine word leaving 25 clk_fft
cycles later::

    crossing-4: clk_fft trace line 1 differs: reference fft 2821 tone_out 1 60147ff7e5800800, candidate fft 2846 tone_out 1 60147ff7e5800800

The unit benches are those of 7edf9a3 with the new ports, and the engine bench checks each
group's operand gate edge by edge (``make unit``, ``make unit-bad``, ``make mutant-proofs`` all
passed).

Testbench
---------

The bench's counts that held only at 85 MHz follow the period (commit 38bc973): the saturated
drain's stop (1040 words at 11.764 ns, 884 at 10 ns) and its backlog floor (40 and 88, since at
10 ns the engine outruns tone_out, which carries one word per clk_fft cycle), and the symbols
run's overflow stream (6 tones and a wait of 8,000 words at 11.764 ns, 5 tones and 6,770 words
at 10 ns). RATE_HELD stays 488, because the bound it keeps, the words that arrive between the
release of issue hold and the first commit, eases at a shorter period. On the RTL of 7edf9a3 at
85 MHz every run printed what the unrevised bench printed, apart from the source line of
``$finish`` and the run times. At 10 ns on that RTL the workload and symbols runs passed with the
revised bench and failed with the unrevised one ("only 12 words were not yet out when the input
stopped"; "irq not raised by input FIFO overflow after 8000 words"). On the RTL of ac28669 at
85 MHz the window run of seed 7 and the conflicts run of seed 11 still fail::

    BENCH FAIL: window  read of line 3 tone 2047, 200.0 ns after the release, came after 1 of 2 updates, expected 2
    BENCH FAIL: lines 0 and 2 in order AAABBB drain at 37.198 per us, expected 42.451 to 63.870

Layouts
-------

All layouts have clk_core at 10 ns, the outline, macros, pins and grid of release 1.2 and the hold
repair on the detailed routes.

The first, with the bank SRAMs clocked 0.35 ns before the register target and their capture
registers 0.1 ns after it, placed and routed globally at -0.289 ns (recovery paths from scan_en
into clk_fft flops, behind a chain of repair buffers) with the multipliers at +0.382 ns and the
bank read at +0.116 ns on estimated wires. Its balance on the global routes read the latest
register tree 0.25 ns later than at the clock tree stage (2.662 against 2.416 ns), and once padded
the trees reached 2.755 ns, over the 2.7 ns insertion limit before the capture lag. The latest root
was the commit stage's gate ``g_stage_gate[15]`` on the west leaf, unpadded at 2.748 ns: its
66 registers lay beside both the output FIFO and the south banks, and its tree started with a
buf_2 on 99 fF at 0.32 ns of slew.

The second splits a gate's group of registers on a leaf that spreads over more than 300 um from
north to south, one clone for each half. The latest register tree on the global routes fell to
2.289 ns. Sign-off's timing of that layout alone (``--only slack,electrical,clocks`` at
100 MHz) read setup +0.114 ns and hold +0.077 ns, and ``make clock-tree`` on its parasitics
2.379 ns of insertion and 0.523 ns of skew for clk_core. ``make timing-study`` on the same
parasitics, worst endpoint by group at 10 ns against 11.764 ns::

    group                              base    worst  fails    cell    wire  worst path
    bank read                         1.878    0.114      0   0.000   0.000  u_bank2.u_sram.u_sram/A_DOUT[29] -> u_bank2.read_data[29]
    FIFO SRAM reads                    >2.5    1.539      0   0.985   0.045  u_fifo_in.u_fifo_in_lo.u_sram/B_DOUT[23] -> u_fifo_in.buffer[2][23]
    ports                             1.916    1.916      0   5.692   0.080  apb_penable -> u_regs.apb_prdata[1]
    engine multipliers                 >2.5    0.250      0   8.372   0.035  u_engine.g_group[1].g_mult[3].u_mult.operand_b[3] -> u_engine.g_group[1].g_mult[3].u_mult.product[30]
    engine operand selects             >2.5    1.157      0   7.242   0.045  u_engine.g_group[1].g_mult[1].u_mult.product[0] -> u_engine.g_group[2].g_mult[0].u_mult.operand_b[8]
    engine stage to stage              >2.5    0.480      0   8.078   0.134  u_engine.weight_shift[28] -> u_engine.commit_bank_wdata[7]
    sequencer to engine                >2.5    1.713      0   6.883   0.045  u_sequencer.engine_smooth_shift[2] -> u_engine.smooth_new[6]
    engine to sequencer and FIFOs      >2.5    1.261      0   6.881   0.240  u_engine.valid[5] -> u_sequencer.engine_lambda[5]
    other                              >2.5    1.678      0   6.906   0.049  u_sequencer.head_word[58] -> u_fifo_in.buffer[0][4]
    endpoints below 0: 0 of 696 listed below 2.5 ns

Against release 1.2 at 10 ns (run 0020):

=============================== ========== ==========
Group                           Run 0020   This run
=============================== ========== ==========
engine multipliers              -1.579     +0.250
bank read                       -0.939     +0.114
engine stage to stage           -0.824     +0.480
sequencer to engine             -0.083     +1.713
failing endpoints               384        0
=============================== ========== ==========

The bank read on that layout: the SRAM's clock reaches A_CLK first (u_bank3 at 1.856 ns), each
capture register sits at its output pin with 0.3 ps of wire and no buffer (``make
bank-read-nets``), setup at 10 ns +0.114 ns and at 11.764 ns +1.878 ns, and hold at the fast
corner +2.93 ns. The paths into the bank SRAMs keep +2.25 ns of setup at 10 ns (A_MEN of u_bank0)
and +0.090 ns of hold at the fast corner.

A third layout added Metal2 straps to the grid before placement (commit c25e9ef), 1.6 um wide
every 18.9 um between the TopMetal1 straps and tied to the rails by Via1, to bring Metal2 from
33.6% to the kit's 35%. The detailed placer failed::

    [INFO DPL-0009] Utilization: 88.8%
    [INFO DPL-0034] Detailed placement failed on the following 2089 instances:
    [ERROR DPL-0036] Detailed placement failed.

The same database with the Metal2 straps and their vias removed placed. The placer takes no site
under a Metal2 supply shape, so straps over the rows take 8.5% of the sites from rows that the
design fills to 88.8%. The grid stays that of release 1.2 (commit 6fd6e0b).

Sign-off of the second layout in a clean clone of f453252 passed every check at 85 MHz but the
rtl check, which stopped on its own RTL reader::

    ERROR rtl          0 of 1 items passed, 246 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The reader took ``recip_exp [7:8]``, an unpacked array whose two elements the retimed engine writes
under the clocks of stages 7 and 8, for one memory with two write clocks. The two elements became
two registers (commit 9523e43), and the layout was built again from that commit; only register
names changed, and make cycle-compare still found every run equal to release 1.2.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 9523e43 in an empty build folder.
The flow's final GDS and netlist had new SHA-256 sums (register names), which went into
``eco/release-1.3.sha256`` in commit d993410; that commit was pulled into the clone while the
sign-off command ran, before the own checks, and changed only that file.

At 85 MHz every check passed::

    PASS  bench        17 of 17 items passed, 193 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 1114 s
    PASS  power        5 of 5 items passed, 1225 s
    PASS  mutants      2 of 2 items passed, 1526 s
    PASS  lvs          12 of 12 items passed, 1758 s
    PASS  rtl          7 of 7 items passed, 2324 s
    PASS  drc          3 of 3 items passed, 3368 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_max_ns=368 bench_updates_per_us=63.754 synth_cells=29873 die_area_um2=3.6035e+06
    core_area_um2=3.4546e+06 cell_area_um2=6.562e+05 wire_length_um=2.519e+06 power_mw=23.149 period_ns=11.764
    setup_slack_ns=1.878 hold_slack_ns=0.076834 timed_endpoints=23324 exceptions=18 excepted_endpoints=708
    SIGNOFF PASS gowanda_rfc-85: 30 passed; not applicable: rebuilt, levels, faults, record

At 100 MHz every check passed but one goal::

    PASS  slack        42 of 42 items passed, 184 s
    PASS  power        5 of 5 items passed, 997 s
    PASS  rtl          7 of 7 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 3118 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_updates_per_us: 70.656 (at least 75) [open: ...]
    figures: bench_latency_max_ns=325.5 bench_updates_per_us=70.656 ... power_mw=24.158 period_ns=10
    setup_slack_ns=0.11398 hold_slack_ns=0.076834 timed_endpoints=23324
    SIGNOFF OPEN gowanda_rfc-100 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The worst setup path at 10 ns is the bank read, ``u_bank2.u_sram.u_sram/A_DOUT[29]`` into
``u_bank2.read_data[29]`` (+0.114 ns), and the worst hold path, +0.0768 ns at the fast corner in
shift mode, ends at the scan input of ``u_engine.tone[7]``. Power at the workload run is
23.15 mW at 85 MHz and 24.16 mW at 100 MHz against the goal of 27.48 mW, with the [power] settings
of release 1.2, and the static IR drop 0.064% and 0.068% on VDD. The mutant check caught 29 of
30 drawn mutants and 18 of 20 control mutants; its survivors are the three of release 1.0, which
``make mutant-proofs`` proves. The rtl check proved every output and 1,423 of 1,677 registers'
next states, and rests on 20,000 random cycles for 634 of its 7,521 compare points.

The goal that stays open is the update rate at 100 MHz. The workload run counts the drain's words
at tone_out, which carries one word per clk_fft cycle at most, 70.656 M words/s, so it reads
70.656 per us whatever the layout. The engine's 0.75 updates per core cycle at MULT_COUNT 12, as
in release 1.2, is 75.0 per us at 10 ns, but no run measures it at the commit.

Own checks
----------

Every own check of ``make signoff`` passed but the two listed ones and the RTL stress runs, whose
judge still counted the four bank capture gates of the depth-17 design (26 gates expected, 22
monitored, every pulse and word correct). With the count corrected (commit 9fb860a) both
RTL stress runs passed in the same build folder, and ``make stress-rtl-bad`` still fails as it
must.

================================ ============================================================
Check                            Result
================================ ============================================================
stress, RTL and final netlist    16 stops of each stoppable clock and 4 resets of each domain;
                                 14,882 words at 85 MHz and 12,697 at 100 MHz, every delivered
                                 word matched; no gated pulse under 45% at the 22 RTL gates or
                                 the 108 gate cells of the netlist
recovery and removal             met in every domain at both corners; worst removal +0.211 ns
                                 (clk_core, fast), worst recovery +7.201 ns at 85 MHz and
                                 +5.437 ns at 100 MHz (clk_core, slow)
clock tree (sign-off parasitics) clk_core 2.379 ns insertion, 0.523 ns skew (earliest
                                 u_bank3's A_CLK, latest u_engine.line[7]); clk_fft 2.301 and
                                 0.232 ns; clk_apb 2.261 and 0.031 ns
pulse width                      shortest 48.4% at 85 MHz and 48.1% at 100 MHz (clk_core high,
                                 slow corner)
utilization                      54.9% starting (485,528 um2 of 885,040 um2), 74.1% routed;
                                 fails its 0.5 point band around 53.0% (listed)
density                          Metal2 33.57%, window (1525, 0) 24.2% (listed); every other
                                 layer within its range
scan shift, four-state reset     pass on the final netlist and the RTL
cycle-compare, and its bad case  every run equal to release 1.2; the depth-17 RTL differs
bank-read-nets, and its bad case 256 SRAM outputs straight into their capture registers
eco checks                       release 1.3 rebuilt with the empty list to its record; base
                                 layers, names, spare reset and equivalence cases pass
floorplan-release                macro places, die area and grid equal to release 1.2
mutant proofs, unit benches      pass
================================ ============================================================

What stays open
---------------

- Metal2 density, 33.57% against 35% and one window at 24.2%: the GDS must not go to the chip
  until a larger outline or fewer cells in the rows settle it. Release 1.3 is therefore not
  released and not tagged, and ``--release`` was not run.
- The 100 MHz update-rate goal, measured at tone_out (70.656 against 75.0 per us).
- Starting utilization 54.9%, and the engine stage order (longest stage-to-stage net 2,112 um).
- Release 1.2's aims of 0.500 ns clk_core skew (0.523 ns) and 35.5% Metal2 (33.57%) stay missed.
- Not run: the antenna deck without diodes (``make antenna-strict``, outside ``make signoff``),
  and a timing study of the rebuilt layout; the study above is of the layout of f453252, whose RTL
  differs in two register names and whose sign-off timing the rebuilt layout repeats to the
  picosecond (setup +0.11398 ns and hold +0.076834 ns at 100 MHz, clk_core skew 0.523 ns).
