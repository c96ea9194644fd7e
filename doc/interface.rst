=========
Interface
=========

gowanda_rfc has three clock inputs, four reset inputs, two stop handshakes, a tone stream in each direction on clk_fft, an APB4 slave on clk_apb, an interrupt and the scan ports. Every output is driven straight from a register.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 85 MHz
   * - clk_fft
     - in
     - 1
     -
     - west
     - tone stream clock, 70.656 MHz
   * - clk_apb
     - in
     - 1
     -
     - north
     - register clock, 50 MHz
   * - rst_por_n
     - in
     - 1
     - async
     - north
     - power-on reset of every domain and of the retained registers
   * - rst_core_n, rst_fft_n, rst_apb_n
     - in
     - 1 each
     - async
     - north
     - reset of one domain
   * - core_stop_req, fft_stop_req
     - in
     - 1 each
     - async
     - north
     - stop request for clk_core and clk_fft
   * - core_stop_ack, fft_stop_ack
     - out
     - 1 each
     - async
     - north
     - stop acknowledge, from a register on the ungated clock
   * - tone_in_valid
     - in
     - 1
     - clk_fft
     - west
     - a tone word is on tone_in_data
   * - tone_in_data
     - in
     - 64
     - clk_fft
     - west
     - tone word
   * - tone_out_valid
     - out
     - 1
     - clk_fft
     - west
     - a corrected word is on tone_out_data
   * - tone_out_data
     - out
     - 64
     - clk_fft
     - west
     - corrected word
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - clk_apb
     - north
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - clk_apb
     - north
     - byte address
   * - apb_pwdata
     - in
     - 32
     - clk_apb
     - north
     - write data
   * - apb_pstrb
     - in
     - 4
     - clk_apb
     - north
     - byte strobes
   * - apb_pprot
     - in
     - 3
     - clk_apb
     - north
     - protection, ignored
   * - apb_prdata
     - out
     - 32
     - clk_apb
     - north
     - read data
   * - apb_pready
     - out
     - 1
     - clk_apb
     - north
     - transfer done
   * - apb_pslverr
     - out
     - 1
     - clk_apb
     - north
     - transfer error
   * - irq
     - out
     - 1
     - clk_apb
     - north
     - interrupt, level, active high
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - north
     - scan chain ends

Port timing: tone_in inputs arrive 5.7 ns after the clk_fft edge and tone_out outputs must be stable 6.4 ns before the next one. APB inputs arrive 11 ns after the clk_apb edge and outputs are allowed 11 ns. Scan ports have 40% of the scan period. Minimum delays are 0 ns. Drivers are sg13g2_buf_4 (sg13g2_buf_8 on clocks) and loads 20 fF.

Tone words
==========

.. list-table:: tone_in_data
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - dm_i
     - signed
   * - 23:12
     - dm_q
     - signed
   * - 35:24
     - cm_i
     - signed
   * - 47:36
     - cm_q
     - signed
   * - 58:48
     - tone
     - unsigned, 0 to 2047
   * - 60:59
     - line
     - unsigned
   * - 61
     - symbol_start
     - first tone of a symbol
   * - 63:62
     - reserved
     - ignored

.. list-table:: tone_out_data
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - corrected_i
     - signed, e saturated to 12 bits, or dm_i
   * - 23:12
     - corrected_q
     - signed
   * - 35:24
     - estimate_i
     - signed, r saturated to 12 bits, or 0
   * - 47:36
     - estimate_q
     - signed
   * - 58:48
     - tone
     - copied
   * - 60:59
     - line
     - copied
   * - 61
     - corrected
     - 1 when the word went through the engine
   * - 62
     - symbol_start
     - copied
   * - 63
     - reserved
     - 0

tone_in_valid may be high in at most every other clk_fft cycle, and words are never refused. Words may arrive in any line order. tone_out_valid may be high in every clk_fft cycle. A word is delivered at the clk_fft edge at which tone_out_valid is high, and there is no back-pressure.

APB transfers
=============

The slave follows APB4. A transfer of zero wait states completes in its first access cycle, because apb_pready is raised by a register in the setup cycle. A write to WINDOW_CMD holds apb_pready low until the window access ends. apb_pslverr is raised for an address with no register, and for a window access that ends in error. apb_pstrb selects the bytes written, and apb_pprot is ignored. A write to a read-only register is ignored without error. While the clk_apb domain is in reset, apb_pready is low and no transfer completes. prdata is 0 on writes and on errors.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x52464301
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0 force_bypass, 1 issue_hold, 8 clear
     - 0, 0, 1
     - force_bypass closes the engine path. issue_hold stops tone issue. Writing 1 to clear starts a state clear, and clear reads 1 until the clear has finished. Writing 0 to clear has no effect.
   * - 0x008
     - CONFIG
     - RW
     - 11:0 tones_per_symbol, 19:16 lambda_shift, 26:24 smooth_shift
     - 2048, 5, 4
     - A tone is in range when it is below tones_per_symbol. lambda_shift is n and smooth_shift is m of *Update arithmetic*. A write whose lambda_shift lies outside 1 to 10 leaves that field unchanged. The set crosses to clk_core as one and takes effect at a symbol start.
   * - 0x00C
     - STATUS
     - RO
     - 0 clear_busy, 1 core_accepting, 2 core_stopped, 3 fft_stopped, 4 path_open, 5 config_pending, 6 window_busy
     - 1, 0, 0, 0, 0, 1, 0
     - Each bit is synchronized into clk_apb and may lag its source by three clk_apb cycles.
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0 overflow, 1 clear_done, 2 window_error
     - 0
     - Set by the event, cleared by writing 1.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 2:0
     - 0
     - irq is high while any enabled status bit is set.
   * - 0x018
     - OVERFLOW_COUNT
     - RO
     - 15:0
     - 0
     - Words that took the bypass because the input FIFO was full. Wraps. Reset only by rst_por_n.
   * - 0x01C
     - BYPASS_COUNT
     - RO
     - 15:0
     - 0
     - Every word that took the bypass. Wraps. Reset only by rst_por_n.
   * - 0x020
     - WINDOW_ADDR
     - RW
     - 10:0 tone, 17:16 line
     - 0
     - Tone and line of the next window access.
   * - 0x024
     - WINDOW_WDATA_LO
     - RW
     - 31:0
     - 0
     - State word bits 31:0 for a window write.
   * - 0x028
     - WINDOW_WDATA_HI
     - RW
     - 31:0
     - 0
     - State word bits 63:32 for a window write.
   * - 0x02C
     - WINDOW_CMD
     - WO
     - 0 write
     - 
     - A write starts a state write (bit 0 = 1) or a state read (bit 0 = 0). The transfer ends when the access ends.
   * - 0x030
     - WINDOW_RDATA_LO
     - RO
     - 31:0
     - 0
     - State word bits 31:0 of the last window read.
   * - 0x034
     - WINDOW_RDATA_HI
     - RO
     - 31:0
     - 0
     - State word bits 63:32 of the last window read.

Every other offset answers with apb_pslverr. The window holding registers, the clear request and the configuration holding registers are reset only by rst_por_n. The registers above are reset by rst_apb_n, except OVERFLOW_COUNT, BYPASS_COUNT and CTRL.clear, which follow their retained sources.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Window access to a line and tone with an update in flight
     - The access waits until the update commits. A read returns the state after that update. A write lands after it, and words for that line and tone popped later see the written state. Against words still in the input FIFO the order is free.
   * - Window access while clk_core is stopped, a stop is requested, or the clk_core domain is in reset
     - The transfer ends with apb_pslverr and the bank is not touched. window_error is set in IRQ_STATUS.
   * - clk_core domain reset while a window access is held
     - The transfer ends with apb_pslverr. A write may or may not have been made, never partly.
   * - Window access during a state clear
     - The access waits until the clear has finished.
   * - APB reset while a window access is outstanding
     - The transfer is abandoned by the reset. The access still ends in the core, and a new window access waits until it has.
   * - APB write to CONFIG while a set is crossing
     - The new values cross after the current set is acknowledged, at the next symbol start after that.
   * - APB reset at a symbol start while a set is crossing
     - The crossing set is taken whole. The reset values cross afterwards.
   * - Word arrives with the input FIFO full
     - The word takes the bypass, OVERFLOW_COUNT and BYPASS_COUNT increment and IRQ_STATUS.overflow is set.
   * - Bypass word and FIFO word ready in the same clk_fft cycle
     - The bypass word leaves first.
   * - Same line and tone more often than the repeat bound
     - Words wait in the input FIFO. None is lost, and once it is full, words take the bypass.
   * - Write of 1 to CTRL.clear while a clear runs
     - No effect. The running clear finishes once.
   * - Core stop while clk_fft is stopped, or fft stop while clk_core is stopped
     - Both stops complete. Words arriving while clk_core is stopped take the bypass.
