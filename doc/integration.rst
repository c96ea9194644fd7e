Integration
===========

gowanda_rfc is delivered as one hard macro of 2325.12 x 1549.80 um in IHP SG13G2. Its signals
use Metal1 to Metal5 and its supply pins are TopMetal1 straps. TopMetal2 over the whole outline
belongs to the chip. The south-east corner of the die, a 350 um square, is kept free for the
sample-clock PLL and holds no cell, wire or pin of the block.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/handoff``, or
into the folder that ``HANDOFF_DIR`` names.

=================================== =============================================================
File                                Content
=================================== =============================================================
gowanda_rfc.gds                     layout with the cells' and SRAMs' own layouts
gowanda_rfc.lef                     abstract: outline, pins, obstructions per layer
gowanda_rfc_slow.lib                timing view at slow_1p08V_125C
gowanda_rfc_typ.lib                 timing view at typ_1p20V_25C
gowanda_rfc_fast.lib                timing view at fast_1p32V_m40C
gowanda_rfc.v                       routed netlist with the scan chains stitched
gowanda_rfc.scan.json               scan chains and shift protocol, for test programs
gowanda_rfc.scan.rst                the same, to be read
gowanda_rfc_slow.spef               parasitics with maximum RC, for slow_1p08V_125C
gowanda_rfc_typ.spef                parasitics with nominal RC, for typ_1p20V_25C
gowanda_rfc_fast.spef               parasitics with minimum RC, for fast_1p32V_m40C
gowanda_rfc.func.sdc                constraints of the functional mode, as committed, for both grades
gowanda_rfc.shift.sdc               constraints of scan shift, as committed
gowanda_rfc.func.resolved.sdc       functional constraints as the timer applied them, clk_core 85 MHz
gowanda_rfc.func-100.resolved.sdc   the same with clk_core at 100 MHz
gowanda_rfc.shift.resolved.sdc      scan shift constraints as the timer applied them
MANIFEST, release.json, release.rst size and SHA-256 of each file above
=================================== =============================================================

Each timing view is written in a session that loads only its own corner, with that corner's
parasitics. The timing views count no outside driver on the inputs, so the chip's own drivers
time the block's inputs.

The parasitics come from one extraction with the kit's nominal rules, the flow platform's
rcx_patterns.rules. The technology LEF gives no via resistance, so every via takes the maximum
of the process specification (20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
TopVia2) at every corner. The slow and fast files scale each capacitance by 1.12 and 0.88.
This is how sign-off takes its corners, so the views carry the signed-off parasitics. The kit
also ships min, nom and max rule sets made with an open extractor. Measured on the layout before
release 1.0, they gave 2.8 times the capacitance of the nominal rules, so they are not used, but
their max and min sets lie 11.4% above and 11.3% below their own nominal set, which the factors
round up.

The block is signed off with clk_core at 85 MHz (11.764 ns) and at 100 MHz (10.000 ns). The
committed functional constraints take the period from the Tcl or environment variable
CORE_PERIOD, 11.764 unless it is set, and every bound that counts in core periods follows it. The
setup uncertainty of clk_core is 0.353 ns at both grades. The resolved files give each grade
apart. The chip must hold the minimum reset lengths of the grade it runs (see the interface
specification); the input's repeat bound is the same at both grades.

The committed constraints give a reason beside each exception. They read the sign-off
installation's helper (/opt/signoff/sdc.tcl) for port delays that count from the mean clock
arrival at the registers. A tool without that helper reads the resolved files, in which every
such delay names its reference pin and no comment is left.

The scan description is made by scripts/scan_description.py from the final DEF and the scan
shift constraints. It gives each chain's ports, length, clock domain and flops in order from
scan_in to scan_out, and the shift protocol. ``make scan-shift`` checks it against the final
netlist and the stitching record, and shifts through every chain with its lengths.

Views written twice from one database are identical byte for byte. The layout tool puts no
date into the DEF, netlist, LEF, Liberty or SPEF, the resolved constraints are written without
a time stamp, and the GDS merge leaves out the GDS time stamps. The LEF, Liberty, SPEF and
resolved constraints name the layout tool's version, and release.json names the source commit,
so these change with the tool or the checkout even where the layout does not.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V. The SRAMs' VDD! and VDDARRAY! pins are
joined to VDD inside the block and their VSS! pins to VSS.

=========== ============== ============== ===================================================
Pin         Layer          Width          Centre lines (um from the die's west edge)
=========== ============== ============== ===================================================
VDD         TopMetal1      6.0 um         71.56 + 75.6 k, k = 0 to 29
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
adds to it. Sign-off's static drop on the layout that is handed over, with the activity of the
workload run and the feeds above, is 0.092% on VDD and 0.034% on VSS at 85 MHz (run 0024).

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
clk_core    11.764, 10.0 2.289 / 1.454 / 0.983     root gate beside the pin, trunk along the
                                                   central channel
clk_fft     14.153       2.226 / 1.387 / 0.920     root gate beside the pin
clk_apb     20.0         2.232 / 1.395 / 0.940     tree from the pin
=========== ============ ========================= ===========================================

The latencies are the mean arrival at the registers, from the clock pin and through the root
gate, on the layout of release 1.3 that is handed over, with sign-off's parasitics of each corner
(``make clock-latency`` in run 0024). Every tree is padded to the latest gated tree of the
engine, so the three means lie within 0.063 ns of each other at the slow corner. The timing
views carry the same delays, so the chip's tree is balanced against them. The latest register is
reached at 2.424 ns at the slow corner, within the insertion delay of 2.7 ns that the
specification allows the block (``make clock-tree``, run 0024).

The SRAM clock pins are taken from the tree ahead of the registers to meet the SRAMs' input
hold. The balance aims the bank SRAMs 0.35 ns and the FIFO SRAMs' clk_core pins 0.25 ns before
the latest register tree of clk_core, and the bank capture registers 0.1 ns after it. In run 0024
the bank SRAMs' clock pins are reached at 1.927 to 1.972 ns and the FIFO SRAMs' clk_core pins at
2.005 to 2.074 ns at the slow corner, against the clk_core mean of 2.289 ns. On clk_fft the FIFO
SRAMs' pins are reached at 2.083 to 2.102 ns against the clk_fft mean of 2.226 ns.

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

The block is filled on the layers that it owns, and its abstract obstructs Metal1 to TopMetal1
over the whole outline, so the chip's own fill must stay outside it and on TopMetal2.
flow/fill.py adds the fill to the merged GDS
(gowanda_rfc.merged.gds) and writes the hand-off GDS, in about four minutes. Every fill shape
lies in the top cell gowanda_rfc, on the kit's filler datatype 22 and on the 5 nm grid. No fill
is placed in the PLL keep-out, on TopMetal2, or on Metal1 to Metal4 inside an SRAM outline.
Activ and GatPoly fill lie only outside the standard cell and SRAM outlines, 1.2 um clear of
them.

=========== ============================= ============== ============== ==========================
Layer       Shapes (um)                   Space to drawn Space between  Kit's rules
=========== ============================= ============== ============== ==========================
Activ       4.9 square, then 1.6 square   1.2 to cells   0.45           AFil.a to AFil.e
GatPoly     2.0 x 1.0                     1.1 to Activ   0.8            GFil.a to GFil.f
Metal1-4    5.0 square, 2.0 x 5.0 and     0.43           0.43           MnFil.a1, a2, b, c
            1.0 x 5.0 bars along the
            routing direction, then
            across, 2.0 and 1.0 squares
Metal5      3.0 square at 4.2 pitch,      0.43           0.43           M5Fil.a1, a2, b, c
            then bars and 1.0 squares
TopMetal1   5.0 x 10.0                    3.05           3.05           TM1Fil.a to TM1Fil.c
=========== ============================= ============== ============== ==========================

Metal5 is filled more sparsely than the lower layers because most of it is free: the same
pattern as Metal1 would take it over the 60% global maximum.

Keep-out of clock nets and SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill keeps 1.0 um from every wire of a clock net on the wire's own layer and 0.5 um on the
layers above and below it, Activ and GatPoly keeping 1.0 um from clock wires on Metal1.
flow/fill_nets.tcl lists these nets from the final DEF: the timer's clock network and every net
that the tree builder marked as a clock (1,743 nets on the layout of run 0024). It also
lists every net on an input pin of an SRAM (1,256 nets), which keeps only the drawn spacing of 0.43 um.

Sign-off extracts the routed database, not the GDS, so its parasitics do not include fill. The
fast-corner hold margin (0.038 ns at release 1.0, run 0013) has to absorb what fill adds to the
clock branches. The sidewall coupling between a wire and a fill edge at distance s is about
e0 er t / s, with the metal thickness t of 0.45 um and er of about 4.1:

======== ==============
s (um)   Per side
======== ==============
0.43     0.038 fF/um
1.0      0.016 fF/um
2.0      0.008 fF/um
======== ==============

With fill at the kit's spacing on the layout of release 1.0, 18.6 mm of the block's 88.2 mm of
clock wiring would have had fill within 0.5 um, and the worst clock net (clknet_1_0_0__00619_)
353 um of wire within 1 um. That adds about 13 fF to one branch, 3 ps behind an sg13g2_buf_8
and 12 ps behind an sg13g2_buf_2 at the fast corner (0.22 and 0.89 ns/pF), and a launch and
capture pair whose branches split over two or three such nets can lose a third of the hold
margin. At 1.0 um the coupling is about 40% of that at 0.43 um, a few picoseconds on such a
branch. The layers above and below lie about 0.55 um away, so a fill edge 0.5 um to the side of
a wire on them is about 0.75 um or more from it.

The SRAM input nets keep only the drawn spacing, at which fill couples 0.038 fF/um per side.
The flow repairs the paths into the SRAMs with 0.1 ns more hold margin than the other paths,
which covers that coupling. The margin is a hold uncertainty on the SRAM clock pins in the flow
alone, and the delivered constraints are unchanged. Since release 1.3 a last hold repair on the
detailed routes (stage 12_route_hold), extracted as sign-off extracts them, holds every path, the
SRAM inputs included, to 0.07 ns at the fast corner with the constraints' uncertainty; the extra
0.1 ns applies to the repairs on estimated wires before it.

Until release 1.1 both kinds of net kept 2.0 um on all three layers. The gated clock trees of
release 1.2 add clock wiring, and with that keep-out Metal2 reached 34.95% on the 1.2 layout,
under the kit's global minimum of 35%. On the same layout the Metal2 fill is 181,000 um2 with
the old keep-out and 197,550 um2 with the new one.

Densities
~~~~~~~~~

scripts/density.py reads the kit's density values and judges each filled layer over the die and
in every 800 um window stepped by 400 um, with the last row and column of windows on the die's
top and right edges, as the kit's density deck places them. ``make density`` runs it on the
filled GDS, and ``make density-bad`` on the merged GDS without fill, which must fail. The table
gives the figures of the layout that is handed over (run 0024; the column without fill is
scripts/density.py on its merged GDS).

=========== ================= ================= ================ ===========================
Layer       Without fill      With fill         Lowest window    Kit's range (global, local)
=========== ================= ================= ================ ===========================
Activ       32.4%             35.5%             29.6%            35-55%, 25-65%
GatPoly     17.9%             17.9%             -                at least 15%
Metal1      34.0%             37.3%             30.3%            35-60%, 25-75%
Metal2      30.1%             33.6%             24.7%            35-60%, 25-75%
Metal3      34.1%             37.6%             28.1%            35-60%, 25-75%
Metal4      36.2%             41.9%             32.4%            35-60%, 25-75%
Metal5      16.4%             51.7%             40.6%            35-60%, 25-75%
TopMetal1   15.3%             41.6%             -                25-70%
TopMetal2   0%                0%                -                the chip's
=========== ================= ================= ================ ===========================

Metal2 misses the kit's global minimum on this layout, and its window at (1525, 0) the local
one, so the GDS must not go to the chip until that is settled (``signoff/pending`` gives the
attempts). The SRAMs, two thirds of the die, hold about 39% Metal2 of their own. Over the rows,
which the detailed placer finds 89% used, the routes and the spacing to every wire leave few
gaps of the filler's 1.0 um minimum width, and the detailed placer takes no site under a Metal2
supply strap, so straps over the rows cannot be added on this outline. The clock trees' keep-out
is narrower than in release 1.1 for the same reason (see above).

Metal5 and TopMetal1 are filled over the SRAMs, whose layouts end at Metal4, as the block's own
straps on those layers are. Without fill Metal5 reaches only 16.4% and TopMetal1
15.3%, under their global minima of 35% and 25%.

The kit's density deck on the filled GDS passes every rule but TM2.c, the 25% global minimum of
TopMetal2, which only the chip's straps and fill can meet. Sign-off therefore runs without the
density rules ([decks] density is left off), and scripts/density.py judges the block's layers.

``make fill-check`` holds the filled GDS to the rules of this section: no fill within the
keep-out of a clock net on the layers named above, none in the PLL keep-out, on TopMetal2 or
below the top cell, no Activ or GatPoly over a cell, and none over an SRAM below Metal5.
``make fill-check-bad`` breaks each rule once in a copy of the filled GDS.

Engineering changes
-------------------

A change after the release is made on the routed database, so that every cell stays where it
was signed off. The flow's last layout stage, 14_eco, reads the routed database with its filler
cells (13_final.odb), applies the committed change list ``eco/changes.json`` and writes the final
DEF, netlists and parasitics, from which the GDS and the views follow. The list's format is
given in ``eco/README.rst``. A change is made on release 1.3, which is the routed database with
the empty list ``eco/release-1.3.json`` and whose final DEF equals the routed one.
``eco/changes.json`` is empty as well. Release 1.1 was the routed database of release 1.0 with
the list of its change, described in the design plan under *Release 1.1*.

A functional change is made by metal alone. It reconnects revision ties, spare cells
(``spare_*``) and existing pins, and the change list sets ``metal_only``, which refuses any
change to a cell. A timing change may resize a cell or insert a buffer, and then changes the
base layers, so it is only made before masks are made. In both cases only the nets whose pins
changed, and those of cells that were added, resized or moved aside, are routed again.

The procedure for a change is:

#. Write the RTL change as a patch against the repository in ``eco/``. The frozen RTL stays as
   it is, and make applies the patch to a copy of ``rtl/``.
#. Build the released layout with ``make final`` and write the change list, with pin and net
   names from its final netlist and a reason for each change. A spare flop that is taken into
   use is not scanned, and the record of the change must say so. The same list must move its
   reset input from the tie-high cell to a reset net of its domain, and recovery and removal
   are checked again. The list check refuses a list that connects any other pin of a spare flop
   and leaves RESET_B on its tie, and the stage refuses a new reset net that is a tie or that
   resets no register clocked from the flop's clock port.
#. Run the list as a flow variant of its own beside the release (an ``eco_variant`` line in
   ``flow/route.mk``), and run the checks below on it: the base layers against the released GDS
   for a metal-only change, and the equivalence check against the patched RTL and against the
   RTL as released, which must fail.
#. Commit the patch and the list as ``eco/changes.json``, then run ``make final``, ``make
   views`` and ``make signoff``. Sign-off's function, rtl and equivalence checks must judge the
   patched RTL, with the same limits, and its [frozen] table starts from the routed DEF of the
   release. For release 1.1 the configuration named a patched copy of ``rtl/`` and a golden
   netlist, the release's synthesis with the change made in gates, because a fresh synthesis of
   the patched RTL restructured the multipliers' registers and sign-off's equivalence check left
   27 of them undecided against it. The targets that built both (``make release-rtl`` and
   ``make release-golden``) stand in the tree of the tag release-1.1. Compare the new scan
   description with the release's (its SHA-256 stands in the release record) and list every
   difference in the record of the change.

The checks of the stage are run by ``make eco-checks``:

============================ ===================================================================
Target                       Check
============================ ===================================================================
eco-unchanged                with the empty list of release 1.3, the final DEF equals 13_final.def
eco-unchanged-bad            a copy of 13_final.def with one SRAM moved by a site must differ
eco-release                  the GDS and netlist of release 1.3, built with the empty list, have
                             the SHA-256 of the release record (``eco/release-1.3.sha256``)
eco-release-bad              those of a resize (tests/cases/eco/resize.json) must not
eco-base-layers              the change list leaves every layer below Metal1 of the GDS as in
                             release 1.3
eco-base-layers-bad          a resize must change them
eco-metal-only-bad           a metal-only list with a resize must be refused
eco-names-bad                lists that name a missing instance, pin, net or master must be
                             refused by the stage before any edit
eco-spare-reset-bad          a spare flop taken into use with its reset on the tie must be
                             refused by the list check; the stage must accept a clk_apb reset
                             net for a clk_apb spare flop and refuse a clk_core reset net and a
                             tie (tests/cases/eco/spare_flop_reset_kept.json, and a list that
                             tests/cases/eco/spare_reset_case.py writes from the layout, since
                             the reset nets have made-up names)
eco-equivalence              the final netlist equals the RTL of ``rtl/``, proved in two steps:
                             ``rtl/`` against the synthesis netlist, and that netlist against the
                             final one (in one step the proof left engine points undecided)
eco-equivalence-bad          the same netlist against ``rtl/`` with ``eco/release-1.1.patch``
                             taken out, whose counters wrap, must fail
eco-equivalence-layout-bad   a final netlist with the input of one register (force_bypass) tied
                             to 0 must fail the second step
============================ ===================================================================

The base layers are every layer of the GDS outside the metal stack (Metal1 to TopMetal2, their
vias, MIM and Passiv), compared by an XOR of the flattened shapes. On this block they are Activ
and GatPoly with their fill, Cont, pSD, NWell, DigiBnd, SRAM, Recog, prBoundary and TEXT, whose
labels are not compared. Each variant is filled as the release is before the comparison.

A list names pins and nets of one layout, so it must be written again whenever the block is
laid out anew. The list of release 1.1 holds only for the 1.0 layout and stands in the tree of
the tag release-1.1.

Releases
--------

Each release is tagged in the repository.

=========== ============= ======== ============== ==================================================
Release     Tag           Commit   Sign-off runs  Content
=========== ============= ======== ============== ==================================================
1.0         release-1.0   53e8e63  0013, 0014     the routed database with an empty change list
1.1         release-1.1   8419302  0015, 0016     the same database with the change list of its
                                                  tag, made by metal alone: OVERFLOW_COUNT and
                                                  BYPASS_COUNT saturate at 0xFFFF and the revision
                                                  byte is 0x02
=========== ============= ======== ============== ==================================================

A release is built from a clean checkout of its tag by ``make views``, then signed off by ``make
signoff`` and by the release run ``signoff run signoff/gowanda_rfc.toml --release --out
build/signoff_release``. At the default 8 threads ``make signoff`` took 70 minutes from an
empty build folder in run 0024, with the layout, both grades and the own checks, and the release
run of release 1.0 took half an hour (run 0014). The hand-off is
written to ``build/handoff``, and the records of runs 0014 and 0015 list its files with their
sizes and SHA-256. The LEF and the constraints of 1.1 equal those of 1.0.

Releases 1.0 and 1.1 are no longer built from the current tree, only from their tags
(release-1.0 or release-1.1)::

    git checkout release-1.1
    make views

The RTL of release 1.1 is the RTL of 1.0 with ``eco/release-1.1.patch``, which ``make
release-rtl`` at the tag release-1.1 writes to ``build/release``. Sign-off of 1.1 judged it in
its function, rtl and equivalence checks. The change and its reason are given in the design plan
under *Release 1.1*, and the record of run 0015 lists the spare cells that it used.

A checkout of release 1.1 also builds the layout of 1.0 (``make
build/flow/eco/release_1_0/final/gowanda_rfc.gds``), and ``make eco-release-1.0`` shows its GDS
and netlist equal to the release record. The full hand-off of 1.0 and its sign-off as released
need a checkout of release-1.0.

The commits from 8419302 to 46a12de change documents and comments, the density report's
precision, the release 1.0 check (which now compares the netlist too) and the reasons in the
change list. None of them reaches the layout of release 1.1.

Release 1.2 is a new layout of every layer with the function, register map and ports of 1.1,
on its outline, macro places, pins, pin order and supply grid (see the design plan under
*Release 1.2*). It is built from the current tree with the empty list ``eco/release-1.2.json``,
and its GDS and netlist checksums are in ``eco/release-1.2.sha256``. The ID register reads
0x52464302 as in 1.1, so the release record, not the register, tells the two layouts apart.

Release 1.3 is a new layout of every layer with the register map and ports of 1.2, signed off
at both speed grades of clk_core, on the outline, macro places, pins, pin order and supply grid
of 1.2 (see the design plan under *Speed grade*). Its function is that of 1.2 with two mends
after domain resets: a window access issues only once the sequencer's request synchronizers have
settled after a core reset, so it cannot overtake a restarted state clear, and the register bank
loads no configuration set during an APB reset, so the reset values cross once. It is built from
the current tree with the empty list ``eco/release-1.3.json``, and its GDS and netlist checksums
are in ``eco/release-1.3.sha256``. A clean checkout of the commit of tag release-1.2 built the
GDS and netlist of ``eco/release-1.2.sha256`` again (run 0021). The ID register reads 0x52464302
as in 1.1 and 1.2, since the register map and the documented behaviour are unchanged: every
testbench run at 85 MHz gives the words, register reads and interrupts of release 1.2 with the
two mends in the same cycles. The chip must hold the minimum reset lengths of the grade it
runs.
