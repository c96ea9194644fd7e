Balanced clocks
===============

This run takes the floorplan rework of run 0002 through the clock tree, routing and the GDS
merge with the fixes of the first route (run 0003). It was taken through ``make final`` and
``signoff run signoff/gowanda_rfc.toml --only timing,layout``.

Cause
-----

The first route signed off in the functional mode but missed hold, removal and output hold in
scan shift, where one clock drives all three trees and the clk_fft and clk_apb trees arrived
0.6 ns ahead of clk_core. Its netlist held nets and instances of one name, so sign-off could
not read the parasitics of those nets nor run power and drop, and no port had a buffer.

Fix
---

The tree script pads clk_fft (ahead of its root gate and at the ungated buffer) and clk_apb
(ahead of its tree root) to the latency of the clk_core register trees, as it already did for
the clk_core taps. That took 25 delay cells and buffers at the roots::

    balance clk_core round 0: target 1.876 ns, 14 pad cells
    balance clk_fft round 0: target 1.866 ns, 2 pad cells
    balance clk_apb round 0: target 1.866 ns, 1 pad cells

Ports get buffers before the repair behind the tree (127 inputs, 110 outputs). The tree's nets
take a suffix, and the final stage renames the 1,174 tie nets that shared their cell's name.

Sign-off then passed every timing and layout check but power and drop::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    ERROR power        error run: the bench does not build: %Error: tb/gowanda_rfc_tb.sv:96:3:
          Reference to 'rfc_tb_scoreboard' before declaration

Results
-------

============================== ========================== ==========================
Figure                         First route (0003)         Balanced clocks
============================== ========================== ==========================
Setup WNS, func, slow          +1.474 ns                  +1.700 ns
Setup WNS, func, fast          +5.589 ns                  +5.472 ns
Hold WNS, func, slow / fast    +0.143 / +0.025 ns         +0.188 / +0.062 ns
Hold WNS, shift, slow / fast   -0.641 / -0.302 ns         +0.196 / +0.052 ns
Latency, slow (sign-off mean)  1.64 / 1.06 / 1.06 ns      1.88 / 1.77 / 1.81 ns
  clk_core / clk_fft / clk_apb
Port skew                      0.677 ns                   0.111 ns
Global route                   270 edges over the         55 edges over the
                               adjusted capacity, free    adjusted capacity, free
Router markers, antennas       0, 0                       0, 0
Wire length                    2.05 m                     1.97 m
Cell area                      625,601 um\ :sup:`2`       592,931 um\ :sup:`2`
============================== ========================== ==========================

Hold repair at both corners, with 0.1 ns of margin, added 412 cells (4,743 um\ :sup:`2`, 196
of them delay cells) after the tree and at global route. The crosstalk buffering of the repair
did not show, so it needed no setting.

The project's own measurements on sign-off's parasitics, at the slow corner: insertion delay
1.942 ns and skew 0.478 ns for clk_core (the SRAM clock pins earliest), 1.821 and 0.220 ns for
clk_fft, 1.844 and 0.058 ns for clk_apb. The worst removal slack is +0.247 ns (clk_core, fast
corner) and the worst recovery slack +6.865 ns (clk_core, slow). The starting utilization is
52.9%, the routed cells fill 68.5% of the free area.

Power and drop were not measured, because the bench does not build. A vectorless estimate
(105 mW at typ_1p20V_25C, input activity 0.1) with the chip's TopMetal2 straps 200 um apart
gave 1.04% of drop on VDD and 0.87% on VSS. That estimate warned that 68% of the VDD! pin area
of u_fifo_out.u_fifo_out_hi reaches no strap by a wire or via of its own. DRC, LVS and the
strict antenna deck were not run.
