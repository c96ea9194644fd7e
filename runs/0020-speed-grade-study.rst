Timing of release 1.2 at 85 and 100 MHz
=======================================

Release 1.2 met setup at 85 MHz by +0.186 ns (run 0018), 0.70 ns less than release 1.1 (+0.884
ns, run 0015), with 11% more wire. This run finds which paths limit the block, why they moved,
and what a 100 MHz grade of clk_core (10.000 ns) needs. Its conclusions are the section *Speed
grade* of the design plan.

What was run
------------

``make timing-study`` ran on the routed layout of release 1.2 (the clean clone of 5319a5f of run
0018) with sign-off's slow-corner parasitics of that run, once with CORE_PERIOD at 11.764 and once
at 10.0. The functional SDC takes the clk_core period from that variable, and every bound counted
in core periods follows it. scripts/timing_study.tcl lists every setup endpoint with less than 2.5
ns of slack, with the cell and wire parts of its data path after the launch pin, and
scripts/timing_study.py sorts them into groups. For the comparison with release 1.1 both layouts
were also timed on the flow's own parasitics (no sign-off extraction of release 1.1 was kept).
scripts/wire_by_unit.py sums the routed wire of both DEFs by net class, and
scripts/engine_stages.py maps every engine stage register to its stage and draws it.

Groups at both periods
----------------------

::

    group                          11.764    10.000  fails    cell    wire  worst path
    bank read                       0.825    -0.939    256   0.714   0.047  u_bank0.u_sram.u_sram/A_DOUT[2] -> u_bank0.read_data[2]
    FIFO SRAM reads                  >2.5     1.451      0   0.960   0.067  u_fifo_in.u_fifo_in_hi.u_sram/B_DOUT[0] -> u_fifo_in.buffer[2][32]
    ports                           2.069     2.069      0   5.505   0.058  apb_penable -> u_regs.apb_prdata[19]
    engine multipliers              0.185    -1.579     85   9.899   0.208  u_engine.weight[107] -> u_engine.g_group[2].g_mult[2].u_mult.product[30]
    engine stage to stage           0.940    -0.824     41   9.432   0.097  u_engine.group[22] -> u_engine.smooth_diff[24]
    sequencer to engine             1.681    -0.083      2   8.348   0.435  u_sequencer.engine_lambda_shift[3] -> u_engine.recip_in[48]
    engine to sequencer and FIFOs   2.325     0.561      0   7.785   0.257  u_engine.commit_valid -> u_sequencer.tones_per_symbol[10]
    other                            >2.5     2.340      0   6.003   0.081  u_sequencer.read_stage2 -> u_sequencer.win_done_rdata[46]
    endpoints below 0: 384 of 1009 listed below 2.5 ns

No clock gate enable, crossing bound or SRAM input path came within 2.5 ns at either period. The
worst paths at 10 ns, with the cell and wire delay after the launch pin:

============================================ ======= ====== ====== =====================================================
Path                                          Slack   Cell   Wire  Cause
============================================ ======= ====== ====== =====================================================
weight[107] to a product of group 2           -1.579  9.899  0.208 operand select and 16 x 16 product in one cycle; the
                                                                   weight bit drives all twelve multipliers through a
                                                                   buf_1 (1.08 ns on 205 fF)
u_bank0 A_DOUT[2] to its capture register     -0.939  0.714  0.047 9.48 ns clock to output; a repair buffer and a
                                                                   flop 0.54 ns setup at 0.89 ns slew
out_estimate[71] to a product of group 2      -0.840  8.753  0.136 operand select and product
common_mode[22] to a product of group 2       -0.803  9.228  0.221 operand select and product
group[22] to smooth_diff[24]                  -0.824  9.432  0.097 the group tag decodes the product select of 32 bits
lambda_shift[3] to recip_in[48]               -0.083  8.348  0.436 350 um from the sequencer to the engine
============================================ ======= ====== ====== =====================================================

The bank read is one cycle in release 1.2. The SRAM clock arrives at 2.202 ns and the capture
register's at 2.327 ns after the derates, so of the tree's 0.25 ns lead 0.125 ns remain; the
SRAM's 9.48 ns, 0.353 ns of uncertainty and a good setup of about 0.25 ns leave no room for the
wire at 10 ns even with the capture register at the pin edge. The plan makes it a two-cycle path.

Why release 1.2 lost 0.70 ns
----------------------------

The worst path is the same in both releases, a weight register of cycle 6 into a product
register. On the flow's parasitics (release 1.1 +1.171, release 1.2 +0.644 ns):

====================== ============== ============== =======================================
Part of the path        Release 1.1    Release 1.2    Cause
====================== ============== ============== =======================================
launch clock            1.942          2.337          stage gate in the launch branch
capture clock           1.753          2.105          multiplier group gate in the capture branch
data path               9.798          10.279         weight fanout: rebuffer buf_1 1.04 ns
                                                      (inv_1, 0.38 ns, in release 1.1)
slack                   +1.171         +0.644
====================== ============== ============== =======================================

The gates move the capture 0.04 ns earlier against the launch, and the data path is 0.48 ns
longer. Sign-off's extraction reads release 1.2 0.46 ns slower than the flow (+0.186) and release
1.1 0.29 ns slower (+0.884), 0.17 ns more, on the longer nets.

Routed wire by net class, in um (``scripts/wire_by_unit.py``):

============================== =========== =========== =========
Nets                           Release 1.1 Release 1.2 Change
============================== =========== =========== =========
gates and buffers only         1,079,976   1,059,613   -20,363
engine registers and gates     499,678     640,503     +140,825
between units                  185,398     190,363     +4,965
clock tree                     92,015      155,878     +63,863
SRAM pins                      88,879      123,531     +34,652
all others                     341,936     367,546     +25,610
total                          2,287,882   2,537,434   +249,552
============================== =========== =========== =========

The engine's nets grew by 28% and the clock tree by 69%. The stage gates are cloned at every
trunk leaf, so each stage's enable runs the channel (2.5 to 2.9 mm nets such as the enable of
stage 10), and the registers of every stage lie spread over the channel in both releases. In
release 1.2 the stages 9 to 14 also fill the strips beside the input and output FIFOs:

::

         stage registers   x min   x max   y min   y max      (release 1.2, um)
             3       129     183    1945     484     869
             6       129     171    2173     378     877
             9       189     162    1893     314    1130
            12       199     162    1610      30    1319
            14       119     162    1635      19    1342
   multipliers       384     632    2219     646     885

.. image:: ../doc/engine-stages-1.2.png
   :width: 600

Engine stage registers of release 1.2 over the macros (grey blocks): stages 1-2 red, 3-4
orange, 5-6 yellow, 7-8 green, 9-10 cyan, 11-12 blue, 13-15 purple, product registers grey.
doc/engine-stages-1.1.png shows release 1.1 the same way. The 900 um net of run 0018
(``p_new_frac`` between stages 9 and 14) is a hop between two such clusters.

What follows
------------

The plan's *Speed grade* section budgets each group at 10 ns: the bank read becomes a two-cycle
path, the multipliers take registered operands, product selects use one-hot stage tags, one
engine cycle is added before the commit, and the engine is placed along the channel in the order
of its data flow. Not run here: the fast corner (hold does not depend on the period), and any
path above 2.5 ns of slack.
