// sequencer and output fifo, as connected at the top, against a copy with the mutant fifo
module mutant_miter
  import rfc_pkg::*;
(
  // clocks and resets
  input  logic             gclk_core,
  input  logic             gclk_fft,
  input  logic             core_rst_n,
  input  logic             core_por_n,
  input  logic             fft_rst_n,
  input  logic             fft_por_n,
  input  logic             scan_en,

  // sequencer inputs
  input  logic             in_pop_valid,
  input  logic [63:0]      in_pop_data,
  input  logic             cfg_req,
  input  logic [11:0]      cfg_tones_per_symbol,
  input  logic [3:0]       cfg_lambda_shift,
  input  logic [2:0]       cfg_smooth_shift,
  input  logic             issue_hold,
  input  logic             stop_pending_core,
  input  logic             clear_req,
  input  logic             win_go,
  input  logic             win_write,
  input  logic [1:0]       win_line,
  input  logic [10:0]      win_tone,
  input  logic [3:0][63:0] bank_rdata,
  input  logic             commit_valid,
  input  op_t              commit_op,
  input  logic [3:0]       commit_bank_we_next,
  input  logic             engine_busy,

  // output fifo inputs
  input  logic             commit_fifo_we,
  input  logic [63:0]      commit_fifo_wdata,
  input  logic             out_pop_ready,
  input  logic             out_commit,
  input  logic [31:0]      sram_lo_rdata,
  input  logic [31:0]      sram_hi_rdata,

  // proof
  output logic             start,
  output logic             functional,
  output logic             differ,
  output logic             relation
);

  // one copy of the pair and of every output
  `define ROOM_PAIR(copy, fifo_module) \
    logic             copy``_in_pop_ready; \
    logic             copy``_cfg_ack; \
    logic             copy``_cfg_need; \
    logic [24:0]      copy``_engine_lambda; \
    logic [2:0]       copy``_engine_smooth_shift; \
    logic             copy``_out_room_core; \
    logic             copy``_clear_ack; \
    logic             copy``_win_done; \
    logic [63:0]      copy``_win_done_rdata; \
    logic             copy``_issue_valid; \
    op_t              copy``_issue_op; \
    logic [1:0]       copy``_issue_group; \
    logic [1:0]       copy``_issue_line; \
    logic [10:0]      copy``_issue_tone; \
    logic [63:0]      copy``_issue_word; \
    logic             copy``_issue_in_range; \
    logic [3:0]       copy``_bank_read_en; \
    logic [10:0]      copy``_bank_read_addr; \
    logic             copy``_seq_idle; \
    logic             copy``_out_empty_core; \
    logic             copy``_out_pop_valid; \
    logic [63:0]      copy``_out_pop_data; \
    logic             copy``_out_empty_fft; \
    rfc_sequencer #(.MULT_COUNT(12)) copy``_sequencer ( \
      .gclk_core(gclk_core), .core_rst_n(core_rst_n), \
      .in_pop_valid(in_pop_valid), .in_pop_data(in_pop_data), .in_pop_ready(copy``_in_pop_ready), \
      .cfg_req(cfg_req), .cfg_tones_per_symbol(cfg_tones_per_symbol), .cfg_lambda_shift(cfg_lambda_shift), \
      .cfg_smooth_shift(cfg_smooth_shift), .cfg_ack(copy``_cfg_ack), .cfg_need(copy``_cfg_need), \
      .engine_lambda(copy``_engine_lambda), .engine_smooth_shift(copy``_engine_smooth_shift), \
      .issue_hold(issue_hold), .stop_pending_core(stop_pending_core), .out_room_core(copy``_out_room_core), \
      .clear_req(clear_req), .clear_ack(copy``_clear_ack), \
      .win_go(win_go), .win_write(win_write), .win_line(win_line), .win_tone(win_tone), \
      .win_done(copy``_win_done), .win_done_rdata(copy``_win_done_rdata), \
      .issue_valid(copy``_issue_valid), .issue_op(copy``_issue_op), .issue_group(copy``_issue_group), \
      .issue_line(copy``_issue_line), .issue_tone(copy``_issue_tone), .issue_word(copy``_issue_word), \
      .issue_in_range(copy``_issue_in_range), .bank_read_en(copy``_bank_read_en), \
      .bank_read_addr(copy``_bank_read_addr), .bank_rdata(bank_rdata), \
      .commit_valid(commit_valid), .commit_op(commit_op), .commit_bank_we_next(commit_bank_we_next), \
      .engine_busy(engine_busy), .seq_idle(copy``_seq_idle)); \
    fifo_module copy``_fifo ( \
      .scan_en(scan_en), .gclk_core(gclk_core), .core_rst_n(core_rst_n), .core_por_n(core_por_n), \
      .commit_fifo_we(commit_fifo_we), .commit_fifo_wdata(commit_fifo_wdata), \
      .out_empty_core(copy``_out_empty_core), .out_room_core(copy``_out_room_core), \
      .gclk_fft(gclk_fft), .fft_rst_n(fft_rst_n), .fft_por_n(fft_por_n), \
      .out_pop_valid(copy``_out_pop_valid), .out_pop_data(copy``_out_pop_data), .out_pop_ready(out_pop_ready), \
      .out_commit(out_commit), .out_empty_fft(copy``_out_empty_fft)); \
    assign copy``_fifo.u_fifo_out_lo.free_data = sram_lo_rdata; \
    assign copy``_fifo.u_fifo_out_hi.free_data = sram_hi_rdata;

  `ROOM_PAIR(design, rfc_fifo_out)
  `ROOM_PAIR(mutant, rfc_fifo_out_mutant)

  // sram inputs, so that equal inputs stand for equal read data
  `define SRAM_PINS(copy, half) \
    {copy``_fifo.half.scan_en, copy``_fifo.half.write_clk, copy``_fifo.half.write_enable, \
     copy``_fifo.half.write_address, copy``_fifo.half.write_data, copy``_fifo.half.read_clk, \
     copy``_fifo.half.read_enable, copy``_fifo.half.read_address}

  // everything the pair drives, except the room flag between its two units
  `define PAIR_OUTPUTS(copy) \
    {copy``_in_pop_ready, copy``_cfg_ack, copy``_cfg_need, copy``_engine_lambda, \
     copy``_engine_smooth_shift, copy``_clear_ack, copy``_win_done, copy``_win_done_rdata, \
     copy``_issue_valid, copy``_issue_op, copy``_issue_group, copy``_issue_line, copy``_issue_tone, \
     copy``_issue_word, copy``_issue_in_range, copy``_bank_read_en, copy``_bank_read_addr, \
     copy``_seq_idle, copy``_out_empty_core, copy``_out_pop_valid, copy``_out_pop_data, \
     copy``_out_empty_fft, `SRAM_PINS(copy, u_fifo_out_lo), `SRAM_PINS(copy, u_fifo_out_hi)}

  assign differ = `PAIR_OUTPUTS(design) != `PAIR_OUTPUTS(mutant);

  // Both copies hold the same state apart from the room flag, which can differ only while the
  // sequencer holds no configuration set and issues no tone word. Proved along with the outputs,
  // it makes the proof inductive.
  `define SAME(path) (design_``path == mutant_``path)

  assign relation =
    `SAME(fifo.write_pointer) && `SAME(fifo.write_gray) &&
    `SAME(fifo.u_commit_sync.stage1) && `SAME(fifo.u_commit_sync.stage2) &&
    `SAME(fifo.u_write_sync.stage1) && `SAME(fifo.u_write_sync.stage2) &&
    `SAME(fifo.read_pointer) && `SAME(fifo.commit_pointer) && `SAME(fifo.commit_gray) &&
    `SAME(fifo.read_enable) && `SAME(fifo.read_address) && `SAME(fifo.read_data_valid) &&
    `SAME(fifo.skid_valid) && `SAME(fifo.skid) &&
    `SAME(sequencer.u_sync_cfg_req.stage1) && `SAME(sequencer.u_sync_cfg_req.stage2) &&
    `SAME(sequencer.u_sync_clear_req.stage1) && `SAME(sequencer.u_sync_clear_req.stage2) &&
    `SAME(sequencer.u_sync_issue_hold.stage1) && `SAME(sequencer.u_sync_issue_hold.stage2) &&
    `SAME(sequencer.issue_phase) && `SAME(sequencer.settle) &&
    `SAME(sequencer.head_valid) && `SAME(sequencer.head_word) &&
    `SAME(sequencer.pend_valid) && `SAME(sequencer.pend_line) && `SAME(sequencer.pend_tone) &&
    `SAME(sequencer.cfg_valid) && `SAME(sequencer.cfg_ack) && `SAME(sequencer.tone_since_take) &&
    `SAME(sequencer.tones_per_symbol) && `SAME(sequencer.engine_lambda) &&
    `SAME(sequencer.engine_smooth_shift) && `SAME(sequencer.win_taken) &&
    `SAME(sequencer.clear_running) && `SAME(sequencer.clear_draining) && `SAME(sequencer.clear_ack) &&
    `SAME(sequencer.clear_tone) && `SAME(sequencer.issue_valid) && `SAME(sequencer.issue_window_read) &&
    `SAME(sequencer.issue_op) && `SAME(sequencer.issue_group) && `SAME(sequencer.issue_line) &&
    `SAME(sequencer.issue_tone) && `SAME(sequencer.issue_in_range) && `SAME(sequencer.bank_read_en) &&
    `SAME(sequencer.issue_word) && `SAME(sequencer.read_stage1) && `SAME(sequencer.read_stage2) &&
    `SAME(sequencer.read_line1) && `SAME(sequencer.read_line2) && `SAME(sequencer.win_done) &&
    `SAME(sequencer.win_done_rdata) && `SAME(sequencer.seq_idle) &&
    (!design_sequencer.cfg_valid || `SAME(fifo.out_room_core));

  // every reset asserted and both clocks low in the first step
  assign start = !core_rst_n && !core_por_n && !fft_rst_n && !fft_por_n && !gclk_core && !gclk_fft;
  assign functional = 1'b1;

endmodule
