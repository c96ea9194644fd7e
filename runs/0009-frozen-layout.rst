Layout of the new freeze and the pocket
=======================================

This run takes the RTL frozen at MULT_COUNT 12 (run 0008) and the outline derived from its
first synthesis (2325.12 x 1549.80 um) through ``make final``. It was laid out twice from the
same netlist, with the pocket above the keep-out open and with it blocked for placement, to
decide the floorplan finding that the pocket held clk_core registers where the plan put none.

Cause
-----

With the pocket open, the placer filled it like any other part of the free area. Counted from
the final DEF by the cell origin, the pocket held 5,404 cells, 261 of them flip-flops, all of
the engine: the product registers of one multiplier group (132), the error, estimate and gain
registers (117) and 12 others. Nothing there has a reason to sit beyond the east end of the
channel. The bank pins lie on the channel's two edges, and the nearest, the high data bits of
bank3, end at the pocket's north-west corner. The clk_core trunk ends at the pocket's west edge,
so those registers hung on the last leaves.

Fix
---

The pocket is now a hard placement blockage (``flow/1_floorplan.tcl``). The free area allowed
it: at the new outline the pocket is 11% of the free area, and the routed utilization of the
rest stayed near two thirds. The first layout also stopped in the clock tree stage, where the
tree builder left three buffers at the clk_apb pin and the balance script expects one root::

    Error: 9_cts.tcl, 264 clk_apb has 3 loads at its pin, not one tree root

The script now puts one buffer in front of them. The blocked layout was then laid out again in
``build/flow`` at commit bd281dd and passed the CI floorplan check (placed cells at 0.654 of the
free area).

Results
-------

Figures from the flow's own extraction, ``make clock-tree`` and ``make utilization``, at the
slow corner.

============================== ========================== ==========================
Figure                         Pocket open                Pocket blocked
============================== ========================== ==========================
Cells in the pocket            5,404 (261 flip-flops)     0
Setup WNS (flow)               +2.320 ns                  +2.205 ns
Hold WNS (flow)                +0.234 ns                  +0.194 ns
Detailed-route DRC             0                          0
clk_core insertion / skew      1.820 / 0.491 ns           1.906 / 0.533 ns
clk_fft insertion / skew       1.842 / 0.216 ns           1.853 / 0.191 ns
clk_apb insertion / skew       1.752 / 0.027 ns           1.779 / 0.028 ns
Routed utilization             67.0%                      66.8%
============================== ========================== ==========================

With the pocket blocked, global routing left 270 gcell edges over their adjusted capacity by
291 tracks, all with free tracks, and detailed routing ended with no violation. The clk_core
skew grew by 0.04 ns, because the east end of the channel took the engine registers that the
pocket had held, and stays 0.07 ns inside the limit. Sign-off's timing check on the blocked
layout (``make signoff-timing``) passed with +0.615 ns of setup slack, on a bank1 read into its
capture register and, 2 ps behind it, a multiplier product of the engine, and +0.059 ns of hold.

Placed cell area by region after repair, on the blocked layout (``make place-report``)::

    region             free_um2  cells_um2 utilization
    central_channel      541629     398010       0.735
    input_channel        148317     122058       0.823
    input_bank_gap        34721      19984       0.576
    output_channel        61280      50186       0.819
    pocket                    0          0       0.000

The channels by the FIFO pairs run above the two thirds that the floorplan aims at, as they did
before, and routed without violations.

Not recorded: the open layout's global-route overflow and its region figures, since its folder
was reused.
