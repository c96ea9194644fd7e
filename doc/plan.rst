=======================
GOWANDA-RFC design plan
=======================

GOWANDA-RFC is one of four slices of the RFI canceller in a 16-line bonded VDSL2 vectoring receiver. It serves four lines. For each upstream tone the DMT receive engine delivers one 64-bit word that carries the differential-mode value d and the common-mode sensor value x. The block subtracts the estimate r = w x, where w is a complex weight kept per line and tone, returns e = d - r together with r, and then updates w and the inverse common-mode power P by one-tap complex RLS with forgetting. It is built in IHP SG13G2 as one flat hard macro, gowanda_rfc, with its core at 85 MHz.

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
     - 85 MHz
     - 11.764 ns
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

The functional clocks are mutually asynchronous. Each stoppable clock passes through one root gate (rfc_clock_gate around sg13g2_slgcp_1) beside its pin. The gate enable comes from a register on the ungated clock, so it changes only just after a rising edge, while the gate's latch is closed, and every gated pulse is a whole pulse of the source clock. The test enable of both gates is scan_en. The stop controllers, the reset synchronizers, the window responder and the engine-path state run on the ungated clocks. Everything else of clk_core and clk_fft runs on the gated clocks.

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

The domain reset of every register is synchronized in assertion as well as release. Nearly every register of the block reaches a commit register, a FIFO write register, an SRAM pin or a port register within a few cycles, so a reset that cleared some of them between clock edges could let a commit or an SRAM access take a mixture of cleared and live values. With assertion at an edge, a reset clears every register of the domain in the same cycle, and a commit, an SRAM access or a port transfer happens whole or not at all. rst_por_n still clears every register at once without a clock, because the PLLs may not run at power-up.

The retained registers are reset only by rst_por_n. They are:

- both FIFOs' write pointers, commit pointers and their Gray copies, and the synchronizers that carry them,
- the stop controllers, the root gate enables and the stop acknowledges,
- the engine-path state,
- the window responder and its read-data register,
- the register bank's holding registers for the configuration set, the state window and the state clear, with their request flags,
- the bypass and overflow counters.

A domain reset therefore neither loses nor duplicates a word in a FIFO, never moves a clock gate, and never tears a value that another domain is sampling.

Minimum lengths
---------------

A reset port must stay low for at least four rising edges of its domain's clock: two for the synchronizer, one for the output register and one to spare. rst_por_n must stay low for four edges of every clock, 80 ns at the nominal frequencies. No handshake needs a longer reset, because every handshake register is retained and finishes across a domain reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
   * - rst_core_n
     - 4 clk_core periods (47.1 ns)
   * - rst_fft_n
     - 4 clk_fft periods (56.6 ns)
   * - rst_apb_n
     - 4 clk_apb periods (80 ns)
   * - rst_por_n
     - 80 ns, with every clock running

While a domain is in reset no port of that domain accepts a transfer. tone_in words that arrive while the clk_fft domain is in reset are dropped without a count. apb_pready stays low while the clk_apb domain is in reset.

Commit and replay
=================

A word commits in the cycle in which the engine's commit register is loaded. The commit register drives, from the same edge, the bank write, the output FIFO write, the output FIFO write pointer increment and the input FIFO commit pointer increment.

The input FIFO has a write pointer on clk_fft, and a read pointer and a commit pointer on clk_core. The read pointer moves when the sequencer pops a word. The commit pointer moves when a word commits. While the clk_core domain is in reset, the read pointer is loaded from the commit pointer in every cycle, so the sequencer restarts at the oldest word that has not committed and no update is made twice.

The output FIFO has a write pointer on clk_core, and a read pointer and a commit pointer on clk_fft. The read pointer moves when the output stage fetches a word. The commit pointer moves at each clk_fft edge at which tone_out_valid, a register, is high with a FIFO word. While the clk_fft domain is in reset the read pointer is loaded from the commit pointer in every cycle, so delivery restarts at the first word not delivered and no word is sent twice. The only words that a clk_fft reset discards are those in the input register, the input FIFO write register and the bypass path. None of them has made an update.

Pointers cross as Gray codes through two-stage synchronizers. A FIFO is empty on its read side when the synchronized write pointer equals the read pointer, and full on its write side when the write pointer is 512 (input) or 256 (output) ahead of the synchronized commit pointer.

Engine path and bypass
======================

The engine-path state is one register in rfc_clkrst on the ungated clk_fft, reset to closed by rst_por_n. It is open only when all of these hold, each through its own synchronizer:

- the clk_core stop controller is running with no stop requested, and the clk_core domain is out of reset (the core-accepting level, made on the ungated clk_core),
- core_stop_req is low,
- the force-bypass bit of CTRL is clear.

The input stage reads the state for each word. A word goes into the input FIFO when the path is open and the FIFO is not full. Otherwise it takes the bypass path. A word that found the path open but the FIFO full increments the overflow counter and raises the overflow interrupt. Every word that takes the bypass increments the bypass counter. No word is dropped, except those that arrive while the clk_fft domain is in reset.

A bypass word leaves with corrected value d, estimate 0 and corrected flag 0. Engine-path words leave with corrected flag 1, including words whose tone is disabled or out of range.

Output order
------------

Engine-path words leave in arrival order, and bypass words leave in arrival order. The output stage gives a waiting bypass word priority over a FIFO word, so a bypass word can leave ahead of engine-path words that arrived before it, but never after an engine-path word that arrived after it. tone_out can send a word in every clk_fft cycle, and bypass words arrive at most every other cycle, so the output FIFO drains at least every other cycle.

The tone sequencer
==================

The sequencer issues at most one operation every two core cycles, always in the same phase of a free-running slot toggle. An operation is a tone word, a state-window read, a state-window write or one step of the state clear. Issue registers the bank address and enable at the SRAM pins, so the state word is in the bank's capture register two cycles later. The engine's commit register is loaded ENGINE_DEPTH cycles after issue, and ENGINE_DEPTH is odd, so bank writes always fall in the other phase and never meet a read.

Interlock
---------

The sequencer keeps a shift register of the line and tone of every operation issued and not yet committed. A word, or a window access, whose line and tone match an entry waits until that entry commits. Other words do not pass it, so words of every line leave the input FIFO in arrival order.

With D = ENGINE_DEPTH = 21 cycles from issue to commit, the next operation on the same line and tone can issue in the first even slot after the commit, 22 core cycles (258.8 ns) after the previous one. At the fastest input (one word every two clk_fft cycles, 28.306 ns) the same line and tone must therefore recur no more often than every 22 x 11.764 / 28.306 = 9.14 words, so active lines times tones per symbol must be at least 10. Closer repeats back up the input FIFO, and once it is full, words take the bypass and are counted as overflow.

Issue hold
----------

The issue-hold bit of CTRL stops tone words from issuing. It does not stop window accesses or the state clear. It reaches clk_core through a synchronizer of its own, outside the configuration set, and it is ignored while core_stop_req or fft_stop_req is high, so a stop always drains.

Configuration set
-----------------

tones_per_symbol, lambda_shift and smooth_shift form the configuration set. The register bank copies them into holding registers and raises a request only when its handshake is idle, and it keeps them stable until the core acknowledges. The core takes a new set at the first symbol start at the head of the sequencer after the request, once the engine is empty, so every word in the engine sees one set. After a core reset the core has no valid set. It asks for one, takes the next request at once without waiting for a symbol start, and issues no tone word until then. An APB reset restores the registers' reset values, which then cross the same way. A request already sent finishes across an APB reset.

State window
------------

An APB write to WINDOW_CMD starts one state read or state write. The register bank holds the command, line, tone and write data in retained registers and raises a request. The window responder in rfc_clkrst, on the ungated clk_core, answers every request. When the clk_core stop controller is not running, a stop is requested, or the clk_core domain is in reset, it answers at once with an error and the bank is not touched. Otherwise it passes the access to the sequencer and waits. The sequencer gives a window access priority over tone words, issues it once its line and tone are no longer in flight, and reports it done when a read's data is captured or a write commits. If the clk_core domain is reset while the access is held, the responder answers with an error, and a write may or may not have been made. The stop controller does not close the clk_core gate while the responder holds an access.

State clear
-----------

The state clear writes the cleared state word to every tone of every line. The clear request is a retained register of the register bank, set by rst_por_n and by a write of 1 to CTRL.clear, so a clear always follows power-up. The sequencer starts the clear only when no operation is in flight, and blocks tone words and window accesses until it has written tone 2047. A core reset during a clear restarts it at tone 0, because the request stays set until the core acknowledges the finished clear. The clear takes 2048 issue slots (4096 core cycles).

Clock stop
==========

clk_core
--------

The power manager raises core_stop_req and waits for core_stop_ack. The stop controller on the ungated clk_core then closes the engine path and rejects new window accesses. It waits until the engine path is empty: the clk_fft side reports the path closed with no input FIFO write for two clk_fft cycles, and then for two core cycles the input FIFO is empty on the core side, the engine holds no operation, the output FIFO is empty as seen from clk_core, and no window access is held. It then closes the root gate and raises core_stop_ack. While the gate is closed the weights stay in the banks and words pass uncorrected. When core_stop_req falls the gate opens, core_stop_ack falls, and the engine path opens again once its synchronizers have seen the core accepting.

clk_fft
-------

The power manager raises fft_stop_req only after the receive engine has stopped sending. The stop controller on the ungated clk_fft waits until every accepted word has left on tone_out: the input register, the input FIFO write register and the bypass path are empty, both FIFOs are empty as seen from clk_fft, and tone_out_valid is low, for three consecutive clk_fft cycles. It then closes the root gate and raises fft_stop_ack. When fft_stop_req falls the gate opens and fft_stop_ack falls.

Both stop controllers are retained. A domain reset during a stop leaves the gate closed and the acknowledge high, and the gate opens only when the request falls. A stop of one clock while the other is stopped finishes, because the engine-path state and both controllers run on ungated clocks and a stopped clk_fft has already delivered every word.

Latency
=======

With the FIFOs not backed up, the latency from tone_in to tone_out is at most 600 ns. Each crossing counts one sampling period on top of its synchronizer.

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
   * - issue slot wait
     - clk_core
     - 2
     - 23.5
   * - FIFO read to commit, at most
     - clk_core
     - 28
     - 329.4
   * - commit into clk_fft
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
     - 501.5

The sequencer takes at most 28 - ENGINE_DEPTH core cycles from the FIFO read to issue.

Test
====

Eight scan chains, each inside one clock domain and balanced within it, so no lockup latch is needed. No chain ends on a synchronizer's first stage. Both root gates are scan-enabled cells, opened by scan_en. In shift mode the reset synchronizer outputs are held inactive by scan_en, and SRAM enables are held off.

Unit connections
================

Signals between units, other than the engine's issue and commit groups (see *Update arithmetic*), are listed below. A signal crosses into another domain only through rfc_sync at the receiver, or as data held stable under a synchronized request (qualified).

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
   * - in_pop_valid, in_pop_data[63:0], in_pop_ready
     - rfc_fifo_in, rfc_sequencer
     - 
     - core
     - next input FIFO word, taken when valid and ready are both high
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
     - input FIFO empty up to its commit pointer, output FIFO empty up to the synchronized fft commit pointer
   * - seq_idle
     - rfc_sequencer
     - rfc_clkrst
     - core
     - nothing issued or in the engine and no window access held
   * - stop_pending_core
     - rfc_clkrst
     - rfc_sequencer
     - core
     - core_stop_req or fft_stop_req, synchronized, overrides issue hold
   * - win_req, win_write
     - rfc_regs
     - rfc_clkrst
     - apb, retained
     - window request level and direction
   * - win_line[1:0], win_tone[10:0], win_wdata[63:0]
     - rfc_regs
     - rfc_sequencer
     - apb, retained
     - window address and write data, stable while win_req is high
   * - win_go
     - rfc_clkrst
     - rfc_sequencer
     - core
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
     - own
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
