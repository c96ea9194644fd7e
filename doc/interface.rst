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
     - core clock, 85 MHz or 100 MHz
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

tone_in_valid may be high in at most every other clk_fft cycle, and words are never refused. Words may arrive in any line order. tone_out_valid may be high in every clk_fft cycle. A word is delivered at the clk_fft edge at which tone_out_valid is high, and there is no back-pressure. While tone_out_valid is low, tone_out_data holds the last word sent, or 0 after a clk_fft domain reset.

APB transfers
=============

The slave follows APB4. It decodes a transfer in its setup cycle, in which a write takes effect and apb_prdata, apb_pready and apb_pslverr are loaded, so a transfer of zero wait states completes in its first access cycle. Read data is the register's value in the setup cycle. A write to WINDOW_CMD holds apb_pready low until the window access ends.

The offset is decoded on all 12 bits of apb_paddr. Every address that is not in the register table, including a byte offset inside a register, answers reads and writes with apb_pslverr. apb_pslverr is also raised for a window access that ends in error. apb_pstrb selects the bytes written, and a field changes only when the strobe of its byte is set. apb_pprot is ignored. A write to a read-only register is ignored without error, and a read of WINDOW_CMD returns 0 without error. apb_prdata is 0 on writes and on errors.

While the clk_apb domain is in reset, and in the first cycle after it, apb_pready is low and no transfer is taken. A transfer whose setup cycle falls in that time is taken in the first of its access cycles after that time and completes one cycle later.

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
     - 0x52464302
     - Bits 31:8 identify the block (0x524643). Bits 7:0 are the revision, 0x01 in release 1.0 and 0x02 in releases 1.1 and 1.2, which a metal-only change may alter. The revision names the function that software sees. Release 1.2 is a new layout of the function of 1.1, so it keeps the revision and CAPABILITY keeps its value, and the release record tells the layouts apart.
   * - 0x004
     - CTRL
     - RW
     - 0 force_bypass, 1 issue_hold, 8 clear
     - 0, 0, 1
     - force_bypass closes the engine path. issue_hold stops tone issue. Writing 1 to clear starts a state clear. clear reads 1 from the request until the core's acknowledge of the finished clear has fallen again and crossed back, at most four clk_apb cycles after clear_done is set while clk_core runs, and a write of 1 while it reads 1 has no effect. Writing 0 to clear has no effect.
   * - 0x008
     - CONFIG
     - RW
     - 11:0 tones_per_symbol, 19:16 lambda_shift, 26:24 smooth_shift
     - 2048, 5, 4
     - A tone is in range when it is below tones_per_symbol. lambda_shift is n and smooth_shift is m of *Update arithmetic*. A write whose lambda_shift lies outside 1 to 10 leaves that field unchanged. The set crosses to clk_core as one and takes effect at a symbol start. Every write with at least one byte strobe set sends the set again, even when no value changes. A read returns the register, not the set held by the core.
   * - 0x00C
     - STATUS
     - RO
     - 0 clear_busy, 1 core_accepting, 2 core_stopped, 3 fft_stopped, 4 path_open, 5 config_pending, 6 window_busy
     - 1, 0, 0, 0, 0, 1, 0
     - clear_busy reads as CTRL.clear. core_accepting, core_stopped (core_stop_ack), fft_stopped (fft_stop_ack) and path_open are synchronized into clk_apb and may lag their sources by three clk_apb cycles. config_pending is high from a CONFIG write or an APB reset until the set has been sent and its handshake has returned. window_busy is high from a WINDOW_CMD write until the window handshake has returned, including one left over from before an APB reset.
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0 overflow, 1 clear_done, 2 window_error
     - 0
     - overflow is set when a word finds the engine path open and the input FIFO full. clear_done is set when the clear request falls after a finished clear. window_error is set when a WINDOW_CMD transfer ends with apb_pslverr. A bit is cleared by writing 1, and an event in the same cycle wins over the clear. An event that falls while the clk_apb domain is in reset is not recorded.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 2:0
     - 0
     - irq is a register that follows the OR of the enabled status bits one clk_apb cycle later.
   * - 0x018
     - OVERFLOW_COUNT
     - RO
     - 15:0
     - 0
     - Words that took the bypass because the input FIFO was full. Saturates: counts up to 0xFFFF and then holds 0xFFFF until rst_por_n (release 1.0 wrapped to 0). The count is reset only by rst_por_n, and rst_core_n, rst_fft_n and rst_apb_n leave it as it is. Read through a synchronizer, so it may lag the count by four clk_apb cycles, and may read 0 for up to four clk_apb cycles after the clk_apb domain reset is released, until the count has crossed again. IRQ_STATUS.overflow is set by every such word, whether the count has saturated or not.
   * - 0x01C
     - BYPASS_COUNT
     - RO
     - 15:0
     - 0
     - Every word that took the bypass. Saturates at 0xFFFF like OVERFLOW_COUNT (release 1.0 wrapped to 0). Reset only by rst_por_n. Read through a synchronizer like OVERFLOW_COUNT.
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
     - A write starts a state write (bit 0 = 1) or a state read (bit 0 = 0). The transfer ends when the access ends. With clk_core running and no state clear, configuration set or stop under way, a read ends within 6 clk_apb and 30 clk_core cycles of the start of its setup cycle, and a write within 6 clk_apb and 46 clk_core cycles. A write with apb_pstrb[0] low starts nothing and completes at once without error.
   * - 0x030
     - WINDOW_RDATA_LO
     - RO
     - 31:0
     - 0
     - State word bits 31:0 of the last window read that ended without error.
   * - 0x034
     - WINDOW_RDATA_HI
     - RO
     - 31:0
     - 0
     - State word bits 63:32 of the last window read that ended without error.
   * - 0x038
     - CAPABILITY
     - RO
     - 7:0 mult_count, 15:8 line_count
     - 12, 4
     - MULT_COUNT and the number of lines as built. The sustained update rate for line-rotating streams is the clk_core frequency x mult_count / 16.

Bits not listed read 0 and ignore writes. The window holding registers, the clear request and the configuration holding registers are reset only by rst_por_n. The registers above are reset by rst_apb_n, except OVERFLOW_COUNT, BYPASS_COUNT, CTRL.clear and STATUS bits 0 and 6, which follow their retained sources once these have crossed again. The STATUS reset values are those after rst_por_n, and config_pending reads 1 after an APB reset until the reset values have crossed.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Window access to a line and tone with an update in flight
     - The access waits until the update commits. A read returns the state after that update. A write lands after it, and words for that line and tone popped later see the written state. Against words still in the input FIFO the order is free.
   * - Window access waiting to issue while tone words are ready
     - No tone word issues until the access has issued.
   * - Window access while clk_core is stopped, a stop is requested, or the clk_core domain is in reset
     - The transfer ends with apb_pslverr and the bank is not touched. window_error is set in IRQ_STATUS.
   * - clk_core domain reset while a window access is held
     - The transfer ends with apb_pslverr. A write may or may not have been made, never partly.
   * - Window access during a state clear
     - The access waits until the clear handshake has returned. An access that had already issued when the clear request arrived delays the start of the clear instead.
   * - APB reset while a window access is outstanding
     - The transfer is abandoned by the reset. The access still ends in the core, its result is discarded without setting window_error, and a new window access waits until the handshake has returned. A WINDOW_CMD write that still waits for an earlier handshake is discarded.
   * - APB write to CONFIG while a set is crossing
     - The new values cross after the current handshake has returned, and take effect at the next symbol start after that.
   * - APB reset at a symbol start while a set is crossing
     - The crossing set is taken whole. The reset values cross afterwards.
   * - clk_core domain reset
     - Words that had not committed issue again from the input FIFO in arrival order, and none updates its state twice. No tone word issues until the core has taken the current CONFIG values.
   * - Word arrives with the engine path open and the input FIFO full
     - The word takes the bypass, OVERFLOW_COUNT and BYPASS_COUNT increment unless they hold 0xFFFF, and IRQ_STATUS.overflow is set.
   * - Output FIFO with 18 or fewer free entries (clk_fft held in reset, or a backlog)
     - No tone word issues, and words wait in the input FIFO. No output FIFO word is overwritten.
   * - Bypass word and FIFO word ready in the same clk_fft cycle
     - The bypass word leaves first.
   * - Same line and tone more often than the repeat bound
     - Words wait in the input FIFO. None is lost, and once it is full, words take the bypass.
   * - Write of 1 to CTRL.clear while a clear runs
     - No effect, also after the clear has finished until CTRL.clear reads 0. The running clear finishes once.
   * - clk_core domain reset during a state clear
     - The clear starts again at tone 0. A reset after the clear has finished but before CTRL.clear reads 0 can repeat it.
   * - Core stop while clk_fft is stopped, or fft stop while clk_core is stopped
     - Both stops complete. Words arriving while clk_core is stopped take the bypass.
