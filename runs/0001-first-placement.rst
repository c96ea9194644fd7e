First placement
===============

The first full-size placement (commit c41ec10, flow through ``make place-report``) placed and
repaired the synthesized netlist of 457,842 um\ :sup:`2` in the 2317.92 x 1546.02 um outline.
The input FIFO pair lay flat in the north-west corner under a north strip, and the only way
from the north strip to the central channel was the 22.5 um column between that pair and
u_bank0. The pocket above the keep-out, up to the north row, held a placement blockage of 20%
density.

Global routing after repair overflowed on a tenth of the die::

    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 278%
    near (1972.8, 316.8) um. With 17557 tracks over 115% and 16384 gcell edges short of free
    tracks (2.3 tracks a crowded gcell), it is unlikely to close

Diagnosis
---------

Global placement found more cell area than room::

    [INFO GPL-1002] Placed Cell Area           675357.8068
    [INFO GPL-1003] Available Free Area        647820.4985
    [INFO GPL-1004] Minimum Feasible Density        1.0425 (cell_area / free_area)

The pocket's partial blockage was counted at 20% by global placement, which put 1,106 cells
(32,022 um\ :sup:`2`) there, but detailed placement took it as a hard blockage and moved every
one of them out. The nearest free rows were the dead-end column between u_bank3 and the
keep-out, which ended 85% full with 176 engine registers among its cells. Its wires could leave
only north past the keep-out corner, and that corner is the 278% spot. Legalization moved
cells 65.7 um on average and up to 848 um, and lengthened the wires by 48%.

The congestion map showed the other overflow over the input FIFOs and the north strip: every
wire from the register bank, the controller and the north pins to the engine had to pass the
22.5 um column, and the router led the rest across the SRAMs, where only Metal5 is free and it
runs east-west. The output channel, 48.8 um wide, also overflowed.

The SRAM bit-mask and BIST pins and the reset pins of registers without a reset hung on two tie
cells, behind 1,856 buffers that repair had added.

=========================== ===================================
Figure                      Value
=========================== ===================================
Overflow at global route    11% of the die, 16,384 gcell edges
Worst gcell                 278%, at the keep-out's north-west corner
Setup, global route         clk_core -0.487 ns, TNS -1.048 ns (5 endpoints)
Hold, before the tree       clk_core -0.674 ns (130), clk_fft -0.599 ns (69)
Movable cell area           584,843 um\ :sup:`2`, 0.676 of the free area
Legalization                65.7 um average, 848 um at most, +48% wire
=========================== ===================================

=================== ============ ============ ===========
Region              Free (um2)   Cells (um2)  Utilization
=================== ============ ============ ===========
Central channel     557,746      429,459      0.770
North strip         61,178       48,187       0.788
Input channel       69,598       55,842       0.802
Output channel      34,291       26,147       0.763
Column by keep-out  16,767       14,323       0.854
Pocket              181,425      0            0
=================== ============ ============ ===========

Hold is repaired only after the clock tree, so its figures here are the macro input hold of
the plan's budget. The run was not routed, so no DRC count exists. The fix is in the floorplan
rework run.
