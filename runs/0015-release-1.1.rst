Release 1.1 sign-off
====================

This run signs off release 1.1, commit 8419302: the routed database of release 1.0 (commit
53e8e63) with the metal-only change list ``eco/changes.json``, which makes OVERFLOW_COUNT and
BYPASS_COUNT saturate at 0xFFFF and sets the revision byte to 0x02. ``make signoff
SIGNOFF_RECORD=--record`` ran on a clean clone of 8419302 in an empty build folder
(83 minutes with the layout build and the project's own checks)::

    PASS  bench        17 of 17 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  slack        42 of 42 items passed, 286 s
    PASS  frozen       10 of 10 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 1258 s
            note: survivor 13 (all): .../release/rtl/rfc_sync.sv:13: u_clkrst.u_core_reset_sync.stage2 is never reset
            note: survivor 92 (control): .../release/rtl/rfc_fifo_out.sv:166: u_fifo_out.skid_valid is never reset
            note: survivor 96 (control): .../release/rtl/rfc_fifo_out.sv:91: u_fifo_out.out_room_core is never reset
    PASS  rtl          7 of 7 items passed, 1467 s
            note: not a full proof: 308 of 12700 compare points rest on 20000 random cycles (...)
    PASS  lvs          12 of 12 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 2596 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=29792 ... setup_slack_ns=0.88393 hold_slack_ns=0.038035 ...
    SIGNOFF PASS gowanda_rfc: 30 passed; not applicable: rebuilt, levels, faults, record

The record was renewed because figures moved slightly with the change: hold_slack_ns from 0.038318 to 0.038035 ns, power_mw from 32.3296 to 32.3308, wire_length_um from 2,286,310 to 2,287,880, and synth_cells from 29,718 to 29,792, since files.synth is now the golden netlist with its 74 added gates. Every other
recorded figure is unchanged.

The project's own checks passed in the same call: the stress run on the RTL and the final
netlist, scan shift through all eight chains with the scan description, the four-state reset
check, insertion delay and skew, recovery and removal, clock pulse width, utilization, the
mutant proofs, the release 1.0 build against its record, the base layers against release 1.0,
the final netlist against the patched RTL, the slack through the changed nets, the saturation
run on the final netlist, fill density and the fill rules.

Two earlier attempts on the way did not pass, and the fixes are in the commits that followed.
The first attempt, on a clean clone of 999590f, failed ``frozen`` and ``equiv``.
The frozen check could not read its start, ``build/flow/13_final.odb``: the sign-off command's
layout reader refuses the newer database schema of the layout tool (``incompatible database
schema revision 0.139 > 0.129``), so the start is now the routed DEF. Its equivalence check,
against a fresh synthesis of the patched RTL, left 27 product registers of the engine's
multipliers undecided after 2004 s, since that synthesis restructures the multipliers'
registers otherwise than the synthesis that was laid out::

    ERROR equiv        5 of 6 items passed, 2004 s
            error registers: 27 of 4763 registers' next states are undecided: u_engine.g_group[0].g_mult[1].u_mult.product[10], ...

The golden netlist is now the 1.0 synthesis with the change made in gates
(``scripts/synth_patch.py``, ``make release-golden``): the two revision loads are swapped, and
each of the 64 count and Gray registers takes its own value through a multiplexer while its
count is 0xFFFF. Sign-off's equivalence check proves the final netlist equal to it (17 s in a run of that check alone). The final
netlist is proved equal to the patched RTL by ``make eco-equivalence`` in the same call, so the
golden netlist equals the patched RTL too. All other checks of that attempt passed, with the
figures of this run. The second attempt stopped at once because ``make signoff`` did not build
the patched RTL's design description.

The change
----------

The change list makes 29 connections and adds 7 nets. It uses seven spare gates of two groups of the
clk_fft input region and no spare flop, so the scan chains and the clock trees stay as
released:

============================ ========== ================================== ====================
Spare cell                   Group      Inputs                             Output
============================ ========== ================================== ====================
spare_input_0_nand_0         input 0    _25047_, overflow_count[15]        eco_ovf_full_n
spare_input_0_nand_1         input 0    _00939_, eco_ovf_full_n            eco_ovf_count_n
spare_input_0_inv_0          input 0    eco_ovf_count_n                    eco_ovf_count
spare_input_0_inv_1          input 0    _00939_                            eco_ovf_n
spare_input_0_mux_0          input 0    S bypass_count[15], A1 _25002_     eco_byp_full
spare_input_2_nor_0          input 2    _24526_, eco_byp_full              eco_byp_count
spare_input_2_inv_0          input 2    eco_byp_count                      eco_byp_count_n
============================ ========== ================================== ====================

_47174_/A and rebuffer2073/A to rebuffer2077/A move from _00939_ to eco_ovf_count, _50411_/B
(the overflow toggle) from net2076 to eco_ovf_n, rebuffer2226/A from _24526_ and rebuffer2241/A
from _24533_ to eco_byp_count_n, and the loads of revision bits 0 and 1 swap ties. The spare
cells within reach sufficed, so there is no shortfall to report on the spare plan. The ECO stage
routed 22 nets again with no router violation and no antenna violation (``14_eco.antenna.txt``
is empty), and found all 68,675 cells unchanged.

[frozen], against ``build/flow/13_final.def``: all ten items passed (base_layers, placement, clock_tree, ports, pins, pin_order, outline, and the layers TopVia1, TopMetal1 and TopVia2), with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 23.

An XOR of the 1.0 and 1.1 GDS by layer (both filled) shows the change on Metal1 to Metal5 and
their vias between x = 142 and 683 um and y = 807 and 1531 um, and metal fill redone there on
Metal2 to Metal5. TopVia1 and TopMetal1 and all base layers are identical. The router moved a
few wires of neighbouring nets as well as the changed ones.

========== ======================== ================
Layer      Wires and vias, polygons Fill, polygons
========== ======================== ================
Metal1     86                       0
Via1       58
Metal2     718                      34
Via2       191
Metal3     464                      3
Via3       73
Metal4     189                      68
Via4       17
Metal5     26                       793
TopVia1    0
TopMetal1  0                        0
========== ======================== ================

Checks of the change
--------------------

``make eco-checks`` passed on the content of this release (9 minutes at 4 threads, in the
working tree of 999590f, whose layout equals this run's): the GDS of release 1.0 that the tree
builds with the empty list has the release record's SHA-256
(6ba75c6aa3154de39ac189c8478918807c85ba20fc1946898b6baab6d31142b2) and the 1.1 GDS does not; the
base layers of the 1.1 GDS (Activ, GatPoly and their fill, Cont, pSD, NWell, DigiBnd, SRAM,
Recog, prBoundary and 12 layers in all) are identical to those of 1.0, while a resize changes
Activ, GatPoly, Cont, pSD and NWell; the final netlist is EQUIVALENT to the patched RTL and
NOT-EQUIVALENT to the 1.0 RTL (apb_prdata[1] differs); the metal-only switch, the name checks
and the spare flop reset rule refused their bad lists. ``make eco-golden-equivalence``
proves the golden netlist EQUIVALENT to the patched RTL (about 30 minutes) and NOT-EQUIVALENT to the 1.0 RTL. It was run on the same content outside ``make signoff``, as was the netlist comparison that ``make eco-release-1.0`` gained after this run (the 1.0 netlist built by the tree has the record's SHA-256, 45b4930a20b434b79ca437588683f2068e9d51b11b99371e9ea3eba2c1689215). In this run's own checks ``make eco-equivalence`` took 21 minutes at 8 threads beside the release run, against about one minute at 4 threads before.

The bench's new run, saturation, drives BYPASS_COUNT past 65,535 with 300 force_bypass words and
then overflows at one word every other clk_fft cycle, reads BYPASS_COUNT at 0xFFFF while
OVERFLOW_COUNT is still below it and rising, reads both at 0xFFFF after further overflows, checks
that an overflow after saturation sets IRQ_STATUS.overflow and irq again, resets each domain
alone in traffic and reads both at 0xFFFF after each (after rst_apb_n from the first cycle on,
accepting 0 until the count has crossed, review finding C-1), and then clears both with
rst_por_n and counts from 0. It passes on the patched RTL, on the golden netlist and on the
final netlist (sign-off's bench and gatesim, and ``make bench-saturation-netlist``), and fails
on the 1.0 netlist (``make bench-saturation-bad``)::

    BENCH FAIL: BYPASS_COUNT reads 0000000e after 65551 bypass words, expected 0000ffff (at 1934963.685 ns, test saturation, seed 12)

It runs 2.0 ms of simulated time, 3.5 s in Verilator on the RTL. Sign-off's mutants ran on the
patched RTL: 29 of the 30 drawn mutants were caught, one was proved equivalent and one set aside, and 18 of the 20 control mutants were caught. The survivors are those of release 1.0 (13, 92 and 96, numbered 97 before), which ``make mutant-proofs`` proves equal to the design at the units' outputs, and no mutant fell on the saturation logic. By hand, four faults in copies of the patched RTL were each caught by the saturation run: a toggle that stops at saturation, a count that saturates at 0xFFFE, a Gray copy that is not loaded, and counters reset by rst_fft_n.

Margins
-------

========================================== ============ ===================== =====================
Margin                                     Limit        Release 1.0 (0013)    Release 1.1 (0015)
========================================== ============ ===================== =====================
Hold, fast corner                          0            +0.038318 ns          +0.038035 ns
Setup, slow corner                         0            +0.883928 ns          +0.883928 ns
clk_core skew                              0.6 ns       0.575 ns              0.575 ns
Metal2 fill density                        35%          35.04%                35.04%
========================================== ============ ===================== =====================

The Metal2 density of both releases was measured to a hundredth of a point after this run, on
the filled GDS of each, by ``scripts/density.py``.

The nets that the change routed again reach 126 timing endpoints, all registers of
rfc_input. Worst slack on the worst path through a changed net to each group of endpoints, on
sign-off's parasitics (``make eco-slack``, ``build/flow/reports/eco_slack.txt``):

======================================= ========= ========== ========== ========== ==========
Endpoints                               Count     Setup,     Hold,      Setup,     Hold,
                                                  slow       slow       fast       fast
======================================= ========= ========== ========== ========== ==========
bypass_count D                          16        +6.784     +0.814     +11.150    +0.302
bypass_count_gray D (and one scan SCD)  17        +7.531     +0.582     +11.420    +0.204
overflow_count D                        16        +7.913     +0.977     +11.501    +0.349
overflow_count_gray D (and one SCD)     17        +8.416     +0.785     +11.707    +0.266
overflow_toggle D                       1         +11.027    +0.971     +12.715    +0.361
bypass_data D                           58        +7.436     +1.843     +11.413    +0.638
bypass_valid D                          1         +8.967     +2.459     +11.965    +0.847
======================================= ========= ========== ========== ========== ==========

The worst of these, +0.204 ns of hold at the fast corner, is five times the block's worst hold
slack. The 22 nets are those whose pins the list moved, the seven new nets among them; the scan
inputs appear because two chain neighbours read u_input.bypass_count[15] and
u_input.overflow_count[15], which gained a load. The same script was not run on release 1.0,
whose nets differ; the slack of the whole block at both corners is in the table above.

Recovery and removal, per domain, on sign-off's parasitics (``make recovery-removal``):

========= ====================== ====================== ====================== ======================
Domain    Recovery, slow         Removal, slow          Recovery, fast         Removal, fast
========= ====================== ====================== ====================== ======================
clk_core  +6.743 ns (1,114 pins) +0.851 ns (1,112 pins) +9.630 ns              +0.282 ns
clk_fft   +8.446 ns (517 pins)   +0.707 ns (515 pins)   +10.383 ns             +0.278 ns
clk_apb   +8.455 ns (428 pins)   +0.822 ns (426 pins)   +10.388 ns             +0.282 ns
========= ====================== ====================== ====================== ======================

Release 1.0 had the same figures within 5 ps (worst removal +0.279 ns, clk_fft, fast). No spare
flop was taken into use, so no reset pin was added. Sign-off's own slack check, which includes
recovery and removal, passed at every corner and in both modes.

Stress run (``make stress-netlist``, seed 11): each stoppable clock was stopped and restarted 16 times and each domain reset alone 4 times at random phases within 50,000 core cycles; 14,882 words were sent, 13,666 went through the engine, 1,209 took the bypass and 7 were dropped inside clk_fft resets as the specification allows, every delivered word matched the model, and no gated pulse was shorter than 50% of its period over 51,906 gated clk_core and 42,995 gated clk_fft pulses (limit 45%). The RTL run gave the same counts. Clock pulses with the tree's delays are at least 49.3% of the period (``make pulse-width``), insertion delays 1.995, 1.861 and 1.842 ns and skews 0.575, 0.188 and 0.075 ns for clk_core, clk_fft and clk_apb at the slow corner (``make clock-tree``; 1.857 ns and 0.186 ns for clk_fft in 1.0, with the tree's cells and places unchanged, as the frozen check shows, and only the wiring around them new), and the starting and routed utilization 53.0% and 68.0%.

Hand-off
--------

``make views`` in the same clone wrote the hand-off and checked it against the layout. The list
below is ``build/handoff/release.rst`` as ``scripts/release_record.py`` generated it:

==================================  ==========  ================================================================
File                                Bytes       SHA-256
==================================  ==========  ================================================================
``gowanda_rfc.gds``                 67,338,030  311ccfd37df59c7d002186ab6e86098ebbba6aaa854b6673d200132da5f8e80a
``gowanda_rfc.lef``                    128,476  ea74c6f8861cae4809ab0e8351e713f1f79345c3d8c8ee0416bd8d6228be09cc
``gowanda_rfc_slow.lib``               809,445  57e1ff0cfad5c0d9d6c43dc7dff81a6f5e58242e672c09331a3bfa7cdae01eac
``gowanda_rfc_typ.lib``                819,453  8dc042d6e5f5dfdbcfbf13d95a56735bea24e5c7b7526c1d36c94eb9bb5d0535
``gowanda_rfc_fast.lib``               813,216  4763fd8a31daa25d25f5a11ad2a8c97882c7bb947873067936a2b65d6a36b506
``gowanda_rfc.v``                    5,634,363  0d7150787aee257a23bbedbb6c19c188253b1dbf8ece1214486fe051735b27f4
``gowanda_rfc.scan.json``              208,608  36300ffcf16c3c6722feec0ab5c6fe2c493e5fbd26e35f18f347dc4f145413ca
``gowanda_rfc.scan.rst``               219,294  5bcce7e272cd01d29c1f098228f9ef91d41fb3885f07c5c9cdd6f5054fb542c0
``gowanda_rfc_slow.spef``           68,098,159  493196ea2497226b47948d0ae84d4ad45e898d35dd9a79b633cfd6d7554252a0
``gowanda_rfc_typ.spef``            68,122,963  a612eabdda9079b754f354330589921ffdb3e2dfcb162ecd0914d3545be5714c
``gowanda_rfc_fast.spef``           68,130,599  47568752ff688420206e2d3a599c85011ef8476bf0b76e6368097478f7bd7c3a
``gowanda_rfc.func.sdc``                 6,834  9d81b20fdcc4b8972efe159441367a7ca831e17f6132875613889134cd53a3ab
``gowanda_rfc.shift.sdc``                1,453  ab01d4df12a815fa317eb6ac8d2ceaea6f23b8627f70c2cd98c157769fb33a62
``gowanda_rfc.func.resolved.sdc``      109,709  84fb576c863efe0be1fca62531018c48eaa9f4c321079e9effd601c1d1fe2fd6
``gowanda_rfc.shift.resolved.sdc``     107,222  16a88790f9917e9b696a80d362a110603fbfd99c2f1909956f19b25777213a66
==================================  ==========  ================================================================

Against release 1.0 (``scripts/release_record.py compare``), the LEF and the four constraint
files are byte for byte the same. The GDS, the netlist and the three SPEF files differ because
the wiring changed. The scan description differs only in the SHA-256 of the DEF it was made
from: its chains, lengths, flops and shift protocol are those of release 1.0. The Liberty views
differ in their numbers. At the slow corner the setup and hold arcs of apb_pwdata[17] moved by
up to 28.5 ps, for a reason that was not traced (sign-off's slack check passes with the port's
budget), and every other arc by at most
6.5 ps (tone_in_data[37]); at the fast corner the port arcs moved by at most 8.5 ps and the clk_fft minimum period by
45 ps (3.003 to 3.049 ns), whose path was not traced. The typical view has six lines more, and
table indices differ in their last digits.

Release run
-----------

Run 0016 is ``signoff run signoff/gowanda_rfc.toml --release -j 8 --out build/signoff_release`` in
the same clone, on the same layout, with the pending list empty and the record just renewed
(27 minutes)::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  frozen       10 of 10 items passed, 269 s
    PASS  lvs          12 of 12 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1635 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gowanda_rfc: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra rules, which the release run leaves out, ran and passed on the same GDS in run
0015. The hand-off files of this clone equal, byte for byte, those built in the working tree of
999590f, whose layout inputs are the same.

CI (``.ci/run``, ``make ci``) passed on a clean clone of 004bbaa with an empty HOME in 255 s.

Not run or not checked
----------------------

- The antenna deck's stricter copy (``make antenna-strict``) was not run on the 1.1 GDS.
- The Liberty views were compared with 1.0's by number only, not by timing a top.
- The revision ties' names no longer match their bits after the swap (review finding C-5).
