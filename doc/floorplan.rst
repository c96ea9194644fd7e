Floorplan
=========

gowanda_rfc is one flat block in a 3:2 outline, wider than tall. Four state banks fill two
rows along the north and south core edges, the engine lies in the central channel between
them, and the crossing FIFOs stand on the west side next to the tone pins. The south-east die
corner is kept free for the sample-clock PLL. The outline is computed by ``flow/floorplan.py``
from the area report of synthesis, and the layout scripts read its numbers.

Outline
-------

The starting utilization is the standard-cell area of synthesis, buffers and tie cells
included, over the core area less the macro footprints and the part of the PLL keep-out that
lies inside the core. It is held at 0.53.

=============================== ==============================================
Quantity                        Value
=============================== ==============================================
Standard-cell area *A*          457,842 um\ :sup:`2` (24,261 cells)
Macro footprints *M*            2,460,368 um\ :sup:`2`
Keep-out inside the core *K*    109,210 um\ :sup:`2` (329.84 x 331.1 um)
Free area *A* / 0.53            863,853 um\ :sup:`2`
Core margin, west and east      20.16 um (42 sites)
Core margin, south and north    18.9 um (5 rows)
=============================== ==============================================

The macro footprints are those of four 2048x64, two 512x32 and two 256x32 SRAMs. With the die
width *W* = 1.5 *H*, the core area (1.5 *H* - 40.32) (*H* - 37.8) must equal
*A* / 0.53 + *M* + *K*. The root is snapped to whole sites (0.48 um) and rows (3.78 um).

=========== =================================== ==============
Item        Size (um)                           Note
=========== =================================== ==============
Die         2317.92 x 1546.02                   aspect 1.499
Core        (20.16, 18.9) to (2297.76, 1527.12)
Utilization 0.529
=========== =================================== ==============

The numbers follow the area report until RTL freeze, when ``flow/outline.tcl`` and
``flow/outline.json`` are committed and used in place of the computed ones.

Macros
------

Every SRAM has all its pins on the bottom edge of its R0 view. The scripts find the macros by
master and assign each to its place by the unit instance that holds it.

=============== ===================== ========== =========== ========================
Instance        Master                Place      Orientation Pin edge faces
=============== ===================== ========== =========== ========================
u_bank0         RM_IHPSG13_1P_2048x64 north row  R0          south, central channel
u_bank1         RM_IHPSG13_1P_2048x64 north row  R0          south, central channel
u_bank2         RM_IHPSG13_1P_2048x64 south row  MX          north, central channel
u_bank3         RM_IHPSG13_1P_2048x64 south row  MX          north, central channel
u_fifo_out_lo   RM_IHPSG13_2P_256x32  west strip R90         east, output channel
u_fifo_out_hi   RM_IHPSG13_2P_256x32  west strip R270        west, output channel
u_fifo_in_lo    RM_IHPSG13_2P_512x32  north-west MX          north, input channel
u_fifo_in_hi    RM_IHPSG13_2P_512x32  north-west R0          south, input channel
=============== ===================== ========== =========== ========================

The north row is flush with the north and east core edges. The south row is flush with the
south edge and ends about 50 um west of the keep-out. The banks of a row abut, as the 1569 um row
width of the plan assumes. The output pair stands a quarter turn round west of the south row,
and the channel between its pin edges opens north into the central channel. The input pair is
flush west below a north strip, and its channel opens west to the tone_in pins and east to a
column beside u_bank0 that leads down to the engine.

================================= ==========
Region                            Size (um)
================================= ==========
Central channel height            254.0
Output channel width              48.8
Input channel height              101.5
North strip height                86.4
Column east of the input pair     22.5
================================= ==========

Rows are cut 5 um around every macro, so no cell touches a macro edge. A placement blockage
fills each gap under 30 um between two macros. The pocket above the keep-out, east of the
south row, lies beyond the clk_core trunk and takes at most 20% cell density.

Note that at this cell area the arrangement is narrow in two places: the output channel is
under 50 um, and the column that carries the input FIFO read data to the engine is 22.5 um wide.
The arrangement as first planned, with 9.6 um between the banks of a row, 60 um between the
south row and the keep-out and a 60 um output channel, needs about 515,000 um\ :sup:`2` of cells.

PLL keep-out
------------

The keep-out is the 350 um square at the south-east die corner, (1967.92, 0) to
(2317.92, 350). It holds a hard placement blockage, a routing obstruction on every metal from
Metal1 to TopMetal2, and no rows, so neither cells, signal wires, supply straps nor pins enter
it.

Pins
----

Signal pins lie on the west and north edges only, on Metal3 at the west edge and Metal2 at the
north edge. The east and south edges carry only the ends of the supply straps.

============ ================================== =================================
Edge         Ports                              Band (um along the edge)
============ ================================== =================================
West         tone_out_*                         above the output pair, below clk_core
West         clk_core                           middle of the central channel mouth
West         clk_fft                            top of the central channel mouth
West         tone_in_*                          mouth of the input channel
North        clk_apb, apb_*, irq, rst_*,        above the north strip, west of u_bank0
             core_stop_*, fft_stop_*, scan_*
============ ================================== =================================

Routing and power grid
----------------------

Signals route on Metal2 to Metal5, and Metal1 carries cell pins and rails. Tracks on Metal1 to
Metal5 follow the cell grid, 0.48 um across and 0.42 um up. TopMetal2 is left to the chip.

The supply pins of the block are the TopMetal1 straps, 6 um wide at a 75.6 um pitch for each
net pair, which reach the north and south die edges. The Metal1 rails join them through via
stacks. Over the upright banks and input FIFOs a macro grid of 2.2 um Metal5 straps at a
20.16 um pitch crosses their VDD!, VDDARRAY! and VSS! pins on Metal4 and joins TopMetal1. The
output FIFOs stand turned, so their Metal4 pins lie across and join the TopMetal1 straps above
them directly. The kit needs no tap cells.
