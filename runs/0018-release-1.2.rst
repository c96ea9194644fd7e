Release 1.2 sign-off and release run
====================================

Release 1.2 keeps the function, register map and ports of release 1.1 and gates the engine's
clocks (run 0017 gives the breakdown of release 1.1 and the plan). Run 0017 failed on one check,
rtl, and this layout differs from it in two changes:

- The engine's stage arrays are packed arrays. Each element is written by the always_ff of its
  own stage clock, and as unpacked arrays the rtl check's RTL reader took each array for a memory
  with many write clocks that it could not map. The function is unchanged; the synthesis gives
  the same 29,610 cells, but the registers carry new names (``u_engine.tone[143]`` for
  ``u_engine.tone[14][0]``), so the placement and every later stage differ.
- The global route stage repairs slew and capacitance once more after its setup repair, with the
  15% margin of the repair after the tree. A first layout of the packed RTL passed every check
  of sign-off's timing but electrical: a 900 um net between two stage registers
  (``u_engine.p_new_frac[22]`` to ``[34]``) and a setup repair buffer reached 327.4 and 315.6 fF
  in sign-off's extraction, whose maximum capacitance is the nominal times 1.12, against 300 fF.
  The repair found 272 capacitance and 9 slew misses on the global routes and inserted 213
  buffers.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of 5319a5f in an empty build folder
(run 0018, 74 minutes with the layout build and the own checks)::

    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  frozen       4 of 4 items passed, 361 s
    PASS  power        5 of 5 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  lvs          12 of 12 items passed, 1771 s
    PASS  rtl          7 of 7 items passed, 2736 s
            note: not a full proof: 613 of 7458 compare points rest on 20000 random cycles (u_fifo_out.u_fifo_out_lo.u_sram/A_DIN[0], ...
    PASS  drc          3 of 3 items passed, 3225 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=22.13 period_ns=11.764 setup_slack_ns=0.18621 hold_slack_ns=0.050019 ...
    SIGNOFF PASS gowanda_rfc: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check now reads the RTL and passes; its note says that 613 of its compare points rest on
random cycles, and ``make eco-equivalence`` proves them (below). The equiv check decided every
point against the fresh synthesis of ``rtl/``. The mutant check caught 29 of 30 drawn mutants
(96.7%, one proved equivalent by the command: fft_stop_ack cleared in STOP_RUN) and 18 of 20
control mutants (90%). Its survivors are the three of release 1.0, each proved by ``make
mutant-proofs``; the two scan-mode write enables of the FIFO SRAM wrappers, survivors in run
0017, are now set aside by the command's rule for scan-mode changes and stay caught by ``make
unit-bad``.

``runs/signoff.csv`` holds this run's figures. Against run 0017: cell_area_um2 635,377 ->
625,378, hold_slack_ns 0.062649 -> 0.050019, power_mw 22.6855 -> 22.1299, setup_slack_ns
0.240752 -> 0.186215, timed_endpoints 22,015 -> 22,011 (86 gate cells instead of 88),
wire_length_um 2.67361e6 -> 2.53743e6. Against release 1.1 (run 0015): hold 0.038035 ->
0.050019, setup 0.883928 -> 0.186215, power 32.3308 -> 22.1299, wire length 2.28788e6 ->
2.53743e6, cell area 601,521 -> 625,378, synth cells 29,792 -> 29,610.

Every own check of ``make signoff`` passed, on sign-off's parasitics where they read timing: the
stress run on the RTL and the final netlist, scan shift through all eight chains (428, 636 x 6
and 517 flops, each as the scan description records it), the four-state reset check of the RTL
and the final netlist (0 unknown outputs), the clock tree, recovery and removal, clock pulse
width (shortest phase 48.8%, clk_core high at the slow corner), utilization (53.0% starting,
70.7% routed), the mutant proofs, the unit benches, the empty change list against the routed
DEF, the release build against ``eco/release-1.2.sha256``, the base layers, the equivalence of
the final netlist and ``rtl/``, the saturation run on the final netlist, fill density (no layer
failing; Metal2 35.47%) and the 27 fill rules, and the macro places, die area and supply grid
against release 1.1.

``make eco-checks`` ran on the same layout in the working tree (15 minutes at 4 threads, every
target passing, the bad cases included).

Power before and after
----------------------

``scripts/power_breakdown.py`` on the per-instance table of sign-off's power check, the same
workload activity in all three runs:

================================== ============ ============ ============
Group                              Run 0015     Run 0017     Run 0018
                                   (1.1), mW    (1.2 draft)  (1.2), mW
================================== ============ ============ ============
registers                          18.02        10.46        10.53
clock tree                         6.85         7.01         6.59
combinational                      5.03         3.25         3.04
SRAMs                              2.42         1.95         1.95
leakage                            0.015        0.016        0.015
total (power_mw)                   32.33        22.69        22.13
engine pipeline registers          9.65         3.21         3.23
engine multipliers                 4.61         2.38         2.36
clock tree of clk_core             5.54         5.66         5.41
================================== ============ ============ ============

22.13 mW is 31.6% below 32.33 mW, against the goal of at most 27.48 mW (15% below). By domain
clk_core takes 17.07 mW, clk_fft 2.64, clk_apb 1.28 and the two-clock FIFOs 0.82; by unit the
engine 6.36 mW and the clock trees 6.59 mW.

Clock tree
----------

``make clock-tree`` on sign-off's parasitics of run 0018, and on the flow's own extraction of the
same layout:

========= ====== ============= ============ ============= ==========
Clock     Sinks  Insertion     Skew         Insertion     Skew
                 (sign-off)    (sign-off)   (flow)        (flow)
========= ====== ============= ============ ============= ==========
clk_core  3876   2.570 ns      0.507 ns     2.417 ns      0.420 ns
clk_fft   547    2.404 ns      0.170 ns     2.330 ns      0.152 ns
clk_apb   442    2.205 ns      0.042 ns     2.168 ns      0.039 ns
========= ====== ============= ============ ============= ==========

Every domain meets the 2.7 ns and 0.6 ns limits. The clk_core skew runs from the state SRAMs'
clock pins, held 0.25 ns ahead for their input hold, to the engine's gated stage registers
(``u_engine.tone[10]``), and misses the 0.500 ns that release 1.2 aimed at by 7 ps. On the first
layout of the packed RTL the flow read 0.338 ns; with the SRAM lead at 0.2 ns on this layout it
read 0.420 ns as before, with the flow's setup slack 0.55 ns and its hold slack 0.011 ns lower, so the lead stayed at 0.25
ns. The item is listed in ``signoff/pending`` with these attempts and those of run 0017.

Margins
-------

=================== ======= ============ ============ ============
Margin              Limit   Release 1.0  Release 1.1  Release 1.2
                            (run 0013)   (run 0015)   (run 0018)
=================== ======= ============ ============ ============
Hold, fast corner   0       +0.0383 ns   +0.0380 ns   +0.0500 ns
clk_core skew       0.6 ns  0.575 ns     0.575 ns     0.507 ns
Metal2 fill density 35%     35.04%       35.04%       35.47%
Setup, slow corner  0       +0.884 ns    +0.884 ns    +0.186 ns
=================== ======= ============ ============ ============

Release 1.2 aimed at +0.050 ns, 0.500 ns and 35.5% for the first three rows. The hold is met
(+0.050019 ns). The skew and the Metal2 density miss by 7 ps and 0.03 points and are listed in
``signoff/pending``. Metal2 filler cannot be made narrower than the kit's 1.0 um: bars of 0.6 um
in channels of three free tracks added 558 um2 (about 0.015 points) on an earlier layout but
break that rule, so they were not kept.

Recovery and removal
--------------------

``make recovery-removal`` on sign-off's parasitics, worst slack per domain (ns):

======== ====== =============== ===============
Domain   Corner Recovery        Removal
======== ====== =============== ===============
clk_core slow   +6.460 (1114)   +0.602 (1112)
clk_core fast   +9.470          +0.209
clk_fft  slow   +7.835 (517)    +0.688 (515)
clk_fft  fast   +10.121         +0.240
clk_apb  slow   +7.843 (428)    +0.662 (426)
clk_apb  fast   +10.125         +0.228
======== ====== =============== ===============

The figures in brackets count the reset pins checked.

Stress run
----------

``make stress-netlist`` on the final netlist (seed 11; the RTL run gives the same words, stops and
resets, with 20 gates monitored)::

    stress on netlist, seed 11
      events within 574940 ns of 588200 ns (50,000 core cycles)
      words: 14882 sent, 13666 through the engine, 1209 bypassed, 7 dropped in fft resets, every delivered word matched the model
      stops: clk_core 16 and 16 restarts, clk_fft 16 and 16 restarts
      resets: rst_por_n 1, rst_core_n 4, rst_fft_n 4, rst_apb_n 4
      clock gates: 86 monitored (85 on clk_core, 1 on clk_fft), 1513868 pulses, 0 faults
      shortest gate phase 50.00% of the period, high phase of gowanda_rfc_tb.dut.u_clkrst.u_fft_gate.u_gate ending at 524878.538 ns

No gated pulse is under 45% of its period at any of the 86 gate cells, the engine's clones
included.

Release record
--------------

``make views`` in the same clone wrote the hand-off views (``build/handoff/release.rst``), compared
with the record of release 1.1 (run 0015):

=================================== ========== ================================================================ =======
File                                Bytes      SHA-256                                                          1.1
=================================== ========== ================================================================ =======
``gowanda_rfc.gds``                 70,127,036 63312d7f31a95b4081615a3c6000451629fd6e7d62610570b9c0f30b5d14e2fe differs
``gowanda_rfc.lef``                    125,439 1e2f5503dfa18bacaecbda0f32aa84e25bd5e389b85f5b6a42f4c26cf02ee99a differs
``gowanda_rfc_slow.lib``               816,429 4ee6deeede7c1eca721d33a5c0e170015b388288914fe63870c3185f705ef6cc differs
``gowanda_rfc_typ.lib``                822,295 952f11c172922b1b5688dee8037764f8ca452850e0be726a62288b2c5ff08c4f differs
``gowanda_rfc_fast.lib``               819,240 284ee84c29ce0a31adbe6b5d89cafd6998c35a983203ed9efa0888bc15297fc9 differs
``gowanda_rfc.v``                    5,632,189 949e3475c50e04e706982d8b2667e0030b6f9a1c8c9fbafb2fb01addebea2863 differs
``gowanda_rfc.scan.json``              222,709 b29e6abf07699ee3a66907a14d289c7ccaaaef52747c548ecba97c93dd4358e4 differs
``gowanda_rfc.scan.rst``               231,344 775adc5564cbc745678d1edaadf4de212a5e8f87e24f18ad487d1ff2adb90afd differs
``gowanda_rfc_slow.spef``           71,698,186 1a388d8bf5858909353bf1d07a9f4d94f3e907078805c90b390d9d0594883ed5 differs
``gowanda_rfc_typ.spef``            71,725,695 e1b8af582272963c97437592acc9ffb3eabedcd267c5f975a89a3dd814b62d76 differs
``gowanda_rfc_fast.spef``           71,735,287 7dd6277748c8bee23fa69b396ec4a0dbe81015bb1385587f298737e905bb4227 differs
``gowanda_rfc.func.sdc``                 7,892 9c262e54ca4f3067aae456fe2d1f6cdd16578b34a20f67680ec7db442d9bdc96 differs
``gowanda_rfc.shift.sdc``                1,453 ab01d4df12a815fa317eb6ac8d2ceaea6f23b8627f70c2cd98c157769fb33a62 same
``gowanda_rfc.func.resolved.sdc``      102,051 1375123274a8b64fa21e453a48c95f250d80c9b3973eacd58b2b522b70b35033 differs
``gowanda_rfc.shift.resolved.sdc``     105,270 ec4380611b166157b4f900ef3cb9261bd72fd0021a4d475ff9a86093363831a3 differs
=================================== ========== ================================================================ =======

The GDS, netlist, parasitics and Liberty views differ because every layer is new. The LEF keeps
the outline, pins and obstructions of release 1.1: with the ANTENNA lines taken out of both files,
they are equal (``diff`` of the release 1.1 views built from the tag, below, and these). The
functional SDC differs by the repair stages' hold of the crossings, a branch that sign-off and
the chip do not take, and the resolved SDCs by the netlist's names; the shift SDC is unchanged.
The scan description differs because the chains are stitched anew over the new placement. The
GDS and netlist have the SHA-256 of ``eco/release-1.2.sha256``, which ``make eco-release``
checks for the layout built with the empty change list.

Release 1.1 from its tag
------------------------

As recorded in run 0017: a clean clone checked out at release-1.1 (commit 8419302) ran ``make
views`` (THREADS=4, 5 min 41 s), and every hand-off file had the SHA-256 of the release record of
run 0015, the GDS 311ccfd37df59c7d002186ab6e86098ebbba6aaa854b6673d200132da5f8e80a among them. It
was not built again for this run.

Release run
-----------

``signoff run signoff/gowanda_rfc.toml --release -j 8 --out build/signoff_release`` ran in the
same clone on the same layout after run 0018 (run 0019, 47 minutes)::

    PASS  drc          3 of 3 items passed, 2094 s
    PASS  rtl          7 of 7 items passed, 2802 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=22.13 period_ns=11.764 setup_slack_ns=0.18621 hold_slack_ns=0.050019 ...
    SIGNOFF PASS gowanda_rfc: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals the record that run 0018 wrote. The pending list of the run held no sign-off
item, only the project's own rows for the two release 1.2 targets that are missed (clk_core
skew 0.500 ns, Metal2 density 35.5%), which no check of the command reads. The tag release-1.2
is the commit that adds this record and ``runs/signoff.csv`` on top of 5319a5f, with the same
design, flow and constraint files.

Not run or not checked
----------------------

- Only seed 11 of the stress run, seed 1 of scan shift and the reset check, and seed 12 of the
  saturation run were run.
- ``make antenna-strict`` (the kit's antenna deck without diodes joined only through a higher
  metal) was not run on this layout.
- The equivalence of the final netlist and ``rtl/`` is proved through the synthesis netlist; in
  one step, as before, the prover does not decide within its budget.
