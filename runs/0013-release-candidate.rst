Release candidate sign-off
==========================

This run signs off commit 53e8e63, the release candidate of 1.0. Since run 0012 the RTL and the
flow's layout stages are unchanged. The commits in between add the spare flop reset rule to the
ECO stage, a unit bench of the domain resets, a proof for one surviving mutant and a window test
that catches the other. ``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of
53e8e63 in an empty build folder (58 minutes with the project's own checks)::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all): rtl/rfc_sync.sv:13: u_clkrst.u_core_reset_sync.stage2 is never reset
            note: survivor 92 (control): rtl/rfc_fifo_out.sv:166: u_fifo_out.skid_valid is never reset
            note: survivor 97 (control): rtl/rfc_fifo_out.sv:91: u_fifo_out.out_room_core is never reset
    PASS  slack        42 of 42 items passed
    PASS  lvs          12 of 12 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 2894 s
            note: density was not checked
    PASS  goals        3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gowanda_rfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The renewed ``runs/signoff.csv`` equals the committed one line for line, so every recorded figure
is the same as in run 0012, and the layout is the same: the routed DEF of this build has the
same MD5 as run 0012's. The own checks passed in the same call, with the same figures as run
0012 (stress on the RTL and the final netlist, scan shift with the description, the four-state
check, insertion and skew, recovery and removal, pulse width, utilization, the three mutant
proofs, eco-unchanged, density and fill-check).

Mutant survivors
----------------

Run 0012 left two survivors in the drawn set. This run leaves one.

Mutant 19 (``pend_tone[97]`` stuck at 0 in the window match, tone bit 9 of table entry 8) is
caught by the window run. The window test now sends reads and writes into a chain of two
updates of one line and tone that wait behind the issue hold, with the window command swept over
0 to 17 clk_apb cycles after the release and four line-tone pairs that give every tone bit both
values. From the crossing delays in the plan, the bench bounds where each access lands and
checks its order against both updates wherever the bounds decide it (64 of 72 accesses). The
mutant lets a read pass the update in entry 8, and the bench fails on the first chain read
(``make bench-window-mutant-bad``). The window run takes about 0.2 s more in Verilator.

Mutant 13 (the second stage of the core reset synchronizer without its reset) cannot be seen at
any port. While the core power-on reset is asserted, the first stage is held at 0, and the power-on
reset stays asserted for two clk_core edges after rst_por_n rises, so the second stage takes 0 at
the first of them. The output register is held in reset meanwhile. ``make mutant-proofs`` now
proves the mutant equal to the design at every output of rfc_clkrst, with free inputs, from reset
and in functional mode. The induction holds every register equal except that stage, which may
differ only while the core power-on reset is asserted and the first stage is 0 (1 s). The same
miter fails at step 6 on a visible mutant whose second stage resets to 1. A first attempt to
catch mutant 13 with a bench was run and did not catch it, for the reason above. The unit bench
written for it (``make unit-clkrst-reset``) stays, since it checks every domain reset against
the plan's edge counts with the clocks running and stopped, and it fails on the visible mutant.

Spare flop reset rule
---------------------

Review finding E-3 is now enforced. ``flow/eco_changes.py`` refuses a list that connects the D, Q
or CLK pin of a spare flop and leaves its RESET_B on the tie, and the ECO stage refuses a new
reset net that is a tie or resets no register clocked from the flop's clock port. ``make
eco-spare-reset-bad`` on the routed database: the list check refused a spare flop taken into use
with its reset on the tie, and the stage accepted a clk_apb reset net for a clk_apb spare flop
and refused a clk_core power-on reset net and a tie.

Other checks
------------

``make unit unit-bad`` passed on the working tree (the new clkrst_reset_tb: 4 rst_por_n pulses
with running and 4 with stopped clocks, 4 pulses on each domain port, 3,095 checks). CI (``.ci/run``
with an empty HOME) passed on a clean clone of 53e8e63 in 269 s. ``make eco-checks`` ran on a
build of the same content (see run 0014).
