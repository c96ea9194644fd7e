=======================
GOWANDA-RFC design plan
=======================

GOWANDA-RFC is one of four slices of the RFI canceller in a 16-line bonded VDSL2 vectoring receiver. It serves four lines. For each upstream tone the DMT receive engine delivers one 64-bit word that carries the differential-mode value d and the common-mode sensor value x. The block subtracts the estimate r = w x, where w is a complex weight kept per line and tone, returns e = d - r together with r, and then updates w and the inverse common-mode power P by one-tap complex RLS with forgetting. It is built in IHP SG13G2 as one flat hard macro, gowanda_rfc, with its core at 85 MHz, and since release 1.3 also at 100 MHz on the same layout (see *Speed grade*).

This document is the specification, together with the companion documents *Update arithmetic* (number formats, schedule and engine depth), *Interface* (ports and registers), *Floorplan* (outline and placement) and *Protocol models* (what the model checker covers).

Data flow
=========

Words enter on the west edge in the clk_fft domain. The input stage registers each word and sends it either into the input FIFO, which crosses to clk_core, or to the bypass path. The tone sequencer pops words from the input FIFO, checks the tone against the tones-per-symbol register, holds a word whose line and tone are still being updated, and issues it. Issue starts the read of that tone's state from the line's state bank. The update engine computes the correction and the RLS update and commits the word from its commit register, which writes the new state, writes the output word into the output FIFO and frees the word in the input FIFO in one clock edge. The output stage on clk_fft merges output FIFO words with bypass words and drives tone_out. Register access arrives on the north edge in the clk_apb domain.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Input stage
     - rfc_input
     - gated clk_fft
   * - Input FIFO
     - rfc_fifo_in
     - gated clk_fft write, gated clk_core read
   * - Tone sequencer
     - rfc_sequencer
     - gated clk_core
   * - Update engine
     - rfc_engine
     - gated clk_core
   * - State banks
     - rfc_state_bank (four instances)
     - gated clk_core
   * - Output FIFO
     - rfc_fifo_out
     - gated clk_core write, gated clk_fft read
   * - Output stage
     - rfc_output
     - gated clk_fft
   * - Register bank
     - rfc_regs
     - clk_apb
   * - Clock and reset controller
     - rfc_clkrst
     - ungated clk_core, clk_fft and clk_apb

SRAMs, clock gates and synchronizers are used only through the wrappers rfc_sram_1p_2048x64, rfc_sram_2p_512x32, rfc_sram_2p_256x32, rfc_clock_gate, rfc_sync and rfc_reset_sync. The SRAM BIST inputs are tied inactive, and A_DLY and B_DLY are tied to 1.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Gate
   * - clk_core
     - 85 or 100 MHz
     - 11.764 or 10.000 ns
     - chip PLL
     - root gate, stoppable
   * - clk_fft
     - 70.656 MHz
     - 14.153 ns
     - sample-clock PLL
     - root gate, stoppable
   * - clk_apb
     - 50 MHz
     - 20 ns
     - management subsystem
     - always on
   * - scan_clk
     - 25 MHz
     - 40 ns
     - tester, on all three clock pins, scan shift only
     - gates held open

The functional clocks are mutually asynchronous. Each stoppable clock passes through one root gate (rfc_clock_gate around sg13g2_slgcp_1) beside its pin. The gate enable comes from a register on the ungated clock, so it changes only just after a rising edge, while the gate's latch is closed, and every gated pulse is a whole pulse of the source clock. The test enable of both gates is scan_en. Inside the engine, further gates clock each pipeline stage only when it takes an operation, and the layout clones each of them once for every trunk leaf near its registers (see *Power*). The stop controllers, the reset synchronizers, the window responder, core_accepting, the quiet report and the engine-path state run on the ungated clocks. Everything else of clk_core and clk_fft runs on the gated clocks.

Resets
======

Every reset port is asserted asynchronously and released synchronously. Each domain has three internal resets, all made in rfc_clkrst on the ungated clock of the domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Assertion
     - Release
     - Used by
   * - core_por_n, fft_por_n, apb_por_n
     - rst_por_n
     - asynchronous
     - two-stage synchronizer
     - retained registers
   * - core_rst_n, fft_rst_n, apb_rst_n
     - rst_por_n, or the domain's own reset port
     - asynchronous for rst_por_n, at a clock edge for the domain port
     - synchronizer, then one register
     - every other register of the domain

The power-on reset of a domain is released just after the second edge of its clock after rst_por_n rises. The domain reset follows its port through a two-stage synchronizer and one register, both cleared by the power-on reset, so it is asserted just after the third edge after the port falls and released just after the third edge after the port rises. After rst_por_n rises, with the domain port high, the domain reset is released just after the fifth edge.

The domain reset of every register is synchronized in assertion as well as release. Nearly every register of the block reaches a commit register, a FIFO write register, an SRAM pin or a port register within a few cycles, so a reset that cleared some of them between clock edges could let a commit or an SRAM access take a mixture of cleared and live values. With assertion at an edge, a reset clears every register of the domain in the same cycle, and a commit, an SRAM access or a port transfer happens whole or not at all. rst_por_n still clears every register at once without a clock, because the PLLs may not run at power-up.

The retained registers are reset only by rst_por_n. They are:

- both FIFOs' write pointers, read pointers and commit pointers, their Gray copies, and the synchronizers that carry them,
- both stop controllers with their drain counters, the root gate enables, the stop acknowledges and the stop-pending flag,
- core_accepting, the quiet report, the engine-path state and every synchronizer in rfc_clkrst,
- the window responder and its read-data register,
- the register bank's holding registers for the configuration set, the state window and the state clear, with their request flags,
- the register bank's synchronizers of cfg_ack, clear_ack, win_ack and the overflow toggle, and the register that detects overflow toggle edges,
- the bypass and overflow counters, their Gray copies and the overflow toggle.

A domain reset therefore neither loses nor duplicates a word in a FIFO, never moves a clock gate, and never tears a value that another domain is sampling. The acknowledge synchronizers of the register bank are retained because, cleared by an APB reset while their source stays high, they would make a busy handshake look idle, and a cleared overflow synchronizer would report a past overflow again. rst_por_n resets both gate enables to open and both acknowledges to 0, so an rst_por_n while the clocks run does not move a gate. An rst_por_n during a stop opens the gate at once, and the resulting short pulse is harmless because every register is being reset.

Minimum lengths
---------------

A reset port must stay low for at least four rising edges of its domain's clock: two for the synchronizer, one for the output register and one to spare. rst_por_n must stay low for four edges of every clock, 80 ns at the nominal frequencies. No handshake needs a longer reset, because every handshake register is retained and finishes across a domain reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
   * - rst_core_n
     - 4 clk_core periods (47.1 ns at 85 MHz, 40.0 ns at 100 MHz)
   * - rst_fft_n
     - 4 clk_fft periods (56.6 ns)
   * - rst_apb_n
     - 4 clk_apb periods (80 ns)
   * - rst_por_n
     - 80 ns, with every clock running

While a domain is in reset no port of that domain accepts a transfer. tone_in words that arrive while the clk_fft domain is in reset are dropped without a count. This includes a word sampled at the edge that releases the reset, which is the third clk_fft edge after rst_fft_n rises and the fifth after rst_por_n rises. apb_pready stays low while the clk_apb domain is in reset.

Commit and replay
=================

A word commits in cycle ENGINE_DEPTH of the engine, while the commit register holds it. At the clock edge that ends that cycle the commit register writes the bank, writes the output FIFO, and advances the output FIFO write pointer and the input FIFO commit pointer. The output FIFO SRAM is written straight from the commit register, with the retained write pointer as its address and no register in between, so a core reset asserted at any edge lets all four happen or none of them.

The input FIFO has a write pointer on clk_fft, and a read pointer and a commit pointer on clk_core. A word for the FIFO passes from the input register to a write register, which writes the SRAM at the next edge. The write pointer and its Gray copy move at that same edge, so the pointer never runs ahead of the data. On the read side, words are fetched ahead into a three-entry head buffer whose first entry drives in_pop_data. A fetch is made while the words left in the buffer after this edge's pop, together with the reads in flight, number fewer than three. An SRAM read reaches in_pop_data one cycle after it is made, and the read side delivers one word in every core cycle, above the sequencer's peak issue rate. The read pointer moves with each fetch, and the commit pointer moves at each gclk_core edge at which commit_pop is high. While the clk_core domain is in reset, the read pointer is loaded from the commit pointer at every gclk_core edge, so the sequencer restarts at the oldest word that has not committed and no update is made twice.

The output FIFO has a write pointer on clk_core, and a read pointer and a commit pointer on clk_fft. The read pointer moves when a word is fetched from the SRAM. A fetched word goes from the SRAM read data to the output stage in the cycle after the read, and into a skid register when a bypass word takes that cycle. A new fetch is made unless the skid register will be full and a read is in flight. One skid register is enough, because bypass words come at most every other cycle, so a FIFO word is never held back twice in a row. The commit pointer moves at each gclk_fft edge at which out_commit is high. out_commit is a register of the output stage that is set together with tone_out_valid when the word came from the FIFO, so both clear at the same edge and the pointer moves exactly once for every delivered FIFO word. While the clk_fft domain is in reset the read pointer is loaded from the commit pointer at every gclk_fft edge, so delivery restarts at the first word not delivered and no word is sent twice. The only words that a clk_fft reset discards are those in the input register, the input FIFO write register, the bypass register, and a bypass word in the output register. None of them has made an update.

Pointers cross as Gray codes through two-stage synchronizers. The read side of a FIFO has a word to fetch when the synchronized write pointer differs from the read pointer. The input FIFO is full on its write side when the write pointer is 512 ahead of the synchronized commit pointer. The word in the write register is not counted, because words arrive at most every other clk_fft cycle and the write register is therefore empty whenever the next word is placed. The output FIFO never fills, because the sequencer keeps room in it (see Output FIFO room). The stop controllers use four empty flags, each of which compares retained registers only, so every flag is valid during a domain reset.

.. list-table::
   :header-rows: 1

   * - Flag
     - Domain
     - High when
   * - in_empty_core
     - clk_core
     - the synchronized input write pointer equals the input commit pointer
   * - out_empty_core
     - clk_core
     - the output write pointer equals the synchronized output commit pointer
   * - in_empty_fft
     - clk_fft
     - the input write pointer equals the synchronized input commit pointer
   * - out_empty_fft
     - clk_fft
     - the synchronized output write pointer equals the output commit pointer

Engine path and bypass
======================

The engine-path state (path_open) is one register in rfc_clkrst on the ungated clk_fft, reset to closed by rst_por_n. At every clk_fft edge it is loaded with the condition that all of these hold, each through its own synchronizer:

- core_accepting is high,
- core_stop_req is low,
- the force-bypass bit of CTRL is clear.

core_accepting is a register on the ungated clk_core, reset to 0 by rst_por_n. The core wants the path while the clk_core stop controller is running, the synchronized core_stop_req is low and the clk_core domain is out of reset. core_accepting and the quiet report of the clk_fft side form a four-phase handshake. core_accepting rises only while the core wants the path and the synchronized quiet report is high, and it falls only while the core does not want the path and the synchronized quiet report is low. The clk_fft side therefore sees every level of core_accepting, and every quiet report that the core sees high was made after the clk_fft side had seen core_accepting low. A core reset that comes soon after core_accepting rose lowers it only once the quiet report has fallen and crossed back, and the path closes correspondingly later. Words that enter the input FIFO meanwhile wait there and none is lost.

The quiet report is a register on the ungated clk_fft, reset to 0 by rst_por_n. It is high after two consecutive clk_fft edges at which the synchronized core_accepting is low, path_open is low and the input FIFO write register is empty. The last write pointer update is then at least two clk_fft cycles older than the report, which leaves margin for the delay of the pointer's crossing paths.

The input stage decides for each word while the word is in its input register. The word goes into the input FIFO when path_open is high and the FIFO is not full. Otherwise it takes the bypass register. path_open does not depend on the FIFO being full. A word that found the path open but the FIFO full increments the overflow counter and toggles the overflow toggle, which raises the overflow interrupt. Every word that takes the bypass increments the bypass counter. Both counters are binary, with a Gray copy loaded at the same edge. From release 1.1 both saturate at 0xFFFF, while the toggle follows every overflow. The register bank's synchronized copies of the counters are reset by rst_apb_n, so a read just after that reset can return 0 (see OVERFLOW_COUNT in the interface). No word is dropped, except those that arrive while the clk_fft domain is in reset.

A bypass word leaves with corrected value d, estimate 0, its tone, line and symbol_start copied and corrected flag 0. Engine-path words leave with corrected flag 1, including words whose tone is disabled or out of range.

Output order
------------

Engine-path words leave in arrival order, and bypass words leave in arrival order. The output stage gives a waiting bypass word priority over a FIFO word (out_pop_ready is low while the bypass register is full), so a bypass word can leave ahead of engine-path words that arrived before it, but never after an engine-path word that arrived after it. tone_out can send a word in every clk_fft cycle, and bypass words arrive at most every other cycle, so the output FIFO drains at least every other cycle.

The tone sequencer
==================

The sequencer issues operations into the issue slots of a four-cycle frame. Its issue phase counts 0 to 3 on every core cycle and is cleared by the core domain reset. At MULT_COUNT 12 the issue register may hold an operation in phases 0, 1 and 2, at MULT_COUNT 8 in phases 0 and 2 (see *Update arithmetic*, *Schedule*). The operation is chosen in the cycle before a slot and loaded into the issue register at the edge that ends it, and the issue register holds it for exactly one cycle, with the slot's multiplier group. An operation is a tone word, a state-window read, a state-window write or one step of the state clear. Issue registers the bank address and enable at the SRAM pins, so the state word is in the bank's capture register two cycles later. Tone words, whether in range or not, and window reads read the bank, and window writes and clear steps do not. The engine's commit register holds an operation ENGINE_DEPTH (15) cycles after issue and writes the bank at the edge that ends that cycle.

The sequencer takes one word at a time from the input FIFO into its head register. in_pop_ready is high, from the first cycle after the core reset, while the head register is empty or its word issues in the same cycle, so a word that issues is replaced at that edge and the next word can issue in the next slot. The input FIFO's head buffer holds three words, enough to give one word in every cycle. A tone word issues in a slot only when all of these hold:

- the core holds a valid configuration set and no set is due to be taken,
- out_room_core is high,
- issue hold is off or overridden by a stop,
- no window access is waiting to issue,
- no state clear is requested or in progress,
- the word's line and tone match no entry of the in-flight table,
- its bank read meets no commit write (see *Bank conflicts*).

Within a slot a clear step comes first, then a window access, then a tone word. An operation is in flight from its issue until it has written the bank, and a window read until its word is in the capture register.

Bank conflicts
--------------

A state bank has one port, so a state read must never meet a commit write in the same bank and cycle. The engine reports, from the registers of its last stage before the commit register, the banks that the commit register will write in the next cycle (commit_bank_we_next). A tone word or a window read whose line is among them does not issue in that slot, and it waits for the next slot, where the rule is checked again. A window write or a clear step reads no bank and never waits on this rule. The commit is never held.

At MULT_COUNT 8 the commit writes fall in phases 1 and 3 and the reads in phases 0 and 2, so the rule never stalls. At MULT_COUNT 12 the writes fall in phases 3, 0 and 1, so a read in phase 0 or 1 can stall, and a read in phase 2 never does. With every slot filled, the write in a cycle comes from the operation issued eleven operations before the read, so a stream whose lines rotate through all four (0, 1, 2, 3, 0, ...) never stalls and runs at 63.75 M/s. A stream of one line stalls in phases 0 and 1 whenever the operation fifteen cycles back wrote, and runs at 42.5 M/s. Other orders lie between the two as far as bank conflicts go, but the interlock lowers the rate of a stream with few line-tone pairs, because each pair can issue again only 16 cycles after its last issue. The peak at MULT_COUNT 12 needs at least 12 pairs in flight. At the bound of 8 pairs the rate is 42.5 M/s with lines in rotation (4 lines, 2 tones) and 39.7 M/s in the worst order found (2 lines, 4 tones, line by line), both above the fastest input of 35.3 M/s.

A stalled word keeps its place. The head word waits, later words stay in the input FIFO behind it, and operations still leave the input FIFO in arrival order. Bypass words may leave ahead of engine-path words, as before, and nothing else changes order.

Interlock
---------

The sequencer keeps a shift register of the line and tone of every operation that enters the engine, that is every tone word, in range or not, every window write and every clear step. An entry is made when the operation is chosen and kept while the operation is in the issue register and in engine cycles 1 to ENGINE_DEPTH - 1, so it leaves the table when its operation is in the commit register. A word, or a window access, whose line and tone match an entry waits until that entry commits. A window read takes no entry, because it writes nothing, but it waits on a match like any other operation. Other words do not pass a waiting word, so words of every line leave the input FIFO in arrival order.

With D = ENGINE_DEPTH = 15 cycles from issue to commit, the next operation on the same line and tone can be chosen while the first is in the commit register and issue in cycle D + 1 = 16, the same phase, 188.2 ns after the previous one. Bank conflict stalls add at most two cycles, because a read in phase 2 never stalls, so the next operation issues at most 18 cycles after the previous one. At the fastest input (one word every two clk_fft cycles, 28.306 ns) the same line and tone must therefore recur no more often than every 18 x 11.764 / 28.306 = 7.48 words, so active lines times tones per symbol must be at least 8. At 100 MHz the same 18 cycles take 6.36 words, and the bound of 8 serves both grades. Closer repeats back up the input FIFO, and once it is full, words take the bypass and are counted as overflow.

Output FIFO room
----------------

out_room_core is a register of the output FIFO on clk_core, cleared by the core domain reset. It is high while more than ENGINE_DEPTH + 3 = 18 of the 256 entries are free, counted from the write pointer and the synchronized commit pointer. The sequencer issues no tone word while it is low. Window accesses and clear steps write nothing into the output FIFO and are not held, and a commit is never held. At most one tone word can issue in each of the ENGINE_DEPTH + 1 cycles from the issue register to the commit register, and the flag's own register and the choice before the slot add two more, so at most 18 tone words can have been issued and not yet written when it falls, and the output FIFO never overflows. The gate is needed because the output FIFO can drain more slowly than the engine fills it, for example while bypass words take every other tone_out cycle, or while the clk_fft domain is held in reset with words waiting in the input FIFO. Tone words then wait in the input FIFO.

Issue hold
----------

The issue-hold bit of CTRL stops tone words from issuing. It does not stop window accesses or the state clear. It reaches clk_core through a synchronizer of its own, outside the configuration set, and it is ignored while the stop-pending flag is high, so a stop always drains. The stop-pending flag is a retained register on the ungated clk_core, loaded with the synchronized core_stop_req or the synchronized fft_stop_req.

Configuration set
-----------------

tones_per_symbol, lambda_shift and smooth_shift form the configuration set. The register bank copies them from CONFIG into holding registers and raises cfg_req only when its handshake is idle, with cfg_req low and the synchronized cfg_ack low. It does so when CONFIG has been written since the last copy, or when the core reports through cfg_need that it holds no valid set, and never while the clk_apb domain is in reset or in the first cycle after it. The holding registers stay stable until the acknowledge returns, and cfg_req falls when the register bank sees cfg_ack.

A set is waiting in the core while the synchronized cfg_req is high and the core has not acknowledged it. A waiting set is due when a symbol-start word is at the head of the sequencer, or at once when the core holds no valid set or no tone word has issued since the last set was loaded, because no symbol is then under way. While a set is due nothing issues, neither tone words nor window accesses nor clear steps, and the set is loaded into the core once nothing is in flight. The symbol-start word then issues under the new set, so every operation in the engine sees one set. cfg_ack rises when the set is loaded and falls when the core sees cfg_req low. The core passes lambda24 = 2^24 - 2^(24-n), formed from lambda_shift as it takes the set, and smooth_shift to the engine as engine_lambda and engine_smooth_shift and keeps tones_per_symbol for the range check at issue.

After a core reset the core holds no valid set and raises cfg_need. The register bank then sends the current CONFIG values, the core takes them at once, and no tone word issues until then. An APB reset restores the registers' reset values and marks them for sending, so they cross once, after the reset has ended. A request already sent finishes across an APB reset.

State window
------------

An APB write to WINDOW_CMD starts one state read or state write. Once the previous window handshake has returned, the register bank copies the command, line, tone and write data into retained holding registers and raises win_req. The window responder in rfc_clkrst, on the ungated clk_core, answers every request. When it sees the synchronized request while idle, it answers at once with win_ack and win_err if the clk_core stop controller is not running, the synchronized core_stop_req is high, or the clk_core domain is in reset, and the bank is not touched. Otherwise it raises win_go, which passes the access to the sequencer.

The sequencer gives a waiting window access priority over tone words. While it waits, no tone word issues, even one for another line and tone, so a stream of words for the window's line and tone cannot hold it off, and the wait is at most 18 core cycles after the state clear and the configuration set allow it. The access issues in a slot in which no state clear is requested or in progress, no configuration set is due and its line and tone match no in-flight entry, and not before the third gclk_core cycle after a core reset, when the synchronized clear and set requests have settled. A read also waits while its bank read would meet a commit write (see *Bank conflicts*). A read is done when its word is in the capture register, in cycle 2 after its issue. At the end of that cycle the sequencer registers the capture register of the read's line together with win_done, and drives both from those registers, because at MULT_COUNT 12 a tone word can read the same bank in the next slot and replace the capture register's word one cycle later. A write passes through the engine and writes the window write data at its commit, and win_done pulses in the cycle after the commit. On win_done the responder drops win_go and raises win_ack without error, and for a read it loads its read-data register, which changes at no other time.

If the clk_core domain is reset while win_go is high, the responder drops win_go and answers with win_ack and win_err, and a write may or may not have been made, never partly. The responder clears win_ack and win_err when it sees win_req fall. The stop controller does not close the clk_core gate while win_go is high.

State clear
-----------

The state clear writes the cleared state word to every tone of every line. The clear request is a retained register of the register bank, set by rst_por_n and by a write of 1 to CTRL.clear while no clear handshake is busy, so a clear always follows power-up. The sequencer starts the clear when it sees the request and has not acknowledged it, no operation is in flight, no issued window access is still open and its idle report (seq_idle) is already low. The first step therefore issues at an edge at which the stop controller sees the engine path busy, so the controller never closes the gate on a clear step. A clear requested while a stop drains runs to its end, and the stop completes after it. Each clear step writes one tone in all four banks, from tone 0 to tone 2047, one step in every slot, so the clear takes 2048 issue slots (4096 core cycles at MULT_COUNT 8, 2731 at 12). A configuration set that falls due pauses the steps until it has been taken. clear_ack rises once the last step has committed and falls when the core sees the request fall, and the request falls when the register bank sees clear_ack.

Tone words and window accesses are blocked from the time the sequencer sees the request until it sees the request fall, not only until the last step. A core reset during a clear restarts it at tone 0, because the request stays set until the register bank has seen the acknowledge, and a core reset after clear_ack rose but before the request fell can repeat the clear. Blocking until the request falls ensures that no update can be made in between and then wiped by the repeat. An issued window access that is still open delays the start of the clear, and a window access that has not issued waits for the clear to end. Words that arrive during a clear wait in the input FIFO, and once it is full they take the bypass and count as overflow.

Clock stop
==========

Each stop controller has three states, running, draining and stopped, on the ungated clock of its domain. It moves from running to draining when it sees its synchronized stop request, from draining back to running without an acknowledge if the request falls, and from stopped to running when it sees the request low. On the way into stopped the gate enable goes low and the acknowledge goes high at the same edge, which is the last gated pulse. On the way out the gate enable goes high and the acknowledge falls at the same edge. A request that falls before its acknowledge can still be acknowledged, for one cycle of that clock with the gate closed. With nothing to drain, core_stop_ack rises within 8 clk_core and 4 clk_fft cycles of core_stop_req, and fft_stop_ack within 7 clk_fft cycles of fft_stop_req.

clk_core
--------

The power manager raises core_stop_req and waits for core_stop_ack. Through its synchronizer on clk_fft the request closes the engine path. On clk_core it lowers core_accepting once the quiet report allows, and the window responder rejects new accesses. The engine path is drained when all of these hold:

- core_accepting is low and the synchronized quiet report is high,
- in_empty_core and out_empty_core are high,
- the sequencer reports idle (seq_idle),
- the window responder holds no access (win_go is low).

When the engine path is drained at two consecutive clk_core edges while draining, the controller closes the root gate and raises core_stop_ack. While the gate is closed the weights stay in the banks and words pass uncorrected. When core_stop_req falls the gate opens, core_stop_ack falls, and the engine path opens again once core_accepting has risen and crossed.

clk_fft
-------

The power manager raises fft_stop_req only after the receive engine has stopped sending. The clk_fft side is drained when the input register, the bypass register and the input FIFO write register are empty, in_empty_fft and out_empty_fft are high, and tone_out_valid is low. When the clk_fft side is drained at three consecutive clk_fft edges while draining, the controller closes the root gate and raises fft_stop_ack. The input commit pointer and the output write pointer move at the same commit edge but reach clk_fft through separate synchronizers, and the third edge covers one cycle of sampling skew between them. When fft_stop_req falls the gate opens and fft_stop_ack falls. After lowering fft_stop_req, the receive engine sends again from the fourth clk_fft edge after the fall, once fft_stop_ack is low.

Both stop controllers are retained. A domain reset during a stop leaves the gate closed and the acknowledge high, and the gate opens only when the request falls. A stop of one clock while the other is stopped finishes, because the engine-path state and both controllers run on ungated clocks and a stopped clk_fft has already delivered every word.

Latency
=======

With the FIFOs not backed up, the latency from tone_in to tone_out is at most 600 ns. Each crossing counts one sampling period on top of its synchronizer. The bound holds outside a configuration change, a window access, a state clear and issue hold, each of which can hold a word at the head of the sequencer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Cycles
     - ns
   * - input register and FIFO write
     - clk_fft
     - 2
     - 28.3
   * - write pointer into clk_core
     - clk_core
     - 3
     - 35.3
   * - SRAM fetch, head buffer and pop
     - clk_core
     - 4
     - 47.1
   * - pop to commit register, at most
     - clk_core
     - 19
     - 223.5
   * - output FIFO write and write pointer
     - clk_core
     - 1
     - 11.8
   * - write pointer into clk_fft
     - clk_fft
     - 3
     - 42.5
   * - FIFO read and output register
     - clk_fft
     - 3
     - 42.5
   * - total
     -
     -
     - 430.9

The total, from the exact periods, is 8 clk_fft cycles and 27 clk_core cycles, 430.9 ns, which leaves 169.1 ns of the 600 ns requirement. The first three rows add up to 110.7 ns, the largest delay from tone_in to the pop measured in simulation. The output FIFO write pointer moves one core cycle after the commit register is loaded, at the edge that writes the SRAM. Of the 19 core cycles from the pop to the commit register, ENGINE_DEPTH (15) are taken by the engine, one by the head register and at most three by the wait for a slot without a bank conflict (one cycle at phase 3 and two stalls in phases 0 and 1). A word that meets no interlock and no conflict issues one or two cycles after its pop. The plan's budget allows 28 core cycles here.

Test
====

Eight scan chains, each inside one clock domain and balanced within it, so no lockup latch is needed. No chain ends on a synchronizer's first stage. Each chain ends on a flop with a reset whose data input is fed only by flops with a reset, input ports and constants, never by an SRAM, so scan_out is known in the functional mode once the resets have acted. Both root gates are scan-enabled cells, opened by scan_en. In shift mode the reset synchronizer outputs are held inactive by scan_en, and SRAM enables are held off. The chains are stitched during placement, so in the RTL scan_in is unused and scan_out is 0.

Identification
==============

The ID register reads 0x524643 in bits 31:8 and the revision in bits 7:0 (0x01 in release 1.0, 0x02 in releases 1.1 and 1.2). Each revision bit comes from one tie cell of its own in rfc_revision, a wrapper that synthesis keeps and the layout leaves in place and untouched, so a later revision can be set by a metal-only change. A bit is changed by moving its load from its own tie cell to a tie cell of the other level, either a revision bit's or one of the spare ties beside the register bank. Release 1.1 swapped the loads of bits 0 and 1 on the 1.0 layout, so there the tie named gen_bit[0] drives bit 1 and the one named gen_bit[1] drives bit 0. Release 1.2 is synthesized from RTL whose revision is 0x02, so each of its ties drives the bit of its own name. A change follows the load, not the tie's name.

The CAPABILITY register gives MULT_COUNT and the line count as built (see *Registers* in the interface specification), so that driver software and the testbench read the update rate's factor from the design itself.

Spare cells
===========

Spare cells allow a metal-only change to the logic after the release. They are placed in groups beside the logic that they may patch, one set of groups for each unit and clock, and are counted apart from the synthesized cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock of its flops
     - Groups
   * - engine (rfc_engine)
     - clk_core, gated
     - 10
   * - bank capture and write (rfc_state_bank, rfc_sequencer)
     - clk_core, gated
     - 8
   * - input (rfc_input, rfc_fifo_in write side)
     - clk_fft, gated
     - 4
   * - input FIFO read side (rfc_fifo_in)
     - clk_core, gated
     - 2
   * - output (rfc_output, rfc_fifo_out read side)
     - clk_fft, gated
     - 4
   * - output FIFO write side (rfc_fifo_out)
     - clk_core, gated
     - 2
   * - registers (rfc_regs)
     - clk_apb
     - 5
   * - clock and reset control (rfc_clkrst), ungated clk_core
     - clk_core, ungated
     - 4
   * - clock and reset control (rfc_clkrst), ungated clk_fft
     - clk_fft, ungated
     - 1
   * - clock and reset control (rfc_clkrst), clk_apb
     - clk_apb
     - 1

A group holds two inverters (sg13g2_inv_2), two NAND2 and two NOR2 (drive 2), one MUX2 (sg13g2_mux2_2), one XOR2 (sg13g2_xor2_1), two flip-flops with reset (sg13g2_dfrbp_1), three tie-low cells and one tie-high cell for their inputs, and one antenna diode (sg13g2_antennanp), 15 cells. The 41 groups of releases 1.0 and 1.1 add 615 cells, 2.1% of the synthesized cells, and about 9,500 um2, which the starting utilization of *RTL freeze* does not count. Release 1.2 has 46 groups and 690 cells.

The groups of a region are created after global placement at the centres of as many clusters of the region's cells, and are legalized with the rest. A centre that falls on a macro or within 10 um of one moves to the nearest flop of its cluster, so a group serving both bank rows stands in the channel between them. Every cell of a region must lie within 250 um of a group whose flops run on that region's clock, so that a gate taken into use adds a short wire. The ungated clk_core region needs four groups because the window responder's read-data registers stand by the bank rows, far from the rest of rfc_clkrst. In release 1.2 the ungated clk_fft region needs five: its 22 flops lie in five places (the stop controller in the central channel, the reset synchronizers by the west clock pins, the power-on reset synchronizer by the rst_por_n pin on the north edge, path_open, and the quiet report's synchronizer), and one group left the power-on reset synchronizer 727 um away. The clk_apb region of rfc_clkrst needs two, because its reset register (apb_reset_q) stands 348 um from its other flops. Every input is tied, the flops' data inputs low and their reset inputs high, and every output is left open, as is the diode's pin. Tie cells drive at most six inputs each. The gates are marked don't-touch. The spare flops' clock pins are connected by the insertion script to their region's clock net, the output of the root gate for a gated clock and the clock port's net otherwise, and the flops are left free, so that the clock tree builder hangs each one on its tree like any other sink. A metal-only change that uses one then needs no new clock route. The 82 spare flops (92 in release 1.2) add about 1% to the sinks of the gated clk_core tree, 3% to the gated clk_fft and clk_apb trees and up to 9% to the small ungated trees of rfc_clkrst, and they are leaves under the tree's buffers, so the root gates' load does not change. The diode lets a metal-only change protect a long new input wire without adding a cell.

The spare flops do not join the scan chains. A chain through a spare flop would have to be rewired by every change that uses it, which would change the chains' order after the release, and a spare flop with tied inputs and an open output gains nothing from scan. A spare flop that a change takes into use is therefore not scanned, and the change's record must say so. Such a change must also move the flop's reset input from its tie to the reset of its domain, so that a domain reset still clears every register of the domain. The recovery and removal check is then run again at both corners. A crossing added by a change takes two flops of the receiving clock from the nearest group with that clock.

Engineering changes
===================

The flow's last layout stage (14_eco) applies a committed change list, eco/changes.json, to the routed database. It takes timing changes (resizing a named instance, inserting a buffer on a named net for named loads) and functional changes (connecting or disconnecting pins of spare cells, revision ties and existing cells). A Python script checks the list and turns it into OpenROAD commands, and the stage refuses a list that names a missing instance, pin, net or master, or that takes a spare flop into use without moving its reset input to a domain reset. With the metal-only switch set, it also refuses any change that adds, removes, resizes or moves a cell, and a check compares every layer below Metal1 of the new GDS with the release's. The stage then re-routes the changed nets incrementally, extracts parasitics, and writes the final DEF, netlist and parasitics, from which the GDS, fill and views follow. After a change, the scan description is generated again and compared with the release's, and every difference is listed in the change's record. The procedure for a change, from an RTL patch to sign-off, is given in the integration notes.

A change is made on release 1.2. The flow variant release_1_2 is its routed database with the empty list eco/release-1.2.json, and its GDS and netlist must have the SHA-256 of the release record eco/release-1.2.sha256 (make eco-release), which a resized layout must not (make eco-release-bad). With an empty list the stage re-routes nothing, so its DEF equals the routed stage's DEF line for line apart from the header. make eco-base-layers compares the base layers of the final GDS with those of release 1.2. make eco-equivalence proves the final netlist equal to rtl/ through the synthesis netlist of rtl/ (rtl/ against that netlist, then that netlist against the final one), make eco-equivalence-bad must find it different from rtl/ without the saturating counters of release 1.1, and make eco-equivalence-layout-bad must find a final netlist with one register input tied to 0. Releases 1.0 and 1.1 are no longer built from this tree but from their tags (git checkout release-1.0 or release-1.1, then make views). Release 1.1, the one change made so far, is described below.

Release 1.1
===========

Release 1.1 makes OVERFLOW_COUNT and BYPASS_COUNT saturate at 0xFFFF and sets the revision byte to 0x02. Nothing else changes; the overflow interrupt is still set by every overflow, whether the count has saturated or not.

Reason. In release 1.0 both counters wrap at 16 bits. At the highest word rate, one tone word every other clk_fft cycle (70.656 MHz / 2 = 35.3 M words/s), a counter wraps every 65,536 / 35.3 M = 1.86 ms, and with force_bypass every word counts, so driver software that reads the counters at any longer interval cannot tell a small count from a wrapped one. A saturated count tells it that the interval was too long.

RTL. The change is the patch eco/release-1.1.patch against rfc_input and rfc_regs. In rfc_input, the binary count and its Gray-coded copy of each counter load only while the count is not 0xFFFF (the new signals overflow_count_full and bypass_count_full are the AND of the count's 16 bits); overflow_toggle still toggles on every overflow. Both counters stay in the clk_fft register that rst_por_n alone clears, and the Gray copy of a saturated count holds 0x8000, so the clk_apb synchronizers see a constant. In rfc_regs the ID constant becomes 0x52464302. Sign-off of release 1.1 judged the patched RTL in its function checks and its rtl and equiv checks.

Metal only. Masks for the base layers of release 1.0 exist, so the change is made by metal alone on the 1.0 routed database: it adds, removes, resizes and moves no cell, and uses spare cells of the clk_fft input region and nets that the 1.0 netlist already has. The 1.0 netlist computes each counter's increment as a carry chain whose term for bits 14:0 is one net (_25047_ for the overflow count, _25002_ for the bypass count, both free of the count enables), and each counter's enable is one net or a pair of nets that feeds the count and its Gray copy through buffers. The change builds the saturated enable from spare gates and moves the enable's loads, except the overflow toggle, to it:

.. list-table::
   :header-rows: 1

   * - Spare cell (group)
     - Inputs
     - Output net
     - Function
   * - spare_input_0_nand_0 (input 0)
     - _25047_, u_input.overflow_count[15]
     - eco_ovf_full_n
     - low when the overflow count is 0xFFFF
   * - spare_input_0_nand_1 (input 0)
     - _00939_ (overflow), eco_ovf_full_n
     - eco_ovf_count_n
     - low when an overflow increments the count
   * - spare_input_0_inv_0 (input 0)
     - eco_ovf_count_n
     - eco_ovf_count
     - the saturated overflow enable; _47174_/A and rebuffer2073/A to rebuffer2077/A move to it from _00939_
   * - spare_input_0_inv_1 (input 0)
     - _00939_
     - eco_ovf_n
     - the unsaturated overflow, inverted; _50411_/B, the overflow_toggle XNOR, moves to it from net2076
   * - spare_input_0_mux_0 (input 0)
     - S u_input.bypass_count[15], A1 _25002_, A0 tie low as placed
     - eco_byp_full
     - high when the bypass count is 0xFFFF
   * - spare_input_2_nor_0 (input 2)
     - _24526_ (take_bypass, inverted), eco_byp_full
     - eco_byp_count
     - high when a bypass word increments the count
   * - spare_input_2_inv_0 (input 2)
     - eco_byp_count
     - eco_byp_count_n
     - the saturated bypass enable, inverted; rebuffer2226/A moves to it from _24526_ and rebuffer2241/A from _24533_

The other loads of _24526_ and _24533_ (the bypass word and bypass_valid) and of net2076 stay where they are. The longest new wires are eco_byp_full between the two groups (about 320 um), the new branches of u_input.overflow_count[15] and _25047_ to spare_input_0_nand_0 (about 210 and 190 um), eco_ovf_n (about 175 um) and the eco_ovf_count tree (about 200 um). At the antenna rule's worst case, a whole run on one layer at minimum width, eco_byp_full reaches a ratio of about 140 against the limit of 200, so the group's diode is not used. The stage's antenna report and the slack through the changed nets are read for the change's record. The revision byte is changed as in *Identification*: the load of revision bit 0 moves to the tie-low cell of bit 1 and the load of bit 1 to the tie-high cell of bit 0. Net and pin names are those of the 1.0 netlist, so the list holds only for the 1.0 layout. The spare flops are not used, so the scan chains and the clock trees stay as released.

Checks. The function checks run on the patched RTL, and a directed bench run drives each counter past 65,535 events and reads it over APB, after further events, after each domain reset alone and after rst_por_n; it fails on the 1.0 netlist. The layout checks show the base layers of the 1.1 GDS equal to those of the 1.0 GDS, the 1.0 GDS built from the tree of release 1.1 equal to the release record, and the 1.1 netlist equivalent to the patched RTL and not to the 1.0 RTL. The change was signed off under a configuration whose [frozen] table started from the 1.0 routed database. Its golden netlist, against which sign-off's equivalence check compared the final netlist, was the 1.0 synthesis with the change made in gates (each count and Gray register holds while its count is 0xFFFF, and the revision loads are swapped). The final netlist was proved equal to the patched RTL by the project's equivalence check, so the golden netlist equals it too. The procedure is that of the integration notes under *Engineering changes*.

Release 1.2
===========

Release 1.2 is a new layout of every layer with the function, register map and ports of release 1.1, made to lower the power by gating the engine's clocks (see *Power*). Its RTL holds the change of 1.1, so eco/release-1.1.patch is kept only as the record of that change and as the bad case of two checks, make eco-equivalence-bad and make bench-saturation-bad, which apply it in reverse. The ID register and CAPABILITY keep their values (see *Identification*).

The outline, the macro places, the pins, the pin order and the supply grid are those of 1.1. make release-1.1-def builds the routed DEF of 1.1 from the tag release-1.1. The floorplan stage places every signal pin where that DEF has it, from flow/release_pins.tcl, which flow/pins_from_def.py generated from it; placed by the pin placer instead, 238 pins moved with the new netlist. Sign-off's [frozen] table holds the ports, pins, pin order and outline to it, and make floorplan-release compares the macro places, the die area and the supply grid with it. The change list eco/changes.json is empty, so the ECO stage passes the routed 1.2 layout through unchanged, and the netlist that sign-off's equivalence check compares with the RTL (files.synth) is again a fresh synthesis of rtl/.

Power
=====

Sign-off's power check computes the power at the typical corner (1.20 V, 25 C) on the extracted layout, with the switching activity of the workload run of the testbench (433.9 us, 36,881 clk_core cycles, 4,533 updates). scripts/power_breakdown.py sorts its per-instance table by group, clock domain, unit and instance group. On the layout of release 1.1 (run 0015) the total is 32.33 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - registers
     - 18.02
     - 55.7%
   * - clock tree
     - 6.85
     - 21.2%
   * - combinational
     - 5.03
     - 15.6%
   * - SRAMs
     - 2.42
     - 7.5%
   * - leakage
     - 0.02
     - 0.0%

By domain, clk_core takes 26.98 mW (83.5%), clk_fft 2.69 mW, clk_apb 1.33 mW and the two-clock FIFOs 0.87 mW. By unit the engine takes 15.73 mW (48.6%), the clock trees 6.85 mW, and no other unit more than 1.75 mW. The largest instance groups are the engine's pipeline registers (9.65 mW), the clk_core tree (5.54 mW) and the multipliers with their product registers (4.61 mW, of which the 384 product registers take 1.87 mW). The engine's registers load in every cycle and have no hold multiplexers, so almost all of their power is the internal power of the clock pin, about 3.5 uW per flop, and their data inputs rarely switch. The workload issues about 6,600 operations in 36,881 cycles (4,533 updates, the state clear of 2,048 steps that follows rst_por_n, and the window accesses), one in about 5.6 cycles, and an operation spends one cycle in each of the 15 register levels from the engine's issue input to the commit register, so each stage register holds a live operation in about one cycle in 5.6 and takes a clock pulse in every cycle.

Measure. Each engine stage is clocked through a clock gate of its own, enabled by the valid bit of the stage before it: the registers of stage s (the [s] index of the RTL) load only at an edge at which stage s - 1 holds an operation. For s = 1 the enable is the engine's issue_valid input, the valid bit of the sequencer's issue register, so the first stage registers load at the edge at which the sequencer's issue register holds an operation, which is the edge at which valid[1] rises. The sequencer's issue register itself is not gated. Each group of four multipliers is gated by the valid bits of the stages that use it (1, 3, 6, 7, 9, 11 and 12) for an operation of that group. A stage register that keeps its value in a cycle without an operation is read by no later stage, because stage s + 1 reads it only in the cycle after stage s held an operation, and in that cycle the register was loaded. Outside the chain, every reader of a stage field takes it together with the stage's valid bit: the commit register's bank and FIFO write enables and its pop are valid[14] ANDed with the operation, and the sequencer and the banks use commit_op, commit_line and commit_tone only with commit_valid or a write enable. No other unit reads the engine's stage registers. The valid chain and the commit control register stay on gclk_core, because they must shift zeros and are reset. With an operation in one cycle of 5.6, a stage gate is open 18% of the time and a multiplier gate (seven cycles per operation of its group, a third of the operations) 42%. The estimated recovery is 82% of the stage registers' 9.65 mW and 58% of the product registers' 1.87 mW, 9.0 mW, before any credit for the gated part of the clk_core tree, against the 4.85 mW needed. The other units are left as they are: none takes more than 5.4%, and gating their registers would recover less than the margin below the target.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - stage gate s, s = 1 to 14
     - issue_valid for s = 1, valid[s - 1] otherwise
     - the [s] registers of the control and data pipeline, and the stage's working registers (power_man and power_shift at 3, u_align at 4, recip_in at 5, the reciprocal's table and result registers at 6 and 7, estimate at 8, smooth_diff at 13, sum_i, sum_q and smooth_new at 14)
   * - stage gate 15
     - valid[14]
     - commit_fifo_wdata and commit_bank_wdata
   * - multiplier gate g, g = 0 to MULT_COUNT / 4 - 1
     - an operation of group g in stage 1, 3, 6, 7, 9, 11 or 12
     - the product registers of group g

Clock gates. Every gate is rfc_clock_gate, a latch-based gate cell whose test enable is scan_en, so scan shift clocks every register. The enables are registers on gclk_core (valid, group) or the sequencer's issue register, with at most a comparator and an OR between the register and the gate. A gate's enable is timed against the gate's clock pin at the slow corner for setup and at the fast corner for hold, and sign-off's timing check includes these clock gating checks. The gate's clock pin is about one gate delay and the depth of its subtree (0.3 to 0.6 ns at the slow corner for the clones of the layout) earlier than the registers that launch the enable, so the hold check has that much in hand, and the setup check loses it from a period of 11.764 ns. Hold repair treats the gating checks like any other hold check. A domain reset clears the valid chain asynchronously. An enable that falls while the clock is low is taken by the latch before the next rising edge, and one that falls while the clock is high changes nothing until the clock falls, so the gated clock never carries a partial pulse. The engine is empty before clk_core stops, so every engine gate is closed during a stop, and the first operation after the restart opens them stage by stage. Window accesses and state clear steps pass through the same stages with their valid bits, so they open the same gates.

Clock tree. The registers of one gate are spread over the whole engine, which lies along the central channel, so a single tree below a gate came out about five buffer levels deep and its registers 0.6 ns after those of the trunk's taps. Feeding the gates from a buffer of their own on the trunk's first stage still left them 0.4 ns late, and the 18 trees across the channel overflowed the global route. The clock tree stage therefore clones each engine gate once for every trunk leaf that is nearest in x to some of its registers. A group of fewer than 12 registers (gate_group_min in flow/route_settings.tcl) joins the larger of the neighbouring leaves' groups. Each clone takes the gate's enable and test enable and is placed at the centre of its registers, so its tree is as local as a tap's. The gates of a leaf hang, in the order of their height, on feed buffers of at most six (gate_feed_fanout), so that no trunk leaf drives more than the fanout limit of eight. The 18 gates of the RTL become 86 gate cells in the netlist of release 1.2, 88 with the two root gates. The SRAM clock pins of clk_fft get taps of their own too, on a buffer beside the clk_fft root gate that joins the gate's output only after the tree is built, because the tree builder otherwise hung that buffer three levels down the gate's tree.

Every root below the trunk (the taps, the gates and their clones, and the buffer of the ungated registers) is padded with delay cells up to the latest register tree, and clk_fft and clk_apb are padded to the same latency. The clock tree stage balances the roots on wires estimated from the placement, and the global route stage balances them once more on the global routes, both with flow/clock_balance.tcl. The second balance is needed because on the routes the gates' trees came out up to 0.3 ns later than the taps' trees, and the clk_core skew was 0.54 ns.

The SRAM taps lead the registers by 0.25 ns (macro_clock_lead, 0.4 ns in release 1.1), so that the skew, which counts the SRAM clock pins, stays under 0.5 ns. Since release 1.3 the bank SRAMs lead by 0.35 ns and their capture registers lag by 0.1 ns, for the one-cycle read at 10 ns (see *Speed grade*). The hold that the smaller lead costs at the SRAM inputs is recovered by repairing the paths into the SRAMs with 0.1 ns more hold margin than the others (sram_hold_margin). The flow applies it as a hold uncertainty on the SRAM clock pins, and the delivered constraints are unchanged. In scan shift one clock reaches every register, so the crossings between the domains become timed paths with a hold check. The repair stages hold each crossing to a data path of at least 0.32 ns since release 1.3 (0.25 ns before), which covers the skew between the domains' trees, while the delivered constraints keep no hold check on them. The general hold margin of the repair is 0.085 ns (0.1 ns in release 1.1). With 0.1 ns and the gates, hold repair added over 1,000 buffers, most of them on the direct register-to-register paths between neighbouring stage trees and on scan paths, and the global route overflowed, and with 0.07 ns some paths that the repair had met on the global routes missed by up to 0.11 ns once routed. Slew and capacitance are repaired at the clock tree stage with a margin (route_electrical_margin, 15% until release 1.2 and 25% since), since sign-off's slow corner takes the extracted capacitance times 1.12. Repaired only on the routes instead, the 15% margin buffered 220 nets there and overflowed the global route; release 1.3 repairs them on the routes a second time, after the hold repair (see *Speed grade*). A last hold repair runs on the detailed routes since release 1.3 (stage 12_route_hold): the routes are extracted as sign-off extracts them (the kit's nominal rules, the vias at the process specification's maximum, capacitance times 1.12 at the slow corner and 0.88 at the fast one), every endpoint is repaired to 0.07 ns at the fast corner, and the nets of the added and moved cells are routed again. On release 1.3 it added 511 buffers, 218 of them in front of scan inputs and 233 in front of register data inputs, and took sign-off's hold from +0.035 to +0.075 ns.

make clock-tree on the flow's final database gives at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew (ns), 1.1
     - Skew (ns), 1.2
     - Insertion (ns), 1.1
     - Insertion (ns), 1.2
   * - clk_core
     - 0.575
     - 0.420
     - 1.995
     - 2.417
   * - clk_fft
     - 0.188
     - 0.152
     - 1.861
     - 2.330
   * - clk_apb
     - 0.075
     - 0.039
     - 1.842
     - 2.168

The insertion delay is higher than in release 1.1 because every tree is padded to the gated trees. These figures rest on the flow's own extraction. On sign-off's parasitics (make clock-tree in run 0018) the released layout gives skews of 0.507, 0.170 and 0.042 ns and insertion delays of 2.570, 2.404 and 2.205 ns (clk_core, clk_fft, clk_apb), within the limits of 0.6 and 2.7 ns; the clk_core skew misses the 0.500 ns that release 1.2 aimed at by 7 ps. An earlier layout of the same tree settings (run 0017) read 0.602 ns and 2.828 ns there: the trees move by 0.1 to 0.2 ns between layouts, so every layout is read again on sign-off's parasitics.

The global route stage repairs slew and capacitance once more after its setup repair, with the same 15% margin as the repair after the tree. Without it, a stage-to-stage net of 900 um and a setup repair buffer reached 327 and 316 fF in sign-off's extraction, which reads maximum capacitance 12% above the nominal, against the limit of 300 fF.

Result. On the layout of release 1.2, with the same workload activity, sign-off's power check of run 0018 gives 22.13 mW, 31.6% below the 32.33 mW of release 1.1, against the goal of at most 27.48 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - registers
     - 18.02
     - 10.53
   * - clock tree
     - 6.85
     - 6.59
   * - combinational
     - 5.03
     - 3.04
   * - SRAMs
     - 2.42
     - 1.95
   * - leakage
     - 0.02
     - 0.015
   * - total
     - 32.33
     - 22.13
   * - engine pipeline registers
     - 9.65
     - 3.23
   * - multipliers with product registers
     - 4.61
     - 2.36
   * - clock tree of clk_core
     - 5.54
     - 5.41

The clock tree holds the engine gates, their clones and the balance pads, whose leaf nets below a closed gate do not switch. It takes 6.59 mW, against 6.85 mW in release 1.1 and 7.01 mW on the earlier layout of run 0017.

Speed grade
===========

Release 1.3 adds a 100 MHz grade of clk_core (10.000 ns) to the 85 MHz of the earlier releases. One layout and one GDS are signed off at both, so a chip can run the slice's core at either. clk_fft, clk_apb, the scan clock, the port budgets, the outline and the memories are unchanged. Function, schedule, register map, ports and the ID register (0x52464302) are those of release 1.2: every register at the boundaries of the engine, the sequencer and the banks takes the same value in the same cycle as in release 1.2, at both grades. The faster clock is met by retiming inside the engine's existing stages and by a planned clock lead of the bank SRAMs, and no stage is added.

Timing of release 1.2
---------------------

Run 0020 timed the routed layout of release 1.2 with sign-off's slow-corner parasitics at both periods (scripts/timing_study.tcl and scripts/timing_study.py). Its worst paths by group, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack at 11.764
     - Slack at 10.000
     - Failing endpoints at 10.000
   * - engine multipliers (operand select and product)
     - +0.185
     - -1.579
     - 85
   * - bank SRAM read into the capture register
     - +0.825
     - -0.939
     - 256
   * - engine stage to stage
     - +0.940
     - -0.824
     - 41
   * - sequencer into the engine
     - +1.681
     - -0.083
     - 2
   * - engine into the sequencer and FIFOs
     - +2.325
     - +0.561
     - 0
   * - FIFO SRAM reads
     - above +2.5
     - +1.451
     - 0
   * - ports
     - +2.069
     - +2.069
     - 0
   * - clock gate enables, crossing bounds
     - above +2.5
     - above +2.5
     - 0

Release 1.2 lost 0.70 ns of setup against release 1.1 on the same path, a weight register of cycle 6 into a multiplier's product register. With the flow's own parasitics the loss is 0.53 ns: the launch clock passes the stage gate and the capture clock the multiplier group's gate, which together leave the capture 0.04 ns earlier against the launch, and the data path is 0.48 ns longer, because each weight bit drives the operand selects of all twelve multipliers, spread over 1.6 mm of the channel, through a repair buffer of the smallest drive (1.04 ns on 185 fF). Sign-off's extraction reads this longer net 0.17 ns slower again. The wire length rose by 250,000 um (11%), of which 141,000 um are nets between engine registers and gates and 64,000 um the clock tree, whose gates are cloned at every trunk leaf and whose enables run the length of the channel. The registers of every engine stage lie spread over the whole channel in both releases, so the net between two stage registers can cross it, and in release 1.2 the stages 9 to 14 also fill the strips beside the input and output FIFOs. The 900 um net of release 1.2 was such a stage-to-stage net.

Budgets at 10 ns
----------------

Every register-to-register path of clk_core has 10.000 ns less 0.353 ns of setup uncertainty, 0.30 to 0.38 ns of setup at the scan flop, and about 0.38 ns between the launch and capture clocks from the OCV derates below the trunk and the spread between register trees, so about 8.9 ns of cell and wire delay. The groups are budgeted as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget at 10 ns
     - Change
   * - bank SRAM read
     - one cycle, with the SRAM clock 0.45 ns ahead of its capture register
     - capture register at the SRAM output pins with no buffer between, planned clock lead (below)
   * - paths into the bank SRAMs
     - 8.9 ns less the 0.35 ns lead and the SRAM's setup of at most 0.65 ns
     - none
   * - engine multipliers
     - 8.9 ns, of which 7.5 ns for the product
     - operands registered at each multiplier, so the select and its fanout move into the cycle before
   * - engine product selects
     - 8.9 ns
     - group tags held one-hot in every stage, so a product is taken by an AND-OR of registered selects
   * - smoothed power difference (cycle 12)
     - 8.9 ns
     - the term with S is formed in cycle 11, so cycle 12 adds it to the product sum alone
   * - weight step, state word and commit (cycle 14)
     - 8.9 ns
     - the commit's source select is decoded in cycle 13
   * - sequencer into the engine (cycle 4)
     - 8.9 ns
     - lambda formed at the configuration take, so cycle 4 adds a register to u
   * - FIFO SRAM reads, 6.6 ns and 5.3 ns at the slow corner
     - 8.9 ns and 12.5 ns
     - none
   * - crossing bounds
     - 10.000 ns from clk_core, 14.153 ns between clk_fft and clk_apb
     - none
   * - ports
     - as in the limits
     - none

Bank read at 10 ns
------------------

The bank read stays a one-cycle path, from the SRAM's clock pin at the edge that ends the issue cycle to the bank's capture register at the next edge, with no multicycle exception. Its parts at the slow corner:

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - SRAM clock to A_DOUT with under 10 fF of load, 9.02 to 9.05 ns, with the 5% late derate
     - 9.50
   * - wire from the pin to the capture register beside it
     - 0.02
   * - setup of the capture register (scan flop) at the 0.08 ns slew of A_DOUT
     - 0.30
   * - setup uncertainty
     - 0.353
   * - total, against the 10.000 ns period
     - 10.17

Release 1.2 lost its margin here in two ways (run 0020): a repair buffer on A_DOUT, which raised the slew at the capture register to 0.89 ns and its setup to 0.54 ns, and a clock lead of only 0.25 ns, of which the derates left 0.125 ns. Release 1.3 therefore places every capture register at its SRAM's output pins, and the flow keeps the A_DOUT nets free of buffers (they are excluded from repair and make place-report counts the cells between each pin and its register, which must be none). The clock is planned as follows. The SRAM clock pin and the bank's capture registers are separate roots of the balance, both fed from the trunk leaf nearest the SRAM's clock pin, so that the two branches have the trunk and the leaf in common. The capture registers are balanced to the latest register tree of clk_core plus capture_clock_lag (0.1 ns), and the SRAM clock pin to that latest tree less bank_clock_lead (0.35 ns), so the SRAM's clock leads its capture registers by 0.45 ns as drawn. The balance takes the latest register tree from the roots of the plain registers and the gates alone, never from an SRAM or capture root, so a second balance on the global routes does not move it. The two branches below the leaf carry about 1 ns each, mostly balance pads, and the 5% derates less the reconvergence credit take about 0.1 ns of the lead, which leaves about 0.3 ns and a slack of about +0.1 ns at 10 ns. At 11.764 ns the same path has about +1.9 ns. The FIFO SRAMs keep the 0.25 ns lead of release 1.2 (macro_clock_lead).

The lead counts in the clk_core skew as scripts/clock_tree.tcl measures it, from the earliest to the latest arrival over every register clock pin and macro clock pin of the domain. The bank SRAM pins are the earliest sinks and the capture registers are meant to be the latest, with every other register between them, so the skew is 0.45 ns plus whatever the other register trees come out later than the capture registers once routed. In release 1.2 the register trees came out up to 0.26 ns after the balance target on sign-off's parasitics, which would take the skew to about 0.61 ns, so the lead and the lag are set from the skew of the routed layout on sign-off's parasitics and not from the estimate. The insertion delay of the capture registers is the latest register tree plus 0.1 ns, and the latest register tree must therefore stay under 2.6 ns.

The capture registers feed only the state select of cycle 2 and the sequencer's window read register, with under 3 ns of logic, so their 0.1 ns lag costs nothing that binds. The paths into the SRAMs (address and read enable from the issue register, write data, address and enable from the commit register) lose the 0.35 ns lead. With at most 0.65 ns of SRAM setup and the wire and logic from the channel they were estimated at several ns of slack at 10 ns, and the layout gives +2.25 ns (A_MEN of u_bank0, with the delay cells of its hold repair). Their hold gains the same 0.35 ns, and reads +0.090 ns at the fast corner on the layout. The read's hold at the fast corner is the SRAM's 3.29 ns clock to output less the lead there and the capture register's hold, +2.93 ns on the layout. On the layout the read's setup at 10 ns is +0.114 ns, with 0.3 ps of wire between each output pin and its register, and +1.878 ns at 11.764 ns.

Engine
------

ENGINE_DEPTH stays 15 and the schedule of *Update arithmetic* is unchanged. Four changes inside the stages shorten the longest paths, and each keeps every register at the engine's boundary in its cycle:

- Each multiplier takes its two operands from registers of its own. They load at the end of the cycle before the product's cycle, with the values that the owning stage's registers take at that edge, and the owner is decoded from the valid bit and tag of the stage before (from issue_valid and issue_group for the products of cycle 1). The product register then takes the operand registers' product alone, and the operand select with its fanout moves into the cycle before, where its inputs are registers or short logic. Each group has a clock gate for its operand registers, open when a stage of the group will own the multipliers in the next cycle, beside the gate of its product registers. The reciprocal's result register of cycle 6 is removed, because its only reader is the operand register of the product P_m R, which takes the interpolation's result directly.
- The stage tag that names a product's group is decoded one-hot in cycle 1 and carried one-hot through the stages, and the stage that uses a product takes it by an AND-OR of its tag bits.
- In cycle 12, S' needs the square of the estimate's magnitude less S 2^9, plus 2^(m+8). The term 2^(m+8) - S 2^9 is formed from the registers of cycle 11 and held in a register of cycle 12, so cycle 12 adds one register to the sum of two products.
- The sequencer forms lambda24 = 2^24 - 2^(24-n) at the configuration take, in the register that held n, and cycle 4 adds u24 to it.
- The commit's choice of the state word (update, window write data or the cleared word) is decoded from the operation of cycle 13 into two registers of cycle 14.

The operand registers, the one-hot tags, the cycle-12 term, the lambda register and the decoded choice are copies or precomputed values of registers that exist, and serve the timing alone. At MULT_COUNT 12, the built configuration, they add about 430 flip-flops. make cycle-compare runs every testbench run at 85 MHz on the RTL of release 1.2, with the two reset mends of release 1.3 applied (see *Configuration set* and *State window*), and on the present RTL, and requires the same tone_out words in the same clk_fft cycles, the same APB read data in the same clk_apb cycles and the same irq.

Constraints by grade
--------------------

The functional SDC takes the clk_core period from the variable CORE_PERIOD, 11.764 ns unless set, and the flow and sign-off set it to 10.0 for the 100 MHz grade. Every bound that counts in core periods follows it: the crossings between clk_core and the other clocks, the asynchronous inputs and the stop acknowledges. The setup uncertainty of clk_core stays 0.353 ns at both grades, 3% of 11.764 ns, which is more than 3% of 10 ns. The shift mode has no clk_core period. The hand-off carries the SDC of both grades. The bank read has no exception.

The latency is that of release 1.2 in core cycles, 430.9 ns at 85 MHz and 383.2 ns at 100 MHz, against 600 ns. The minimum reset lengths in clk_core cycles are unchanged: 4 cycles, 47.1 ns at 85 MHz and 40.0 ns at 100 MHz, and rst_por_n stays at 80 ns, set by clk_apb. Each gated pulse loses the same time at the gate as before, about 0.14 ns at the slow corner, so the shortest pulse at 10 ns is about 48.6% of the period against 45%.

Layout
------

One layout is built with clk_core at 10 ns and signed off at both periods. The outline, macro places, pins, pin order and supply grid are those of release 1.2, and sign-off's [frozen] table and make floorplan-release compare them with the routed DEF of release 1.2 built from the commit of its tag. Clock trees, gate clones and spare cells follow the plans of releases 1.0 and 1.2, with the capture roots above and one change: a gate's group of registers on a trunk leaf that spreads over more than 300 um from north to south gets a clone for each half. Without it the commit stage's gate on the west leaf clocked registers beside both the output FIFO and the south banks, its tree came out 0.37 ns after all others on the global routes, and the balance took the insertion delay to 2.76 ns. The hold repair on the detailed routes of the first layout of release 1.3 stays (stage 12_route_hold).

The first synthesis takes 485,528 um2 of cells at MULT_COUNT 12, 54.9% of the free area against 53.0% in release 1.2. The pocket above the keep-out holds cells as on the first layout of release 1.3, and the detailed placer finds the free rows 89.1% used.

Metal2 must reach the kit's density minimum of 35% over the block and 25% in every 800 um window. Fill reaches 33.57% and 24.2% in the window at (1525, 0), for the reasons given in the verification notes. Metal2 straps tied to the rails, planned into the grid before placement (1.6 um every 18.9 um between the TopMetal1 straps, 8.5% of the rows), were tried: the detailed placer refuses every site under a Metal2 supply shape, and with the rows 88.8% used 2,089 cells found no site, while the same database without the straps placed. Straps over the rows therefore take their own area out of rows that the design already fills, and the grid stays that of release 1.2. The density stays open, and the GDS must not go to the chip below it: a larger outline, or fewer cells in the rows, is what would settle it.

Fill
====

The block is filled on the layers that it owns: Activ and GatPoly outside the standard cells, and Metal1 to Metal5 and TopMetal1 wherever their spacing rules allow. TopMetal2 belongs to the chip. No layer is filled inside the PLL keep-out, and Metal1 to Metal4, which the SRAMs use, are not filled over a macro's footprint. Metal5 and TopMetal1 are filled over the SRAMs, since without that they stay far under their density minimum. Fill is added to the GDS by a scripted stage after the merge, on the kit's filler layers, in tiles sized by the kit's filler rules. The clock nets are taken from the routed database, and fill keeps 1.0 um from their wires on the wire's own layer and 0.5 um on the layers directly above and below, so the coupling that fill adds to a clock net is a small fraction of its wire capacitance and does not eat the fast-corner hold margin. The SRAM input nets keep only the drawn spacing, because the flow repairs the paths into the SRAMs with 0.1 ns more hold margin than the others (see *Power*, Clock tree), which covers the coupling of fill at that spacing. Until release 1.1 both kinds of net kept 2.0 um on all three layers. The gated clock trees of release 1.2 more than double the clock nets, and with the old keep-out Metal2 stayed under its global density minimum. Sign-off extracts the routed database, not the GDS, so its parasitics do not include fill. The added coupling at these distances, and the densities, are given in the integration notes.

Scan hand-off
=============

A scan description is generated from the final database: for each chain its scan_in and scan_out ports, its length, its clock domain and its flops from scan_in to scan_out, and the shift protocol (scan_en high, one 25 MHz scan clock on all three clock pins, the root gates opened by scan_en, the reset synchronizers held inactive by scan_en). make scan-shift checks the description against the final netlist as well as shifting through every chain.

Unit connections
================

Signals between units, other than the operation fields of the engine's issue and commit registers (see *Update arithmetic*, *Engine ports*), are listed below. A signal crosses into another domain only through rfc_sync at the receiver, or as data held stable under a synchronized request (qualified). The qualified signals are win_write, win_line, win_tone and win_wdata (under win_go, which the responder raises from its synchronized win_req), the configuration set (under the sequencer's synchronized cfg_req) and win_err and win_rdata (under the register bank's synchronized win_ack).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Domain
     - Meaning
   * - gclk_core, gclk_fft
     - rfc_clkrst
     - all
     -
     - gated clocks
   * - core_rst_n, fft_rst_n, apb_rst_n
     - rfc_clkrst
     - all
     - own
     - domain resets, assertion and release at an edge (rst_por_n asynchronous)
   * - core_por_n, fft_por_n, apb_por_n
     - rfc_clkrst
     - all
     - own
     - retained-register resets
   * - scan_en
     - port
     - rfc_clkrst, rfc_fifo_in, rfc_fifo_out, rfc_state_bank
     - scan
     - opens the root gates, holds the internal resets inactive and the SRAM enables off
   * - in_push_valid, in_push_data[63:0]
     - rfc_input
     - rfc_fifo_in
     - fft
     - word for the input FIFO write register
   * - in_full_fft
     - rfc_fifo_in
     - rfc_input
     - fft
     - input write pointer 512 ahead of the synchronized commit pointer
   * - bypass_valid, bypass_data[63:0]
     - rfc_input
     - rfc_output
     - fft
     - bypass register
   * - input_busy_fft
     - rfc_input
     - rfc_clkrst
     - fft
     - input register or bypass register holds a word
   * - in_write_busy_fft
     - rfc_fifo_in
     - rfc_clkrst
     - fft
     - input FIFO write register holds a word
   * - in_empty_fft, out_empty_fft
     - rfc_fifo_in, rfc_fifo_out
     - rfc_clkrst
     - fft
     - FIFOs empty as seen from clk_fft
   * - in_pop_valid, in_pop_data[63:0]
     - rfc_fifo_in
     - rfc_sequencer
     - core
     - next input FIFO word from the head buffer, taken when valid and ready are both high
   * - in_pop_ready
     - rfc_sequencer
     - rfc_fifo_in
     - core
     - head register empty, or its word issues in this cycle
   * - issue_group[1:0]
     - rfc_sequencer
     - rfc_engine
     - core
     - issue register, multiplier group of the operation's slot
   * - commit_bank_we_next[3:0]
     - rfc_engine
     - rfc_sequencer
     - core
     - banks that the commit register writes in the next cycle, from the registers of engine cycle 14
   * - commit_pop
     - rfc_engine
     - rfc_fifo_in
     - core
     - commit pointer increment
   * - commit_fifo_we, commit_fifo_wdata[63:0]
     - rfc_engine
     - rfc_fifo_out
     - core
     - output FIFO write and write pointer increment
   * - in_empty_core, out_empty_core
     - rfc_fifo_in, rfc_fifo_out
     - rfc_clkrst
     - core
     - FIFOs empty as seen from clk_core
   * - out_room_core
     - rfc_fifo_out
     - rfc_sequencer
     - core
     - register, more than ENGINE_DEPTH + 3 (18) output FIFO entries free
   * - out_pop_valid, out_pop_data[63:0]
     - rfc_fifo_out
     - rfc_output
     - fft
     - next output FIFO word, from the SRAM read data or the skid register, taken when valid and ready are both high
   * - out_pop_ready
     - rfc_output
     - rfc_fifo_out
     - fft
     - no bypass word waiting
   * - out_commit
     - rfc_output
     - rfc_fifo_out
     - fft
     - register, tone_out_valid is high with a FIFO word, commit pointer increment
   * - tone_out_valid
     - rfc_output
     - rfc_clkrst
     - fft
     - port register, a word is being delivered
   * - seq_idle
     - rfc_sequencer
     - rfc_clkrst
     - core
     - register, nothing in flight, head register empty, no window access waiting or held, and no clear requested and unacknowledged or still running, low during the core reset and for at least two cycles after it
   * - stop_pending_core
     - rfc_clkrst
     - rfc_sequencer
     - core, retained
     - core_stop_req or fft_stop_req, synchronized, overrides issue hold
   * - win_req
     - rfc_regs
     - rfc_clkrst
     - apb, retained
     - window request level
   * - win_write
     - rfc_regs
     - rfc_clkrst, rfc_sequencer
     - apb, retained
     - window direction, stable while win_req is high
   * - win_line[1:0], win_tone[10:0]
     - rfc_regs
     - rfc_sequencer
     - apb, retained
     - window address, stable while win_req is high
   * - win_wdata[63:0]
     - rfc_regs
     - rfc_engine
     - apb, retained
     - window write data, stable while win_req is high
   * - win_go
     - rfc_clkrst
     - rfc_sequencer
     - core, retained
     - level, the responder passes an access
   * - win_done, win_done_rdata[63:0]
     - rfc_sequencer
     - rfc_clkrst
     - core
     - one-cycle pulse, the access has ended, with read data
   * - win_ack, win_err, win_rdata[63:0]
     - rfc_clkrst
     - rfc_regs
     - core, retained
     - responder answer, data stable while win_ack is high
   * - force_bypass
     - rfc_regs
     - rfc_clkrst
     - apb
     - CTRL.force_bypass
   * - path_open
     - rfc_clkrst
     - rfc_input, rfc_regs
     - fft (ungated), retained
     - engine-path state
   * - core_accepting, core_stop_ack, fft_stop_ack
     - rfc_clkrst
     - rfc_regs
     - own, retained
     - status
   * - cfg_req, cfg_tones_per_symbol[11:0], cfg_lambda_shift[3:0], cfg_smooth_shift[2:0]
     - rfc_regs
     - rfc_sequencer
     - apb, retained
     - configuration set, stable while cfg_req is high
   * - cfg_ack, cfg_need
     - rfc_sequencer
     - rfc_regs
     - core
     - set taken, and no valid set held (after a core reset)
   * - engine_lambda[24:0], engine_smooth_shift[2:0]
     - rfc_sequencer
     - rfc_engine
     - core
     - lambda24 and m of the set held by the core, to the engine's cfg_lambda and cfg_smooth_shift
   * - issue_hold
     - rfc_regs
     - rfc_sequencer
     - apb
     - CTRL.issue_hold
   * - clear_req
     - rfc_regs
     - rfc_sequencer
     - apb, retained
     - state clear requested, set by rst_por_n
   * - clear_ack
     - rfc_sequencer
     - rfc_regs
     - core
     - state clear finished
   * - overflow_count_gray[15:0], bypass_count_gray[15:0], overflow_toggle
     - rfc_input
     - rfc_regs
     - fft, retained
     - Gray-coded counters and an overflow event toggle

RTL freeze
==========

The RTL was first frozen at MULT_COUNT 8, when the engine implemented only the eight-multiplier schedule. A later design review found that MULT_COUNT had not been set by the cell count (24,261 cells, 22% under the estimate) and that the engine was pipelined for a faster clock than its own. That review is the reason for reopening the freeze. The engine now builds MULT_COUNT 8 or 12 from groups of four single-stage multipliers with a depth of 15, and the sequencer issues three operations in four cycles at 12 (see *Update arithmetic*, *The tone sequencer* and *Bank conflicts*). Both values were synthesized with the same settings, and 12 came nearest the estimate (run 0008).

The RTL is frozen again at the commit that carries this section, with MULT_COUNT 12. The planned size is the measured one below, 3.8% under the estimate of about 31,000 cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - MULT_COUNT
     - 12 (8 gives 24,341 cells)
   * - Cells at the first synthesis
     - 29,810 (28,838 without buffers and ties), 4,759 flip-flops
   * - Standard-cell area at the first synthesis
     - 469,614 um2
   * - Die
     - 2325.12 x 1549.80 um, 3.6034 mm2
   * - Core
     - 2284.80 x 1512.00 um
   * - Starting utilization
     - 0.531
   * - Update rate
     - 85 M/s x 12 / 16 = 63.75 M/s for streams whose lines rotate

The outline follows from the first synthesis. The free area is 469,614 / 0.53 = 886,064 um2. Adding the macro footprints (2,460,368 um2) and the part of the PLL keep-out inside the core gives the core, which at a 3:2 die with the margins of *Floorplan* and snapped to whole sites and rows gives the outline above (0.531 against the snapped free area of 885,040 um2). flow/outline.tcl and flow/outline.json hold these numbers, and later syntheses no longer move them. A later change to the RTL needs a reason from a report, a review finding or a failing test. The hand-off review that followed asked for two such changes, made at this freeze without moving the outline: the ID register's revision byte now comes from the tie cells of rfc_revision (see *Identification*), and the CAPABILITY register gives MULT_COUNT and the line count to driver software and the testbench. Synthesis of the changed RTL gives 29,718 cells and 469,485 um2, a starting utilization of 0.530, and 615 spare cells are added in the layout (see *Spare cells*).
