===============
Protocol models
===============

Two Murphi models check the rules of the *GOWANDA-RFC design plan* that decide whether a word is lost, duplicated or reordered: the FIFO commit and replay rules with both clock stops and the domain resets, and the bank read-modify-write pipeline with its interlock, bank conflict stall, commit register, state window and state clear. They were written before rfc_fifo_in, rfc_fifo_out, rfc_clkrst and the sequencer's interlock. Both run under the explicit-state model checker rumur.

``make model`` runs ``models/run.sh``. The script translates each model with ``rumur --threads 2``, compiles the verifier with ``cc -O2 -mcx16 -lpthread``, runs it in ``build/models/`` (or in the directory given as the script's argument) with a limit of 300 s, and then runs every broken variant in ``tests/cases/models/``, each of which must fail with the property named on its ``expect:`` line. Any other outcome, a time-out included, fails the target. ``build/models/times.txt`` keeps the run time and state count of each verifier.

Results
=======

.. list-table::
   :header-rows: 1

   * - Verifier
     - Outcome
     - States
     - Time (2 threads)
   * - fifo_commit
     - no error
     - 9,165,045
     - 155 to 202 s
   * - bank_pipeline
     - no error
     - 11,106,106
     - 164 to 186 s
   * - fifo_commit_stale_quiet
     - fails: clk_core gate closed with the engine path not empty
     - first error
     - 1 s
   * - fifo_commit_no_room
     - fails: output FIFO written while full
     - first error
     - 5 to 9 s
   * - bank_pipeline_clear_in_flight
     - fails: update did not see the state written before it
     - first error
     - 1 s
   * - bank_pipeline_window_unchecked
     - fails: update did not see the state written before it
     - first error
     - 1 s
   * - bank_pipeline_no_conflict_stall
     - fails: bank read meets a bank write
     - first error
     - 1 s

The whole target takes 6.5 to 7 minutes. The times vary by about 20% with the load of the machine, and a failing variant stops at its first error, after a number of states that depends on the thread schedule. For the same reason fifo_commit_stale_quiet sometimes stops at the invariant of the same property rather than at the assertion where the gate closes, so its expect line names only the start of both messages.

FIFO commit and replay model
============================

``models/fifo_commit.m`` treats the clk_fft side, the clk_core side and the power manager as three parties that exchange levels and Gray pointers. One rule is one rising edge of a clock. Clock ratios are free, so the checker explores every order of clk_fft and clk_core edges, including one clock running arbitrarily faster than the other and one that does not tick for a long time. Within an edge every register of the domain takes its next value from the values before the edge.

.. list-table:: Model contents
   :header-rows: 1

   * - Party
     - Registers
   * - clk_fft, gated
     - input register, input FIFO write register, bypass register, output FIFO fetch register, tone_out register, output FIFO read pointer
   * - clk_fft, retained
     - input FIFO write pointer and contents, output FIFO commit pointer
   * - clk_fft, ungated (rfc_clkrst)
     - engine-path state, quiet counter, fft stop controller, gate enable, fft_stop_ack, synchronizers of the input FIFO commit pointer, output FIFO write pointer, core_accepting, core_stop_req and fft_stop_req
   * - clk_core, gated
     - engine stage, commit register, input FIFO read pointer
   * - clk_core, retained
     - input FIFO commit pointer, output FIFO write pointer and contents
   * - clk_core, ungated (rfc_clkrst)
     - core stop controller, gate enable, core_stop_ack, core_accepting, synchronizers of the input FIFO write pointer, output FIFO commit pointer, core_stop_req and the quiet report
   * - power manager
     - core_stop_req, fft_stop_req, whether the receive engine sends

Every synchronizer has two stages, and each stage takes the value of its source at the edge. A source that changes near an edge is therefore seen at that edge or at the next one, which is what a resolved metastable stage gives. Pointers count absolute positions, so a synchronized pointer is always an old or the current value, as a Gray code guarantees.

Each domain reset is asserted and released at an edge of its ungated clock, alone or overlapping the other, at any point including the commit edge and during a stop. Assertion clears every gated register of the domain at once. While the domain is in reset its read pointer is loaded from its commit pointer at each gated edge, and the model asserts at release that the two are equal, which covers a reset while the gate is closed. The retained registers and everything on the ungated clock keep their values. The power manager runs both four-phase handshakes, raises fft_stop_req only while the receive engine does not send, and never withdraws one stop while the other waits for its acknowledge.

Sizes are three words and a depth of two for both FIFOs. Three words are the fewest that fill the input FIFO and send one more word to the bypass, and that put a bypass word between two engine-path words.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Form
   * - No word is delivered twice. Engine-path words leave in arrival order, bypass words leave in arrival order, and no bypass word leaves after an engine-path word that arrived later.
     - assertion at every tone_out delivery
   * - Every accepted word leaves tone_out. Only words in the input register, the input FIFO write register or the bypass path are discarded, and only by a clk_fft reset.
     - liveness
   * - A word is committed only as the oldest uncommitted word of the input FIFO, no FIFO is written while full, and no free slot is read.
     - assertions
   * - The clk_core gate is closed only while the input FIFO, the input FIFO write register, the engine and the output FIFO are empty.
     - invariant, and assertion where the gate closes
   * - The clk_fft gate is closed only while every accepted word has been delivered.
     - invariant, and assertion where the gate closes
   * - Every stop request is acknowledged, also while the other clock is stopped (DR-10).
     - liveness for each stop
   * - An acknowledge rises only under its request and never falls while its request is high (DR-05). A request is never withdrawn before its acknowledge.
     - assertions where the acknowledge changes

The liveness properties mean that from every reachable state a state that satisfies them can be reached. Because the power manager holds the other stop, a stop that could only finish after the other clock restarts fails them.

Not covered by this model:

- force_bypass, which acts on the engine-path state exactly as core_stop_req does at the clk_fft side.
- The issue hold, the configuration set and the state window. The drain condition "no window access held" is taken as true, and the bench covers window accesses during a stop.
- rst_por_n after start-up and rst_apb_n.
- FIFO depths of 512 and 256 and pointer wrap. The commit rules do not depend on the depth.
- The actual clock periods. The two-cycle quiet window and the three-cycle fft hold are modelled as counters of edges. That they also cover a synchronizer that resolves one edge late on one bit and not on another is an argument on the real periods, not a result of the model.
- A power manager that withdraws one stop while the other is pending.

Bank pipeline model
===================

``models/bank_pipeline.m`` is the clk_core side of the sequencer, the engine and the banks at MULT_COUNT 12, one rule per core edge. It has the issue phase, which counts 0 to 3 and is cleared by the core reset, the choice of an operation in phases 3, 0 and 1 for the issue slots in phases 0, 1 and 2, the issue register, and the in-flight shift register with its commit register. A bank is read at the edge that ends the issue cycle and written at the edge that ends the commit cycle. The interlock compares the line and tone being chosen with the issue register and every stage before the commit register. The conflict stall takes the banks that the commit register will write in the next cycle from the stage before it (commit_bank_we_next), and a tone word or a window read of one of those lines is not chosen in that cycle. Window writes and clear steps ignore the stall. Each bank has one port, so a read and a write of one bank at the same edge is an error state.

ENGINE_DEPTH is cut from 15 to 3, the smallest depth with the same remainder modulo 4. The commits of the slots in phases 0, 1 and 2 still fall in phases 3, 0 and 1, so reads in phases 0 and 1 can meet a commit write and reads in phase 2 cannot, as at the full depth. Apart from that the depth sets only how many operations can be in flight at once, three here against twelve.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Size
   * - MULT_COUNT
     - 12 (issue slots in phases 0, 1 and 2)
   * - Lines (symmetric), tones
     - 2, 2
   * - ENGINE_DEPTH
     - 3
   * - Tone words through the input FIFO
     - 3, any line and tone each
   * - Window accesses, read or write
     - at most 2
   * - Writes of CTRL.clear after the clear at power-up
     - at most 1
   * - Core resets, at any edge
     - at most 2

Each bank holds a version number per line and tone. A tone word reads the version and writes it plus one. A window write and a clear step write a new version without reading. A window read reads the bank, takes no entry in the in-flight table and leaves the pipeline once its word is captured. A core reset is one edge at which the pipeline, the issue phase and the clear progress clear, the input FIFO read pointer loads from its commit pointer, and a held or issued window access ends with an error. The clear request and the input FIFO pointers are retained. The reset can replace any edge, the one that ends a commit cycle included, and the word in the commit register then issues again.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Form
   * - A bank read and a bank write of one bank never fall at the same edge.
     - assertion at every read
   * - Every tone word sees the version written by the last write to its line and tone before its commit. An older update therefore never overwrites a window write (DR-06) or a clear step.
     - assertion at every commit
   * - No word commits twice after a core reset (DR-03), and words commit in input FIFO order.
     - assertions at every commit
   * - A window read returns the state written by every operation issued before it.
     - assertion at read capture
   * - When the state clear finishes, every line and tone holds a cleared state, also after a core reset in the middle of the clear.
     - assertion at the last clear step
   * - Every word commits, every window access ends, and every clear finishes.
     - liveness

A commit is one atomic edge in the model. That a reset cannot tear it relies on the synchronized assertion of the domain reset, which the bench checks with resets placed just before commit edges.

Not covered by this model:

- MULT_COUNT 8. Its slots in phases 0 and 2 follow the same rules, and its commits fall in phases 1 and 3, in which no read is made, so the stall never acts.
- The multiplier groups, the enable bit and the tone range. Every word writes its state here.
- The bank capture register, and the sequencer register that takes the window's word from it at the end of cycle 2. A tone word of the same line can read in the next slot and replace the captured word a cycle later, which is left to the sequencer unit bench.
- The output FIFO and the issue stall for its room, the clock stops and the clear start that waits for the idle report to fall, the issue hold and the configuration set.
- The clk_apb side of the window and clear handshakes, which is abstracted to a level. The clear request falls at the edge at which the last step commits, earlier than in the design.

Rules settled by the models
===========================

The specification left the following open. The models use them, and the specification and the RTL must state and follow them.

1. core_accepting is a four-phase request to the clk_fft side, and the quiet report is its answer. The quiet counter on the ungated clk_fft clears in every cycle in which the engine path is open, the input FIFO write register is valid, or the synchronized core_accepting is high, and the report is high once the counter has reached two. The clk_core stop controller raises core_accepting only while the synchronized report is high, and lowers it only while the synchronized report is low. The two-cycle drain window counts only while core_accepting is low.
2. The sequencer issues a tone word only if the output FIFO has room for it and for every word already issued and not yet committed, that is, when the write pointer plus the words in flight plus one does not exceed 256 plus the commit pointer synchronized into clk_core. Commits are never held. A registered room flag with a fixed margin meets the rule when the margin covers the words in flight and the flag's latency in issue slots.
3. On the clk_fft side the input FIFO is empty when its write pointer equals the synchronized commit pointer, and the output FIFO is empty when the synchronized write pointer equals its commit pointer. On the clk_core side the input FIFO is empty when the synchronized write pointer equals its commit pointer, and the output FIFO is empty when its write pointer equals the synchronized commit pointer. The read pointers take no part in these conditions.
4. The quiet count, the core drain window and the fft hold restart from zero in any cycle in which their condition fails.
5. A clk_fft reset discards a bypass word held in the tone_out register, as part of the bypass path. An output FIFO word held in the fetch or tone_out register is fetched again after the reset.
6. Every bank write, whether of a tone word, a window write or a clear step, is made from the commit register, at the edge after the commit register is loaded. Operations therefore write in issue order.
7. The line and tone of the operation being chosen are compared with the issue register and every stage of the in-flight shift register, not with the commit register. A clear step matches its tone on every line. A window read takes no entry, so a tone word of its line and tone can issue in the next slot, and the window still returns the state from before that word, because its read is made a cycle earlier.
8. A pending clear request blocks the issue of tone words and window accesses, so that the pipeline drains and the clear can start. The clear ends, and is acknowledged, when its last step commits.
9. A window access that waits for its line and tone, and a window read that waits on a bank conflict, block the issue of tone words until the access issues.
10. A window read ends when its data is captured, two edges after issue.

With rule 6 a clear step cannot be overwritten by an update issued before it, because that update commits first. The rule that the clear starts only with the pipeline empty is then not needed for the data, but it is kept, because it makes the clear independent of where the bank write is placed.

The bank conflict stall needed nothing beyond the plan's wording. The model evaluates commit_bank_we_next in the cycle of the choice, from the stage before the commit register, because the chosen read is made at the same edge as that stage's commit write one cycle later. A clear step sets it for all four banks, which has no effect while the clear blocks tone words and window accesses until its request falls.

Counterexamples
===============

Stale quiet report
------------------

The plan's rule for the clk_core stop lets the controller use a quiet report that was produced before the engine path opened. At power-up the path is closed and the report is high. core_accepting rises, the clk_fft side opens the path, and a word enters the input register. core_stop_req rises, the controller drops core_accepting and counts its two-cycle window while the old report is still in its synchronizer. The word is written into the input FIFO, and the controller closes the gate and raises core_stop_ack with the word in the FIFO. The same sequence follows every restart in which core_stop_req rises again before the open has crossed both ways. If clk_fft is then stopped, its stop waits for the input FIFO to empty and never finishes. Rule 1 fixes it. The variant ``tests/cases/models/fifo_commit_stale_quiet.patch`` restores the plan's rule and fails.

Output FIFO overrun
-------------------

No rule of the plan holds a commit while the output FIFO is full. With clk_fft slow or stopping and clk_core running, the sequencer pops every word that it sees and a commit overwrites an undelivered output FIFO word. The plan's rate argument does not cover it, because with bypass words on every other tone_out cycle the output FIFO drains at 35.3 M/s, below the engine rate of 42.5 M/s. Rule 2 fixes it. The variant ``tests/cases/models/fifo_commit_no_room.patch`` removes the rule and fails.

Broken variants of the pipeline
-------------------------------

The pipeline model found no fault in the plan's rules with rules 6 to 10, also with three issue slots in four cycles and the bank conflict stall. Three variants show that its properties can fail. ``bank_pipeline_clear_in_flight.patch`` writes each clear step at the edge after its issue and starts the clear with words in flight, and a word that read its state before the clear writes it back afterwards. ``bank_pipeline_window_unchecked.patch`` leaves window writes out of the in-flight compare, and a word issued two cycles after a window write to its line and tone reads the old state and overwrites the window write. ``bank_pipeline_no_conflict_stall.patch`` removes the stall for tone words and window reads. A word of line 1 issues in phase 2 and commits in phase 1 of the next frame, and a word of line 1 and another tone issues in that phase 1 slot, so its bank read meets the commit write. At the full depth the same pair is a word in phase 2 and a word of its line and another tone 15 cycles later.

Bench cases
===========

Each counterexample is a directed case for the testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - Core stop at power-up
     - Raise core_stop_req in the first clk_fft cycle in which STATUS.path_open is high, with a tone word arriving in that cycle.
     - core_stop_ack rises only after the word has left tone_out, or the word leaves with corrected = 0.
   * - Core stop right after a restart
     - End a core stop, raise core_stop_req again as soon as core_stop_ack falls, and send a word in each allowed cycle. Then stop clk_fft.
     - No word is left in the input FIFO while core_stop_ack is high, every word leaves once, and fft_stop_ack rises.
   * - Output FIFO backed up
     - Hold issue until about 450 words wait, set force_bypass and send at the fastest input rate, run clk_fft 20% slow, and release the hold.
     - Every word leaves exactly once and in order, and the output FIFO never holds more than 256 words.
   * - Window write before a word
     - Write a tone's state through the window, with a tone word for the same line and tone next in the input FIFO.
     - The word is corrected with the written weight, and the state after it is the update of the written state.
   * - Clear with a word in flight
     - Write CTRL.clear one core cycle after a word for line 0, tone 5 is popped.
     - After the clear, tone 5 holds the cleared state on every line.
   * - Core reset during the clear
     - Assert rst_core_n when the clear has passed half of the tones.
     - The clear restarts at tone 0, CTRL.clear reads 1 until it finishes, and every tone is cleared.
   * - Read against a commit write
     - At MULT_COUNT 12, send words of one line with changing tones at the fastest rate, and window reads and writes of that line between them.
     - No state bank takes a read and a write in one cycle, every word and window read matches the reference model, and the words drain at 42.5 M/s.
