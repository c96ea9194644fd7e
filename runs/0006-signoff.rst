Sign-off of the frozen RTL
==========================

This run takes the frozen RTL (MULT_COUNT 8) from synthesis to GDS with ``make final`` and runs
the whole sign-off, ``signoff run signoff/gowanda_rfc.toml``, and the project's own checks. It
took three layouts, each from a clean flow.

First whole run
---------------

The first whole run (layout of commit bce9971) failed five checks. Each had a plain cause::

    FAIL  structure    fail unread_input: apb_pprot[0], apb_pprot[1], apb_pprot[2]
    FAIL  crossings    fail unlisted/func: 670 crossings with no [[crossing]] entry
    FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.005193 ns, rst_fft_n to
                       u_clkrst.u_fft_reset_sync/stage1$_DFF_PN0_/D
    FAIL  rtl          fail registers: 440 of 5731 registers' next states differ from the RTL:
                       u_engine.g_mult[0].u_mult.high_partial[0] ...
    FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught

apb_pprot is ignored by the interface and is now listed as an unread input. The crossings are
listed by scheme with their reasons: single-bit handshake levels, status levels and Gray
pointers through rfc_sync, and the configuration, window and responder data held stable under a
synchronized request. The hold miss was a reset input in scan shift, a path that the functional
constraints exempt from hold, so the layout's repair stages now keep that check. Synthesis
restructures the multipliers' partial-product registers and merges the commit register's
one-hot bank enables, which the register-by-register comparison cannot follow; the engine is
listed as retimed, so those points rest on 20,000 random cycles, and the equivalence check of
the placed netlist against the RTL proves it. The testbench was extended until 26 of 30 and 19
of 20 control mutants were caught. Power and drop now passed, so their pending rows went.

The layout rule check of that run found 3 Metal2 notches (M2.b) at the pin edge of
u_fifo_out_lo and 24 well-spacing markers (NW.b1, NBL.c, NBL.d) where the banks of a row abut.
The banks now stand 9.6 um apart. The notches came from router patches that joined neighbouring
BIST data pins of one tie net, so neighbouring tie loads now go to different tie cells
(1,747 ties instead of 1,174). A space check of the four turned FIFOs' pin edges in the new
GDS finds nothing.

Result
------

The layout of commit 3a4a82b, sign-off output in ``build/signoff/full4``:

::

    PASS  slack        42 of 42 items passed
    PASS  crossings    8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 2620 s
    PASS  goals        2 of 2 items passed
    ERROR record       error run: runs/signoff.csv has no row for gowanda_rfc: run once with
                       --record, and commit it
    figures: bench_latency_max_ns=438.7 bench_updates_per_us=42.504 synth_cells=24233
    die_area_um2=3.5836e+06 core_area_um2=3.4351e+06 cell_area_um2=6.0191e+05
    wire_length_um=1.9952e+06 power_mw=34.658 period_ns=11.764 setup_slack_ns=1.43
    hold_slack_ns=0.023169
    SIGNOFF FAIL gowanda_rfc (not signed off): 29 passed; failed: record; not applicable:
    frozen, rebuilt, levels, faults

Every check but ``record`` passed, and ``record`` failed only for want of the file. The
figures were recorded with ``--record`` on the checks that give them and committed as
``runs/signoff.csv``. DRC ran the kit's main and extra rule sets with the SRAMs as black boxes,
and density was not checked. The power is that of the testbench's workload run at the typical
corner, 34.7 mW, and the static drop at the 232 VDD and 202 VSS feed points is 0.06% and
0.04%.

=============================== ============= ============= =============
Figure                          slow          typical       fast
=============================== ============= ============= =============
Setup WNS, func                 +1.430 ns     +4.297 ns     +5.566 ns
Hold WNS, func                  +0.169 ns     +0.114 ns     +0.023 ns
Setup WNS, shift                +15.843 ns    +18.690 ns    +20.237 ns
Hold WNS, shift                 +0.230 ns     +0.122 ns     +0.042 ns
=============================== ============= ============= =============

The worst functional setup path is apb_paddr[11] to u_regs.apb_prdata[17] (+1.43 ns of 20 ns).
On clk_core the bank reads bind, u_bank2 A_DOUT to its capture register at +1.61 ns. The worst
hold path is the commit register into the output FIFO SRAM at the fast corner (+0.023 ns).

Own checks on the same layout (``make clock-tree recovery-removal utilization scan-shift
xcheck stress-rtl stress-netlist``), all passing:

========= ========== ============== ============ ======== =============================
Domain    Sinks      Insertion      Earliest     Skew     Recovery / removal, slow, fast
========= ========== ============== ============ ======== =============================
clk_core  4,796 + 8  2.012 ns       1.539 ns     0.472 ns 6.949 / 0.991, 9.571 / 0.360 ns
clk_fft   521 + 4    2.019 ns       1.847 ns     0.171 ns 11.198 / 0.812, 11.550 / 0.327 ns
clk_apb   428        2.022 ns       1.946 ns     0.076 ns 11.225 / 0.855, 11.551 / 0.322 ns
========= ========== ============== ============ ======== =============================

Insertion and skew are at the slow corner, the SRAM clock pins being the earliest sinks. These
figures and the recovery and removal slack were taken on the flow's own extraction, not on
sign-off's parasitics as first written here; run 0007 repeats them on sign-off's. The starting utilization is 52.9% and the routed cells fill 69.5% of the
free area. The scan shift passes all eight chains (428, six of 798 and 517 flops), the four-state
check finds no unknown control output after reset on the RTL or the netlist, and the stress
run passes on both (run 0005 gives its figures).

With ``runs/signoff.csv`` committed (0083718), the whole run was repeated on the same layout
(``build/signoff/full5``)::

    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gowanda_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
