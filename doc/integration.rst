Integration
===========

gowanda_rfc is delivered as one hard macro of 2325.12 x 1549.80 um in IHP SG13G2. Its signals
use Metal1 to Metal5 and its supply pins are TopMetal1 straps. TopMetal2 over the whole outline
belongs to the chip. The south-east corner of the die, a 350 um square, is kept free for the
sample-clock PLL and holds no cell, wire or pin of the block.

Views
-----

``make views`` writes the hand-off views into ``build/handoff``.

=============================== =================================================
File                            Content
=============================== =================================================
gowanda_rfc.gds                 layout with the cells' and SRAMs' own layouts
gowanda_rfc.lef                 abstract: outline, pins, obstructions per layer
gowanda_rfc_slow.lib            timing view at slow_1p08V_125C
gowanda_rfc_typ.lib             timing view at typ_1p20V_25C
gowanda_rfc_fast.lib            timing view at fast_1p32V_m40C
gowanda_rfc.v                   routed netlist, scan chains stitched
gowanda_rfc.spef                parasitics of the routed layout
gowanda_rfc.func.sdc            constraints of the functional mode
gowanda_rfc.shift.sdc           constraints of scan shift
=============================== =================================================

Each timing view is written in a session that loads only its own corner. The timing views
count no outside driver on the inputs, so the chip's own drivers time the block's inputs.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V. The SRAMs' VDD! and VDDARRAY! pins are
joined to VDD inside the block and their VSS! pins to VSS.

=========== ============== ============== ===================================================
Pin         Layer          Width          Centre lines (um from the die's west edge)
=========== ============== ============== ===================================================
VDD         TopMetal1      6.0 um         71.56 + 75.6 k, k = 0 to 30
VSS         TopMetal1      6.0 um         33.76 + 75.6 k, k = 0 to 30
=========== ============== ============== ===================================================

The straps run north to south. East of x = 1975.12 they start at y = 351 above the PLL
keep-out, and the VDD strap at x = 701.42 covers only y = 891.45 to 1531.12 beside the input
FIFOs. The LEF gives every strap segment.

The chip joins the block from horizontal TopMetal2 straps, with TopVia2 at every crossing. The
block's analysis takes the chip's straps 200 um apart for each net, VDD from y = 50 um and VSS
100 um above it, and feeds each net only at those crossings (442 points in all). The pitch
follows from two figures:

- The shortest strap segment is 639.7 um long. A pitch of 318 um or less crosses every segment
  at least twice, so no segment hangs on one feed. At 200 um each segment is crossed three times
  or more. With straps 800 um apart the VDD segment beside the input FIFOs got no crossing, and
  the estimated VDD drop rose from 1.0% to 24%.
- Between two feeds a strap carries its column's current, about 2.9 mA for each VDD strap at the
  estimated 105 mW. With 0.021 ohm per square on a 6 um strap, the drop along it is
  J r p\ :sup:`2` / 8, about 0.03 mV at p = 200 um. The drop inside the block is therefore set
  by the Metal1 rails and via stacks, and the estimate stays at 1.04% (VDD) and 0.87% (VSS)
  for any pitch from 100 to 400 um.

The power figure is a vectorless estimate at typ_1p20V_25C with an input activity of 0.1. The
block is allowed 3% of static drop on each rail. The chip's own drop in its straps and bumps
adds to it.

Signal pins
-----------

Signal pins lie on the west and north edges only, in the bands that the floorplan document
gives under Pins. The tone streams and both fast clocks enter on the west edge at the mouth of
the central channel. The register bus, resets, stop handshakes, interrupt and scan ports are on
the north edge. The east and south edges carry only the ends of the supply straps. Every input
and output has a buffer beside its pin.

Clocks
------

The three functional clocks are unrelated, and the scan clock drives all three clock ports in
shift mode. Each block clock tree has the same latency, so a chip tree that delivers the three
clocks in step keeps the scan shift paths between the domains timed as they are signed off.

=========== ============ ========================= ===========================================
Clock       Period (ns)  Mean latency (ns)         Root
                         slow / typ / fast
=========== ============ ========================= ===========================================
clk_core    11.764       1.88 / 1.20 / 0.81        root gate beside the pin, trunk along the
                                                   central channel
clk_fft     14.153       1.77 / 1.11 / 0.75        root gate beside the pin
clk_apb     20.0         1.81 / 1.13 / 0.75        tree from the pin
=========== ============ ========================= ===========================================

The latencies are the mean arrival at the registers, from the clock pin and through the root
gate, as sign-off measured them on the routed layout. The timing views carry the same delays,
so the chip's tree is balanced against them and stays within the insertion delay of 2.7 ns
that the specification allows the block. The SRAM clock pins are clocked up to 0.5 ns ahead
of the registers to meet the SRAMs' input hold.

Resets and modes
----------------

rst_por_n, rst_core_n, rst_fft_n and rst_apb_n are active low and asynchronous. Each is
released inside the block through a reset synchronizer on its domain's ungated clock, so the
chip needs no synchronizer of its own. The minimum length of each reset is given in the
specification. core_stop_req and fft_stop_req come from the power manager without a clock
relation, and core_stop_ack and fft_stop_ack are levels that the power manager synchronizes.

scan_en must be held at 0 in the functional mode. In scan shift it is held at 1, which opens
the root gates and holds the reset synchronizer outputs inactive. In the functional mode every
output, scan_out included, is known in a four-state simulation once the resets have acted.

Fill and density
----------------

The block carries no metal or active fill, and its layout rule check at sign-off leaves the
density rules out. The kit's density deck on the sign-off GDS (run 0011) gives these global
densities:

=========== ========== ===============
Layer       Density    Kit's range
=========== ========== ===============
Activ       31.4%      35% to 55%
GatPoly     17.3%      at least 15%
Metal1      33.4%      35% to 60%
Metal2      29.7%      35% to 60%
Metal3      33.5%      35% to 60%
Metal4      35.5%      35% to 60%
Metal5      16.0%      35% to 60%
TopMetal1   15.3%      25% to 70%
TopMetal2   0%         25% to 70%
=========== ========== ===============

Some 800 um windows also fall under their local minimum (rules M1Fil.h to M5Fil.h). The chip's fill must bring these
layers up. Fill that is placed over the block adds coupling to its nets, and the signed-off
timing was extracted without it. The setup margin of 0.615 ns at the slow corner leaves some room
for that, but the hold margin at the fast corner is 0.059 ns, so fill near the clock tree and the
SRAM inputs should keep the kit's usual spacing from signal wires.
