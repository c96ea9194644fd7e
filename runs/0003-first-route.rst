First route
===========

The first run through the clock tree, routing and the GDS merge, on the reworked
placement. It was taken through ``make final`` and
``signoff run signoff/gowanda_rfc.toml --only timing,layout``.

Clock tree
----------

The root gate of clk_core drives a buffer beside it, a feed buffer halfway to the channel's
middle, and a trunk of sg13g2_buf_16 along the channel centre line that splits in halves down to
eight leaves, each 243 um wide. Every register load of the gated clock goes to the nearest leaf
in x, through one tap buffer at the centroid of its registers, and each SRAM clock pin gets a
tap buffer of its own on its leaf. The tree builder then builds the tree under each tap, the
ungated registers of each clock, the gated clk_fft and clk_apb.

The builder balances each of these trees by itself, not against the others. The first tree
spread clk_core over 1.45 ns at the slow corner (0.79 ns at the ungated registers, 2.24 ns at
the deepest tap), and a round of ``repair_clock_tree`` moved that only to 1.31 ns. The trees
are therefore padded at their roots with buffers and delay cells up to the latest register
tree, and the SRAM taps to 0.4 ns ahead of it.

On the placement before the rework, the legalization of the tree moved 383 cells over 100 um,
some of them 800 um into the column beside the keep-out, and setup fell to -12.4 ns. Trees of
sg13g2_buf_2 to sg13g2_buf_8 in place of sg13g2_buf_16 did not help (401 cells). On the
reworked placement no cell moved over 26 um. The trees keep the smaller buffers, and only the
trunk uses sg13g2_buf_16.

Sign-off
--------

Functional timing passed at every corner (setup +1.47 ns at the slow corner, hold +0.025 ns at
the fast one), as did routing (no marker), antennas, the grid and the clock checks. It failed
on these lines::

    fail hold/shift/slow_1p08V_125C: -0.64085 ns (at least 0), u_clkrst.fft_quiet$_DFF_PN0_/Q to
         u_clkrst.u_quiet_sync/stage1$_DFF_PN0_/D; 45 of 11459 endpoints miss, by 2.998 ns in all
    fail removal/shift/slow_1p08V_125C: -0.26194 ns (at least 0), rst_por_n to
         u_clkrst.u_core_por/stage2$_DFF_PN0_/RESET_B; 2 of 6 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.073226 ns (at least 0), ... to tone_out_data[27]
    fail slow_1p08V_125C: 32 of 34705 loaded nets have no or partial parasitics (unrouted or
         open?): clk_core_free, clk_core_tap_0, clk_core_tap_1, clk_core_tap_2, clk_core_tap_3 ...
    fail port_buffers: 194 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    error run: yosys exited with 1: ... ERROR: Cannot add cell `\clk_core_free' because a signal
         with the same name was already created

In shift mode one scan clock drives all three trees, so paths that are crossings in the
functional mode get hold checks. clk_core was balanced at 1.64 ns and clk_fft and clk_apb at
1.06 ns, and that 0.6 ns difference failed hold from clk_fft into clk_core, removal at the
ungated clk_core registers and output hold at the late tone_out registers. The clock buffers
that the tree script added had nets of their own names, which the written netlist can't hold,
so power, drop and the parasitics of those nets could not be read. The ports had no buffers.

Fix
---

Every clock is now padded to the latency of the clk_core register trees: clk_fft ahead of its
root gate and at its ungated buffer, clk_apb at its tree root. The added nets take a suffix,
and the final stage renames any net that shares an instance's name (the grouped tie cells do
too). Ports get buffers ahead of the repair behind the tree. The run that follows is the record
of the fixed flow.

Results
-------

========================= ======================================
Figure                    First route
========================= ======================================
Setup WNS, func, slow     +1.474 ns
Hold WNS, func, fast      +0.025 ns
Hold WNS, shift, slow     -0.641 ns (45 endpoints)
Clock latency, slow       clk_core 1.64, clk_fft 1.06, clk_apb 1.06 ns (sign-off's mean)
Router markers            0
Antenna                   0
Wire length               2.05 m, 250,357 vias
Cell area                 625,601 um\ :sup:`2`
========================= ======================================

Power and drop could not be run, and LVS and DRC were left out of this run.
