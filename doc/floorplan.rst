Floorplan
=========

gowanda_rfc is one flat block in a 3:2 outline, wider than tall. Four state banks fill two
rows along the north and south core edges, the engine lies in the central channel between
them, and the crossing FIFOs stand upright on the west side, with the tone pins between the
two pairs. The south-east die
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
Standard-cell area *A*          469,614 um\ :sup:`2` (29,810 cells, MULT_COUNT 12)
Macro footprints *M*            2,460,368 um\ :sup:`2`
Keep-out inside the core *K*    109,210 um\ :sup:`2` (329.84 x 331.1 um)
Free area *A* / 0.53            886,064 um\ :sup:`2`
Core margin, west and east      20.16 um (42 sites)
Core margin, south and north    18.9 um (5 rows)
=============================== ==============================================

The macro footprints are those of four 2048x64, two 512x32 and two 256x32 SRAMs. With the die
width *W* = 1.5 *H*, the core area (1.5 *H* - 40.32) (*H* - 37.8) must equal
*A* / 0.53 + *M* + *K*. The root is snapped to whole sites (0.48 um) and rows (3.78 um).

=========== =================================== ==============
Item        Size (um)                           Note
=========== =================================== ==============
Die         2325.12 x 1549.80                   aspect 1.500
Core        (20.16, 18.9) to (2304.96, 1530.90)
Utilization 0.531
=========== =================================== ==============

The numbers follow the area report until RTL freeze, when ``flow/outline.tcl`` and
``flow/outline.json`` are committed and used in place of the computed ones.

Macros
------

Every SRAM has all its pins on the bottom edge of its R0 view, spread over the whole edge with
the bits interleaved and the address and control pins near the middle. The scripts find the
macros by master and assign each to its place by the unit instance that holds it.

=============== ===================== ========== =========== ========================
Instance        Master                Place      Orientation Pin edge faces
=============== ===================== ========== =========== ========================
u_bank0         RM_IHPSG13_1P_2048x64 north row  R0          south, central channel
u_bank1         RM_IHPSG13_1P_2048x64 north row  R0          south, central channel
u_bank2         RM_IHPSG13_1P_2048x64 south row  MX          north, central channel
u_bank3         RM_IHPSG13_1P_2048x64 south row  MX          north, central channel
u_fifo_out_lo   RM_IHPSG13_2P_256x32  west strip R90         east, output channel
u_fifo_out_hi   RM_IHPSG13_2P_256x32  west strip R270        west, output channel
u_fifo_in_lo    RM_IHPSG13_2P_512x32  north-west R90         east, input channel
u_fifo_in_hi    RM_IHPSG13_2P_512x32  north-west R270        west, input channel
=============== ===================== ========== =========== ========================

The north row is flush with the north and east core edges, and the two banks of a row stand
9.6 um apart. Abutted, their n-wells and n-buried layers come closer than the kit's well spacing
rules allow (NW.b1 1.8 um, NBL.c 3.2 um, NBL.d 2.2 um), which the layout rule check reported on
the first routed layout, so each row is 1578.56 um wide and the gap is blocked for cells. The south row is flush with the south edge and ends
9.84 um west of the keep-out, which is one macro halo and a few sites. The output pair stands
a quarter turn round west of the south row, and the channel between its pin edges opens north
into the central channel.

The input pair also stands a quarter turn round, flush with the north core edge, the west FIFO
flush with the west edge. Standing, each FIFO is 219.77 um wide and 685.49 um tall. West of the
north row there are 705.6 um, of which the two FIFOs take 439.54 um. The rest is split into the
input channel between their pin edges and a gap of 50.47 um (105 sites, rounded down) between
the east FIFO and u_bank0. The input channel opens north to the north pins and south into the
central channel, so the register bank, the controller and the FIFO read and write registers
reach the engine without crossing a macro. The gap gives north-south wires a second way past
the input pair. Metal5 is the only free layer over an SRAM and it runs east-west, so these two
are the only north-south ways between the north edge and the central channel.

Each bottom is snapped down to the row grid, 842.94 um, which leaves 2.47 um above the FIFOs
and places them 60.48 um below the bottom of the north row. Between the input pair and the
south row the central channel is 197.34 um high. West of the south row the output pair reaches
721.73 um, so the west edge between the two pairs, the channel mouth, is 121.21 um long.

================================= ==========
Region                            Size (um)
================================= ==========
Central channel height            257.82
Central channel under the inputs  197.34
Input channel width               215.59
Gap east of the input pair        50.47
Output channel width              87.19
West edge between the pairs       121.21
================================= ==========

The output channel follows from the south row. Each output FIFO has 64 data and 17 address and
control pins on the channel, and all of them leave it to the north. At 48.8 um, with the south
row 50 um from the keep-out, the channel and the west die margin beside it overflowed at
global route. Moving the south row east to the halo's distance from the keep-out widened the
channel to 89.6 um at no cost, since the column that it takes from was a dead end. The 9.6 um
gap between the banks of a row later took 9.6 um of it back, leaving 80.0 um, and the wider
core of the MULT_COUNT 12 outline gives 87.2 um.

Rows are cut 5 um around every macro, so no cell touches a macro edge. A placement blockage
fills each gap under 30 um between two macros.

Regions
-------

The cell area of the placed design is held near two thirds of the free area in every region.
``make place-report`` writes the measured figures to ``place.regions.txt``, and the runs record
them.

The column between the south row and the keep-out, below the top of the keep-out, is a hard
placement blockage. Its only way out is north past the keep-out corner, and the cells that
landed there in the first placement made the worst congestion of the die.

The pocket above the keep-out, east of the south row and below the central channel, holds cells
since release 1.3. Until release 1.2 it was a hard placement blockage, so that no clk_core sink
lay beyond the east end of the channel (run 0009). On the first layout of release 1.3 (56.2%
starting utilization) the placer's utilization of the free rows, with its padding, rose from 89%
to 94% with the pocket closed, and global routing then overflowed at the west end of the channel
(about 28,000 over capacity); with the pocket open it was 83% and the design routed. The layout
of release 1.3 at 54.9% keeps the pocket open, and its detailed placer finds the rows 89.1% used. The clk_core trunk still ends
at the pocket's west edge, and the pocket's registers hang on the tree's east leaves, which the
clock tree check measures.

Root clock gates
----------------

The root gates of clk_core and clk_fft are fixed in the first row at the west core edge,
beside their pins, before global placement. Each tree then starts at the channel mouth, and
the enable registers are placed near their gates.

Tie cells
---------

Constant inputs (the bit-mask, BIST and delay pins of the SRAMs, and the reset pins of
registers without a reset) are tied by place after global placement. The loads of each tie
net are grouped by 30 um squares, at most 8 to a group, and each group gets a tie cell at its
centre. The new nets are kept from repair, so no buffer tree is built behind them.

=============================== ============ ==============
Structure                       Cells        Area (um2)
=============================== ============ ==============
One tie cell each, buffer tree  2 + 1,856    13,486
One tie cell for every load     5,520        40,063
Tie cell for each group         1,174        8,520
=============================== ============ ==============

PLL keep-out
------------

The keep-out is the 350 um square at the south-east die corner, (1975.12, 0) to
(2325.12, 350). It holds a hard placement blockage, a routing obstruction on every metal from
Metal1 to TopMetal2, and no rows, so neither cells, signal wires, supply straps nor pins enter
it.

Pins
----

Signal pins lie on the west and north edges only. At the west edge they use Metal3 and Metal5,
and at the north edge Metal2. The east and south edges carry only the ends of the supply
straps.

The west edge takes 132 pins (tone_in and tone_out with their valids, clk_core and clk_fft),
all in the channel mouth between the FIFO pairs. At two tracks apart on one layer the 121.21
um mouth has 144 places, too few to leave room at the band ends, so the pins alternate between
Metal3 and Metal5. The 115 north pins stand over the input channel, where a Metal2 pin has 203
places at two tracks apart.

============ ================================== =================================
Edge         Ports                              Band (um along the edge)
============ ================================== =================================
West         tone_out_*                         722.73 to 780.84
West         clk_core                           782.34
West         clk_fft                            785.34
West         tone_in_*                          786.84 to 841.94
North        clk_apb, apb_*, irq, rst_*,        249.93 to 445.52, over the input
             core_stop_*, fft_stop_*, scan_*    channel
============ ================================== =================================

Routing and power grid
----------------------

Signals route on Metal2 to Metal5, and Metal1 carries cell pins and rails. Tracks on Metal1 to
Metal5 follow the cell grid, 0.48 um across and 0.42 um up. TopMetal2 is left to the chip.

The supply pins of the block are the TopMetal1 straps, 6 um wide at a 75.6 um pitch for each
net pair, which reach the north and south die edges. The Metal1 rails join them through via
stacks. Over the banks a macro grid of 2.2 um Metal5 straps at a 20.16 um pitch crosses their
VDD!, VDDARRAY! and VSS! pins on Metal4 and joins TopMetal1. The four FIFOs stand turned, so
their Metal4 pins lie across and join the TopMetal1 straps above them directly. Each such
via stack leaves a Metal5 pad under the strap, so about 45% of the Metal5 tracks over a turned
FIFO stay free for signals. The kit needs no tap cells.

Release 1.3 tried Metal2 straps in the core grid, 1.6 um wide every 18.9 um between the TopMetal1
straps and tied to the rails by Via1, to bring Metal2 to the kit's density minimum. The detailed
placer takes no site under a Metal2 supply shape, so the straps removed 8.5% of the sites from
rows that the design fills to 88.8%, and 2,089 cells found no site (commit c25e9ef). The grid
stays that of release 1.2, and the Metal2 density is open (see the verification notes).
