=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was worked through a concrete case, accepted, and fixed in the plan. A second round of cases, found by reading the plan and the requirements, follows as R2-1 to R2-5. The floorplan was changed after the first placement, and that change was reviewed in the same way, as F-1 to F-4. The change to groups of four single-stage multipliers, three issues in four cycles at MULT_COUNT 12 and an engine depth of 15 was reviewed before its RTL in the same way, from the requirements and the changed sections alone, as N-1 to N-5. That review worked the schedule, the bank conflicts, the interlock with three operations in flight, window accesses and clear steps, stops and resets with an operation in every stage, and rules R2-1 to R2-5, DR-03, DR-06 and DR-07 through the new timing, and found no fault in the schedule itself. The plan for the revision ties, spare cells, the ECO stage, fill and the scan hand-off was reviewed before its scripts in the same way, as E-1 to E-10, working a change that needs a flop of another domain, a spare flop's effect on the trees, fill beside a clock net at the fast corner, revision changes read through APB and the scan description after a change. The plan of release 1.1 (saturating counters, revision 0x02, made by metal alone) was reviewed before its change list from the requirements, the specification and the change alone, as C-1 to C-5. It worked each counter at 0xFFFE and 0xFFFF with an event on the patched RTL and on the 1.0 netlist with the planned moves, the Gray copy at saturation, the overflow toggle after saturation, each reset while saturated, the other loads of every moved net, and the new wires' length, antenna ratio and slack at both corners from the 1.0 parasitics. The power plan of release 1.2 (clock gates for every engine stage and multiplier group) was reviewed before its RTL in the same way, from the requirements, the specification and the plan's changed sections alone, as P-1 to P-5. It worked a gated stage across a clk_core stop and restart, each domain reset with a gate closed, scan shift through every gated register, the gating checks' setup at the slow corner and hold at the fast corner, a window access and a clear step on an idle engine, the pulse rule at every new gate, the multiplier gate's enable list and the recovery estimate against the breakdown. The plan of release 1.3 (the 100 MHz grade: the bank read in two cycles, engine depth 17, registered multiplier operands) was reviewed before its RTL in the same way, from the requirements, the specification and the changed sections alone, as S-1 to S-4; that plan was withdrawn, and rows S-1 to S-4 belong to it. It worked the deeper pipeline against the interlock with the shortest symbols and all four lines at both grades, a window write and a clear step against an update in flight, a clk_core stop with the longer drain, each domain reset alone and each reset's minimum length at both grades, the latency at 85 MHz, the two-cycle bank read and its hold at both corners, and the pulse rule at 10 ns. The second plan of release 1.3 keeps the function and cycle timing of release 1.2 at both grades and reaches 10 ns by retiming inside the engine's stages and by a planned clock lead of the bank SRAMs over their capture registers. It was reviewed before its RTL by one reviewer from the requirements, the specification and its changed sections alone (the bank read and its lead, the retimed stages, the clock tree), as G-1 to G-7. It worked the skew and insertion arithmetic of the lead against the trees of release 1.2 on sign-off's parasitics, the balance run twice, the register-to-register budget with the kit's setup times, the owner prediction of the operand registers per multiplier and phase through stalls, gating, resets and scan, the one-hot tags, the cycle-12 term and the lambda register against configuration takes, the bank read at both corners and periods, the paths into the SRAMs, and the update rate at 100 MHz. The last column names the test or run that covers each finding and its state in this repository.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - The first floorplan did not fit: two banks side by side take 1569 um of a 2372 um core, the south row must start west of x = 453 um to clear the keep-out, and neither FIFO pair fitted where it was placed.
     - Arrangement drawn to scale: bank rows flush north-east and south, output FIFO pair turned a quarter round west of the south row, input pair in the north-west under a north strip. Cell area budgeted by region.
     - Floorplan script and its derivation in *Floorplan*; CI floorplan check; utilization by region in run 0002.
   * - DR-02
     - high
     - Short symbols at the fastest input: with 4 tones on one line the interlock passes about 4 words per 20 core cycles against 35.3 M/s arriving, so the input FIFO fills in about 28 us.
     - Minimum repeat distance stated as a bound on lines times tones per symbol. A word that finds the input FIFO full takes the bypass and is counted.
     - Testbench run symbols: 8 line-tone pairs (1 x 8, 2 x 4 and 4 x 2) at full rate with no overflow, then 6 with overflow, counters and every word checked.
   * - DR-03
     - high
     - A core reset 1 ns before a commit edge clears the commit-valid flop while the bank write still happens, so an update is lost or made twice.
     - One commit register drives every effect of a commit. Domain resets are asserted at a clock edge.
     - Testbench runs edges and crossing; the bank pipeline protocol model with a reset in the commit cycle.
   * - DR-04
     - high
     - rst_fft_n just before an edge clears tone_out_valid while the receiver still takes the word, which is then sent again.
     - Port output registers clear only at clock edges, and delivery is counted from the registered valid.
     - Testbench port-timing assertion in every run, with resets placed just before edges in run edges.
   * - DR-05
     - high
     - A core reset during a stop opens the gate enable asynchronously, giving a short pulse, and drops core_stop_ack under a high request.
     - Gate enable and acknowledge registers are retained and change only on ungated edges.
     - Testbench runs stress and stops; make stress-rtl and stress-netlist (run 0005); the FIFO protocol model; make pulse-width on the routed layout (runs 0007 and 0011).
   * - DR-06
     - high
     - A window write of enable 0 lands while an update of the same tone is in flight, and the update's commit writes enable 1 back.
     - Window accesses pass the interlock and enter the in-flight table.
     - Testbench run window (12 writes and 12 reads against updates in flight); the bank pipeline protocol model.
   * - DR-07
     - medium
     - After a clear every enable is 0, so no word would commit if commit meant a state write, and the input FIFO fills.
     - Every word commits through the commit register; enable and range gate only the bank write.
     - Testbench run window.
   * - DR-08
     - medium
     - No legal traffic backs up the input FIFO, so the update rate cannot be measured.
     - Issue hold stops the sequencer with the engine path open.
     - Testbench run workload: 63.748 updates per us over a line-rotating drain at MULT_COUNT 12.
   * - DR-09
     - medium
     - With a zero common-mode value P grows until its exponent wraps.
     - P saturates at a stated maximum.
     - Testbench run window.
   * - DR-10
     - medium
     - clk_fft stopped, then a core stop requested: the path state on the gated clock never closes, or a word enters the FIFO while clk_core is stopped.
     - Engine-path state on the ungated clk_fft, reset closed.
     - Testbench runs stops and stress; the FIFO protocol model.
   * - DR-11
     - medium
     - A window read accepted just before clk_core stops hangs the bus; an APB reset at a configuration load tears tones_per_symbol.
     - Window responder on the ungated clk_core answers with an error; configuration crosses by a request and acknowledge on retained holding registers.
     - Testbench run stops.
   * - DR-12
     - medium
     - clk_core from a north-west pin to the east end of the channel costs about 3.4 ns, over the 2.7 ns insertion cap.
     - clk_core pin at the west mouth of the central channel, root gate beside it, placed trunk along the channel.
     - make clock-tree: clk_core insertion 2.006 ns, skew 0.554 ns on sign-off's parasitics (run 0011).
   * - DR-13
     - medium
     - Macro input hold at the slow corner is about 1.0 ns on about 530 pins.
     - Macro clocks taken early within the skew limit, delay cells for the rest, counted in the area.
     - Sign-off slack at both corners (runs 0004 and 0006).
   * - DR-14
     - medium
     - The latency stages add to about 500 ns, not 430.
     - Stage table with one sampling period per crossing and a 28-cycle cap from FIFO read to commit.
     - Testbench run workload: 368 ns.
   * - DR-15
     - medium
     - The pulse-width check was a separate test, so no one run showed both stress results.
     - The stress run checks output words and gated pulse widths together.
     - make stress-rtl and stress-netlist (run 0005; 200 RTL and 55 netlist seeds in run 0007; 200 RTL and 30 netlist seeds on the MULT_COUNT 12 layout in run 0011).
   * - R2-1
     - high
     - Engine stages feeding the commit register clear at once while the commit register sees its reset two cycles later, so a half-cleared word commits.
     - Every domain register takes the reset whose assertion is synchronized to the domain clock.
     - Testbench run edges; sign-off's gate-level runs of every testbench run.
   * - R2-2
     - high
     - An asynchronous reset changes an SRAM read address inside the macro's setup and hold window.
     - SRAM addresses and enables on every port come from registers reset at a clock edge.
     - By construction; testbench runs edges and crossing.
   * - R2-3
     - high
     - An APB reset tears a window write or a configuration set while clk_core samples it.
     - Window and configuration holding registers are retained, loaded only with their handshake idle; a sent request finishes across an APB reset.
     - Testbench runs crossing and stops.
   * - R2-4
     - medium
     - Issue hold blocks both stops and can lock the APB bus through a held window access.
     - Hold blocks only tone issue, has its own synchronizer, and is ignored while either stop is requested.
     - Testbench run stops.
   * - R2-5
     - medium
     - A clear can be undone by an in-flight word, or left half done by a core reset.
     - Clear starts with the engine empty, blocks issue and window accesses, and restarts after a core reset.
     - Testbench run stops; the bank pipeline protocol model.
   * - F-1
     - high
     - At the synthesized cell area (457,842 um2) the 53% outline is 2317.92 x 1546.02 um. With the input FIFO pair unrotated, the only passage between the north strip and the central channel was a 22.5 um column, and global routing after placement overflowed on 11% of the die, 278% at the keep-out corner.
     - Input FIFO pair upright in the north-west with a 218 um channel open north and south, a 50 um gap to bank0, west pins between the FIFO pairs, south row moved east to widen the output channel, the column beside the keep-out blocked, root gates fixed beside their pins.
     - Runs 0001 and 0002; CI floorplan check.
   * - F-2
     - medium
     - Nothing holds the register bank near its pins, so clk_apb could span the die and a stock tree over 2.5 mm would spend about 3.4 ns against the 2.7 ns cap.
     - None in placement. The tree is measured at every layout instead.
     - Insertion and skew script: clk_apb insertion 1.84 ns and skew 0.06 ns at the slow corner (run 0004).
   * - F-3
     - low
     - The pocket above the keep-out now holds about 490 clk_core registers, where the plan placed no clk_core sink, so the trunk's last leaf reaches them.
     - The pocket is a hard placement blockage and holds no cell (run 0009). Release 1.3 opens it again, because its added registers no longer route without it (*Speed grade*, Layout), and the tree's east leaves reach its registers.
     - Insertion and skew script: clk_core insertion 2.006 ns and skew 0.554 ns at the slow corner on sign-off's parasitics (run 0011); release 1.3 in its run record.
   * - F-4
     - low
     - The floorplan document said Metal5 over the turned FIFOs stays free for signals, but their Metal4 supply stripes take via pads on Metal5 under each TopMetal1 strap, leaving about 45% of the tracks.
     - Document corrected.
     - Global-route congestion map over the FIFOs (run 0002).
   * - N-1
     - medium
     - The window section left out the bank-conflict rule for window reads. A window read chosen in phase 3 while the commit register will write its line in phase 0 meets the commit write, and the port serves the write, so the read returns an undefined word.
     - The window section states that a read waits while its bank read would meet a commit write.
     - Sequencer unit bench, a window read against a commit write of its line in phases 0 and 1.
   * - N-2
     - medium
     - At MULT_COUNT 12 a tone word can read the window's bank in the slot after a window read, so the capture register holds the tone's word one cycle after the window's word. Taken from the capture register in the cycle of win_done, the window returns the wrong tone.
     - The sequencer registers the capture register of the read's line together with win_done at the end of cycle 2 after issue, as the RTL already did. The plan now states it.
     - Sequencer unit bench, a window read followed in the next slot by a tone word of the same line and another tone.
   * - N-3
     - medium
     - A clear request that reaches the core between the stop controller's two drained edges lets a clear step issue at the last gated edge, so clk_core stops with an operation in flight and the clear unacknowledged.
     - A clear starts only once the sequencer's registered idle report is low, so the controller sees the path busy at the edge of the first step. Blocking the clear while a stop is pending instead, the first fix tried, hangs the stop, because a requested clear keeps the idle report low and blocks tone words.
     - Testbench run stops, the clear request placed on each drain edge.
   * - N-4
     - low
     - The rate table ignored the interlock. With 8 line-tone pairs, the bound, a stream of 2 lines and 4 tones in line order runs at 39.7 M/s at MULT_COUNT 12, under the stated floor of 42.5.
     - The plan gives the interlock limit, the 12 pairs that the peak needs, and 39.7 M/s as the worst order found at the bound, above the fastest input of 35.3 M/s.
     - Testbench run symbols at the bound of 8 pairs with no overflow.
   * - N-5
     - low
     - The latency table counted four cycles of slot wait where its own reasons add to three.
     - Pop to commit register is at most 19 core cycles, and the bound is 430.9 ns.
     - Workload run, FIGURE latency_max_ns.
   * - E-1
     - high
     - No spare flop ran on an ungated clock or sat by rfc_clkrst or the clk_core sides of the FIFOs. A fix that lengthens the quiet report by a clk_fft stage would have to use a gated clk_fft flop, which stops with clk_fft and leaves a later core stop unacknowledged.
     - Spare groups for each unit and clock: the FIFOs' clk_core sides, and three groups in rfc_clkrst with flops on the ungated clk_core, the ungated clk_fft and clk_apb.
     - Spare cell report of the layout stage (groups by region and clock, each flop's clock net); run 0012.
   * - E-2
     - high
     - Every group of a region started at the centre of the region's cells, about 1 mm from the ends of the bank rows, so a gate taken into use there would add about 0.65 ns at the slow corner.
     - Groups are spread over clusters of the region's cells, and every cell must lie within 250 um of a group with its clock.
     - Reach check of the spare cell stage, which fails above 250 um; run 0012.
   * - E-3
     - high
     - A spare flop taken into use kept its reset input tied high, so a domain reset would leave it stale, and the four-state check could see an unknown control output.
     - The change list checker refuses a change that uses a spare flop's output unless the same change moves its reset input to a domain reset. Recovery and removal are checked again after such a change.
     - ``make eco-spare-reset-bad``: the list check refuses a spare flop taken into use with its reset on the tie, and the stage accepts a clk_apb reset net for a clk_apb spare flop and refuses a clk_core reset net and a tie.
   * - E-4
     - high
     - Sign-off's extraction leaves out fill, and the clock keep-out had no distance and could not be drawn from a GDS without nets.
     - The clock nets' wires are taken from the routed database, and fill keeps 2 um from them on their layer and the layers above and below. The coupling left at that distance is estimated in the integration notes.
     - Fill stage with its keep-out check; density and DRC of the filled GDS in the release run.
   * - E-5
     - high
     - Fill was to go everywhere outside the cells, so it would have gone into the PLL keep-out and into the gaps inside the SRAMs, whose layouts carry no fill blockage.
     - No layer is filled inside the PLL keep-out, and Metal1 to Metal4 are not filled over a macro.
     - make fill-check (no fill in the keep-out, over a macro below Metal5, or within 2 um of a clock or SRAM input net) and its bad case.
   * - E-6
     - low
     - "The empty list leaves the routed DEF unchanged" did not say how it was compared.
     - With an empty list nothing is re-routed, and the DEF must equal the routed stage's line for line apart from the header.
     - make eco-unchanged and its bad case.
   * - E-7
     - low
     - Metal-only was enforced only on the change list.
     - The base layers of a metal-only change's GDS are compared with the release's.
     - make eco-metal-only (revision 0x01 to 0x02) and its bad case with a resize.
   * - E-8
     - low
     - Antenna repair adds a diode cell, which a metal-only change may not do, and a new wire to a spare flop's input may break the antenna rule.
     - Each spare group holds one antenna diode that a change can connect with metal.
     - Antenna check of sign-off after a change.
   * - E-9
     - low
     - After a change the scan check compared the database's description with its own netlist, never with the released description.
     - The procedure compares the new description with the release's and lists every difference in the change's record.
     - Procedure in the integration notes. Not run, since no change has been made.
   * - E-10
     - low
     - The tree builder does not connect an open clock pin, so left to it the spare flops would be unclocked.
     - The spare cell script connects each spare flop's clock pin to its region's clock net.
     - Spare cell report (clock net of each spare flop) and sign-off's clock checks.
   * - C-1
     - high
     - Both counts saturated, rst_apb_n pulsed at its minimum length, and a read taken in the first access cycle after it: the register bank's synchronized copies are reset by rst_apb_n, so OVERFLOW_COUNT reads 0 and only the reads after it 0xFFFF, while the new interface text said that rst_apb_n leaves the counters as they are. A 0 tells driver software that nothing overflowed.
     - The count in clk_fft is retained, as in release 1.0. The interface specification now states that both registers read 0 for up to four clk_apb cycles after rst_apb_n ends, until the count has crossed again, and the plan says so under *Engine path and bypass*. Making the copies retained would have moved 96 reset pins and was not needed.
     - Testbench run saturation: reads right after rst_apb_n and then until the count has crossed, on the patched RTL and on the final netlist (sign-off's bench and gatesim).
   * - C-2
     - medium
     - The plan still said that the revision is 0x01, that every overflow and bypass word increments its counter, and that the change list is empty at the release, so a bench written from the plan would expect the counters to keep counting.
     - The three statements now describe release 1.1.
     - The plan read again against the interface rows. No test.
   * - C-3
     - low
     - The change's new wires are longer than the spare reach suggests: eco_byp_full runs about 320 um between two groups, the new branches of u_input.overflow_count[15] and _25047_ about 210 and 190 um. Worst case antenna ratio on eco_byp_full is about 140 against 200.
     - The lengths are given in *Release 1.1*, and the stage's antenna report and the slack through the changed nets are read for the record. The spare diode is not used.
     - 14_eco antenna report and make eco-slack (slack of every endpoint of a changed net at both corners), in the record of the change.
   * - C-4
     - low
     - The plan's table described the moved loads as buffer inputs, while rebuffer2226 is an inverter, and named the overflow loads only as six buffer and inverter inputs.
     - The table names every moved pin.
     - List check of flow/eco_changes.py and make eco-equivalence, which proves the 1.1 netlist equal to the patched RTL and different from the 1.0 RTL.
   * - C-5
     - low
     - After the change the tie named gen_bit[0] drives ID bit 1 and the one named gen_bit[1] drives bit 0, so a later change that picks a tie by its name would take the wrong level.
     - *Identification* records the swap and says that a later change follows the load.
     - ID read of the registers and saturation runs (0x52464302) on the patched RTL and the final netlist.
   * - P-1
     - high
     - The plan named issue_valid both as the enable of the sequencer's issue register and as the enable of stage gate 1. Read either way, one use is a cycle off: either the issue register keeps an earlier operation's fields under a new valid bit, or stage 1 loads the previous operation.
     - The plan states that stage gate 1 is enabled by the engine's issue_valid input, the valid bit of the sequencer's issue register, so that the stage 1 registers load at the edge at which valid[1] rises, and that the issue register itself is not gated.
     - Engine unit bench: every gate output is compared edge by edge with the gate's due pulses, with operations 0 to 40 idle cycles apart (make unit-engine-8, unit-engine-12, and unit-engine-gating-bad on a gate that is always open); sign-off bench and gatesim.
   * - P-2
     - medium
     - A stage register now keeps a stale operation's fields after the stage empties. A reader outside the stage chain that takes a field without the stage's valid bit (commit enables, the window wait, the repeat interlock, seq_idle) would write a word twice or wait for ever on an idle engine.
     - The plan lists the readers: the commit register's bank and FIFO enables and its pop are valid[14] ANDed with the operation, and the sequencer and the banks use commit_op, commit_line and commit_tone only with commit_valid or a write enable. The sequencer's interlock and idle report use its own records, not the engine's stage registers.
     - Engine unit bench: one tone operation before and after 1,000 idle cycles on the same line and tone, and window writes and clear steps among the operations; sign-off bench window and stress runs.
   * - P-3
     - medium
     - Padding at a gate's clock pin only adds delay. With the gates on trunk leaves, their registers came last, so either the clk_core skew passes 0.500 ns or every other sink is padded towards the insertion limit of 2.7 ns.
     - The layout clones each engine gate for every trunk leaf near some of its registers, each clone fed by a tap on its leaf, and pads every gate's and tap's tree to the latest one. The derivation is in *Power*, under Clock tree.
     - make clock-tree on the routed database (skew and insertion delay per domain at both corners).
   * - P-4
     - low
     - The hold of a gating check is not assured by the gate's clock being early: the enable's register can sit at the early end of the skew, so the check can come out about -0.2 ns at the fast corner.
     - The plan states the condition and that hold repair treats the gating checks like any other hold check; the setup side has about 9 ns in hand.
     - Sign-off's slack check, which includes the clock gating checks, at the fast corner in both modes.
   * - P-5
     - low
     - The recovery estimate took 85% for the product registers and counted updates only, while a multiplier gate is open about three times as often as a stage gate, and the state clear after reset opens the same gates.
     - Figures corrected in *Power* (82% of the stage registers' power and 58% of the product registers', about 9 mW before any credit for the tree).
     - Sign-off's power check on the release 1.2 layout, with the per-group figures of scripts/power_breakdown.py in the run record.
   * - S-1
     - high
     - The state word reaches the capture register in cycle 3, but *State window* still took a window read's word at the end of cycle 2. A tone read of line 0 in cycle 0 and a window read of line 0 in cycle 2 return the tone read's word to WINDOW_RDATA.
     - A window read is done in cycle 3: the sequencer registers the capture register with win_done at the end of cycle 3 and keeps the read in flight until then.
     - Withdrawn with the depth-17 plan; its tests are in the history up to ac28669. It was covered by: Sequencer unit bench (make unit-seq-12, unit-seq-8): window reads into lines in rotation behind tone reads of the same bank, win_done one cycle later and its data against the bank at its read, with a copy that takes the word in cycle 2 shown to fail; sign-off bench window run.
   * - S-2
     - medium
     - "At least 8 active line and tone pairs" does not bound the repeat distance, because words may come in any line order. 4 lines of 2 tones with the line order reversed in every other symbol repeat one pair 2 words apart and sustain 22.7 M/s at 85 MHz (26.7 at 100 MHz, 28.4 in release 1.2) against 35.3 M/s arriving, so the input FIFO fills in about 41 us.
     - The bound is stated as a distance: every line and tone recurs at least 9 words after its previous word at 85 MHz and 8 at 100 MHz (*Interlock*, and the interface's table of requests that meet), and the latency bound is stated not to hold for closer repeats. 8 pairs in the same order in every symbol keep it.
     - Withdrawn with the depth-17 plan; its tests are in the history up to ac28669. It was covered by: make schedule-model: the worst of 2,000 random streams at that distance per grade, with the line order changed from symbol to symbol, must keep up with the fastest input (39.4 and 44.4 M/s); make schedule-model-bad must find a stream with a distance of 2 too slow. Sign-off bench symbols run (8 pairs in a fixed order, no overflow).
   * - S-3
     - medium
     - The read rule was worded by slot. Read literally, it also blocks the phase 0 slot two cycles after a phase 2 read, and a one-line stream then runs at 31.9 M/s at 85 MHz, below the fastest input.
     - The rule is stated by cycle: no read of a bank is presented in the cycle right after a cycle that presented a read of that bank.
     - Withdrawn with the depth-17 plan; its tests are in the history up to ac28669. It was covered by: Sequencer unit bench: a read at the edge after a read of the same bank fails it, and its exact-choice model takes the rule by cycle (one line 42.5 M/s, 8 pairs 37.8 M/s at MULT_COUNT 12); the assertion read_after_read in rfc_state_bank.
   * - S-4
     - low
     - Sections that the change left standing kept depth-15 values: a read in phase 2 never stalls (at depth 17 phases 1 and 2 stall, phase 0 never), a window wait of at most 18 cycles (a case of 19 was worked), the output FIFO threshold of 18 free entries in three places, the interlock's 7.48-word derivation, and D = 15 in *Update arithmetic*.
     - Every section now gives the depth-17 values: stalls in phases 1 and 2, the window wait, the threshold of 20, the interlock derivation at both grades, commit_bank_we_next from cycle 16.
     - Withdrawn with the depth-17 plan; its tests are in the history up to ac28669. It was covered by: Sequencer unit bench (stalls counted by phase, none at MULT_COUNT 8) and engine unit bench (depth 17, every stage and operand gate edge by edge).
   * - G-1
     - high
     - With the SRAM pin 0.35 ns ahead of the register target and the capture registers 0.1 ns after it, the skew is 0.35 ns plus the later of the capture lag and the latest other register tree. The register trees of release 1.2 came out 0.257 ns after the target on sign-off's parasitics, which gives 0.607 ns against the 0.6 ns limit; the plan's own "0.45 plus 0.1 to 0.2" reaches 0.65 ns.
     - The bank SRAMs alone take the larger lead (bank_clock_lead, 0.35 ns), and the FIFO SRAMs keep the 0.25 ns of release 1.2. Each bank's capture tap hangs on the trunk leaf of its SRAM's tap, so the derates act only below the leaf. The lead and lag are set from the routed layout's skew on sign-off's parasitics. Non-scan capture registers, which would save 0.14 ns of setup, were not taken, since they would leave the state select of cycle 2 out of the chains.
     - make clock-tree on sign-off's parasitics (skew per domain at most 0.6 ns, naming the earliest and latest pins; make clock-tree-bad must fail); bank read group in make timing-study at 10 ns.
   * - G-2
     - high
     - Insertion: the capture registers at the latest register tree plus 0.1 ns reach 2.67 ns on the trees of release 1.2 (2.93 ns on an earlier layout). Read literally, "balanced to the latest register tree" would also ratchet: once the capture tree is the latest, a second balance moves every root to it and the capture roots 0.1 ns further.
     - The balance takes its target from the plain register roots only (taps, gates and the ungated buffer), never from the SRAM or capture roots, so a second balance does not move it (flow/clock_balance.tcl). The capture lag stays 0.1 ns, and the insertion delay is held by the same check.
     - make clock-tree on sign-off's parasitics (insertion at most 2.7 ns per domain); the balance of the global route stage logs the target of both balances.
   * - G-3
     - medium
     - The register-to-register budget of 9.2 ns took 0.25 ns of setup and 0.2 ns between launch and capture. The kit's scan flop needs 0.30 to 0.38 ns, and the derates below the trunk and the spread between register trees take about 0.38 ns, so about 8.9 ns remain.
     - *Budgets at 10 ns* states 8.9 ns and judges each group against it from the layout's own timing.
     - make timing-study at 10 ns on the routed layout with sign-off's parasitics, worst paths by group in the run record; sign-off's slack at 10 ns.
   * - G-4
     - medium
     - The update-rate target of 75.0 per us at 100 MHz is the engine's peak, and the workload run counts words at tone_out, which carries at most one word per clk_fft cycle, 70.66 M/s. A rate counted there can never reach 75.0.
     - No change to the bench's counting, which is the bench owner's. The plan states the port's ceiling. The engine's rate in core cycles is that of release 1.2 (0.75 updates per cycle at MULT_COUNT 12), 75.0 M/s at 10 ns, and the 100 MHz goal stays listed in signoff/pending with the measured figure.
     - Workload run at 10 ns (FIGURE updates_per_us); the pending row gowanda_rfc-100:goals:bench_updates_per_us.
   * - G-5
     - low
     - The engine changes were not fully specified: the commit's source select decoded in cycle 13 was missing from the list, the new lambda24 signal from the sequencer was missing from the unit connections and from *Update arithmetic*, and the power section's gate list lacked the operand gates.
     - *Engine*, *Unit connections*, *Update arithmetic* and *Power* updated.
     - make cycle-compare (every bench run at 85 MHz cycle for cycle against release 1.2, and make cycle-compare-bad on the depth-17 RTL); engine and sequencer unit benches (operand gates edge by edge, engine_lambda at each configuration take).
   * - G-6
     - low
     - The added registers were counted at MULT_COUNT 8. The block is built at MULT_COUNT 12, where they are about 433 flip-flops, and the starting utilization rises above the 53.0% of release 1.2.
     - The count and the starting utilization of the first synthesis are given at MULT_COUNT 12 (*Layout*). No logic is removed to meet a size.
     - make utilization and the synthesis area report; the starting-utilization row in signoff/pending.
   * - G-7
     - low
     - Metal2 straps in the grid, where fill cannot reach the kit's density, would break the frozen supply grid that make floorplan-release compares with release 1.2.
     - Metal2 density is measured on the layout first. Straps are added only if fill cannot reach 35% and 25% in every window, and then the grid change and the comparison's exception are written in *Floorplan*.
     - make density on the final GDS; make floorplan-release.
