Floorplan rework
================

This run reworks the arrangement of the first placement, at the same outline and the same
starting utilization of 0.529. It was taken through ``make ci-place`` and ``make place-report``
on the working tree after commit c41ec10.

Cause
-----

The first placement overflowed for three reasons (see the first placement run). The pocket
above the keep-out carried a 20% density blockage that detailed placement took as a hard one,
so 32,000 um\ :sup:`2` of cells were pushed into the dead-end column between u_bank3 and the
keep-out, which made the 278% spot at the keep-out's north-west corner. All north-south wiring
west of the north row had to pass a 22.5 um column beside the flat input FIFO pair. The
48.8 um output channel carried both output FIFOs' pins.

Fix
---

The input FIFO pair stands a quarter turn round, flush north, with a 217.99 um input channel
between the pin edges and a 50.47 um gap before u_bank0, both open from the north edge to the
central channel. The tone pins and both clocks moved to the west edge between the FIFO pairs
(117.43 um), on Metal3 and Metal5, and the north pins stand over the input channel. The pocket
takes cells like any other region. The column by the keep-out became a hard blockage, and the
south row moved east to 9.84 um from the keep-out, which widens the output channel to 89.6 um.
The root clock gates are fixed beside their pins. Tie cells are grouped by place, at most 8
loads within a 30 um square, which replaces the 1,856 buffers behind two tie cells. The
derivation is in the floorplan document.

The arrangement was reached in three placements, each judged on the congestion map. With the
input pair upright and the pocket open, 162 gcell edges were over their adjusted capacity,
most of them in the output channel and the west die margin beside it. Moving the south row
left 55, and fixing the root gates 61.

The global router now reports::

    [INFO GRT-9010] 61 gcell edges exceed the adjusted capacity by 82 tracks; all have free tracks.

and global placement fits::

    [INFO GPL-1002] Placed Cell Area           656912.6159
    [INFO GPL-1003] Available Free Area        801342.4191
    [INFO GPL-1004] Minimum Feasible Density        0.8198 (cell_area / free_area)

Results
-------

=========================== ============================== ================================
Figure                      First placement                Rework
=========================== ============================== ================================
Overflow at global route    11% of the die, 16,384 edges   none (61 edges over the
                            short of free tracks           adjusted capacity, all free)
Worst gcell                 278%                           under 100% of its tracks
Setup WNS, global route     -0.487 ns (clk_core)           +1.49 ns
Setup TNS, global route     -1.048 ns                      0
Hold, before the tree       -0.674 ns (clk_core)           -0.689 ns (clk_core)
Hold TNS, before the tree   -57.3 ns                       -83.7 ns
Movable cell area           584,843 um\ :sup:`2`           567,203 um\ :sup:`2`
Tie structure               2 ties, 1,856 buffers          1,174 ties
Legalization                65.7 um average, +48% wire     2.7 um average, +2% wire
=========================== ============================== ================================

=================== ============ ============ ===========
Region              Free (um2)   Cells (um2)  Utilization
=================== ============ ============ ===========
Central channel     531,163      353,607      0.666
Input channel       149,968      102,198      0.681
Gap by u_bank0      34,721       18,935       0.545
Output channel      62,967       42,337       0.672
Pocket              100,409      66,407       0.661
Column by keep-out  0            0            blocked
=================== ============ ============ ===========

Ties on every load by themselves (one tie cell for each of 5,520 loads) were tried first and
cost 40,063 um\ :sup:`2`, three times the buffer tree. The grouped ties take 8,520
um\ :sup:`2`, against 13,486 um\ :sup:`2` for the tree.

The picture of the repaired placement is ``doc/placed.png``. The CI checks pass: the floorplan
check (placed cells at 0.667 of the free area), its failure on the bad input, the equivalence
check of the placed netlist and ``signoff run --early`` on ``placed.def``.

Open and unchecked
------------------

- The pocket holds 491 clk_core registers, where the plan wants none. Its 100,000
  um\ :sup:`2` are 12% of the free area and cannot be left empty at this utilization. Their
  cost to the clk_core insertion delay was not measured and belongs to the clock tree run.
- The register bank was not fenced under the north pins. The placer put it at the east end of
  the channel beside the sequencer that it configures, and the APB paths meet with 3.46 ns.
- Hold is repaired after the clock tree; the figures above are the macro input hold before it.
  Its total grew from -57.3 to -83.7 ns, for a cause not yet examined.
- Capacitance limits on the bank A_DOUT pins (a limit near zero in the SRAM model) and one
  fanout of 14 on a reset buffer in u_clkrst remain after repair, as before.
- Nothing was routed in detail, so there is no DRC count.
