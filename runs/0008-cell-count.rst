Cell count at the planned size
==============================

The first synthesis (run 0000) gave 24,261 cells at MULT_COUNT 8, 22% under the estimate of
about 31,000, because the engine implemented only the eight-multiplier schedule. The engine is
now built from groups of four single-stage multipliers, so MULT_COUNT 8 (two groups, one update
every two cycles) and 12 (three groups, three updates in four cycles) build from the same RTL.
Values 9 to 11 do not fall on whole groups and were left out (see *Update arithmetic*,
*MULT_COUNT*). ``make cell-count`` synthesized both values of the RTL at commit 870eacd and the
clear-start change that followed it, with the same settings (slow-corner Liberty, register
names kept, late cell derate 1.10)::

    MULT_COUNT    cells   no_buf   flops   area_um2 engine_flops  vs_31000
             8    24341    23620    4634     413531         2609    -21.5%
            12    29810    28838    4759     469614         2734     -3.8%
    nearest to 31,000 cells: MULT_COUNT 12

MULT_COUNT 12 is the default. Its count lies 3.8% under the estimate, and the plan now gives
29,810 cells as the planned size. The four added multipliers serve the function, since they
raise the update rate from 42.5 to 63.75 M/s for streams whose lines rotate.

Pipeline for 85 MHz
-------------------

The old engine was pipelined for a faster clock than its own: two stages in each multiplier, a
three-stage reciprocal, and a worst stage of 3.7 ns in the 11.764 ns period. The new stage
boundaries put a whole 16 by 16 multiplication with its operand select in one cycle and the
reciprocal in two. Timed without wires or derate at the slow corner on the synthesized engine,
the latest arrivals are 7.4 to 7.6 ns into the multiplier product registers, 7.6 ns into the
commit register's state word, 7.3 ns into v and 7.1 to 7.3 ns into the weight sums. Synthesis
trades time to spare for area, so these figures follow the period rather than the logic's
least delay. The placed and routed layout of the same RTL met the core clock by 2.2 ns in the
flow's own timing (run 0009), which covers uncertainty, OCV, scan and the clock tree.

=================================== ================= =================
Quantity                            Before (run 0000) After
=================================== ================= =================
MULT_COUNT                          8                 12
Engine depth, issue to commit       21 cycles         15 cycles
Pop to commit register, at most     28 cycles         19 cycles
Engine flip-flops                   3,678             2,734
Flip-flops                          5,732             4,759
Cells                               24,261            29,810
Standard-cell area                  457,842 um2       469,614 um2
Latency bound (plan)                536.8 ns          430.9 ns
FIGURE latency_max_ns (workload)    438.7             368
FIGURE updates_per_us (drain)       42.504            63.748
=================================== ================= =================

The workload figures come from the testbench's workload run in ``signoff run --only
design,bench`` on the new RTL. Not run here: a synthesis of 9 to 11, which the RTL refuses.
