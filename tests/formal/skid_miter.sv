// clock and reset control, input stage, output fifo and output stage, as connected at the top,
// against a copy with the mutant fifo
module mutant_miter (
  // ports of the block
  input  logic        clk_core,
  input  logic        clk_fft,
  input  logic        clk_apb,
  input  logic        rst_por_n,
  input  logic        rst_core_n,
  input  logic        rst_fft_n,
  input  logic        rst_apb_n,
  input  logic        scan_en,
  input  logic        core_stop_req,
  input  logic        fft_stop_req,
  input  logic        tone_in_valid,
  input  logic [63:0] tone_in_data,

  // from the units outside the scope
  input  logic        in_empty_core,
  input  logic        seq_idle,
  input  logic        in_write_busy_fft,
  input  logic        in_empty_fft,
  input  logic        in_full_fft,
  input  logic        force_bypass,
  input  logic        win_req,
  input  logic        win_write,
  input  logic        win_done,
  input  logic [63:0] win_done_rdata,
  input  logic        commit_fifo_we,
  input  logic [63:0] commit_fifo_wdata,
  input  logic [31:0] sram_lo_rdata,
  input  logic [31:0] sram_hi_rdata,

  // proof
  output logic        start,
  output logic        functional,
  output logic        differ,
  output logic        relation
);

  // one copy of the scope and of every net it drives
  `define SKID_SCOPE(copy, fifo_module) \
    logic        copy``_gclk_core; \
    logic        copy``_gclk_fft; \
    logic        copy``_core_por_n; \
    logic        copy``_fft_por_n; \
    logic        copy``_apb_por_n; \
    logic        copy``_core_rst_n; \
    logic        copy``_fft_rst_n; \
    logic        copy``_apb_rst_n; \
    logic        copy``_core_stop_ack; \
    logic        copy``_fft_stop_ack; \
    logic        copy``_stop_pending_core; \
    logic        copy``_core_accepting; \
    logic        copy``_path_open; \
    logic        copy``_win_go; \
    logic        copy``_win_ack; \
    logic        copy``_win_err; \
    logic [63:0] copy``_win_rdata; \
    logic        copy``_in_push_valid; \
    logic [63:0] copy``_in_push_data; \
    logic        copy``_bypass_valid; \
    logic [63:0] copy``_bypass_data; \
    logic        copy``_input_busy_fft; \
    logic [15:0] copy``_overflow_count_gray; \
    logic [15:0] copy``_bypass_count_gray; \
    logic        copy``_overflow_toggle; \
    logic        copy``_out_empty_core; \
    logic        copy``_out_room_core; \
    logic        copy``_out_empty_fft; \
    logic        copy``_out_pop_valid; \
    logic [63:0] copy``_out_pop_data; \
    logic        copy``_out_pop_ready; \
    logic        copy``_out_commit; \
    logic        copy``_tone_out_valid; \
    logic [63:0] copy``_tone_out_data; \
    rfc_clkrst copy``_clkrst ( \
      .clk_core(clk_core), .clk_fft(clk_fft), .clk_apb(clk_apb), .rst_por_n(rst_por_n), \
      .rst_core_n(rst_core_n), .rst_fft_n(rst_fft_n), .rst_apb_n(rst_apb_n), .scan_en(scan_en), \
      .gclk_core(copy``_gclk_core), .gclk_fft(copy``_gclk_fft), .core_por_n(copy``_core_por_n), \
      .fft_por_n(copy``_fft_por_n), .apb_por_n(copy``_apb_por_n), .core_rst_n(copy``_core_rst_n), \
      .fft_rst_n(copy``_fft_rst_n), .apb_rst_n(copy``_apb_rst_n), \
      .core_stop_req(core_stop_req), .core_stop_ack(copy``_core_stop_ack), \
      .fft_stop_req(fft_stop_req), .fft_stop_ack(copy``_fft_stop_ack), \
      .in_empty_core(in_empty_core), .out_empty_core(copy``_out_empty_core), .seq_idle(seq_idle), \
      .stop_pending_core(copy``_stop_pending_core), .core_accepting(copy``_core_accepting), \
      .input_busy_fft(copy``_input_busy_fft), .in_write_busy_fft(in_write_busy_fft), \
      .in_empty_fft(in_empty_fft), .out_empty_fft(copy``_out_empty_fft), \
      .tone_out_valid(copy``_tone_out_valid), .force_bypass(force_bypass), .path_open(copy``_path_open), \
      .win_req(win_req), .win_write(win_write), .win_go(copy``_win_go), .win_done(win_done), \
      .win_done_rdata(win_done_rdata), .win_ack(copy``_win_ack), .win_err(copy``_win_err), \
      .win_rdata(copy``_win_rdata)); \
    rfc_input copy``_input ( \
      .gclk_fft(copy``_gclk_fft), .fft_rst_n(copy``_fft_rst_n), .fft_por_n(copy``_fft_por_n), \
      .tone_in_valid(tone_in_valid), .tone_in_data(tone_in_data), .path_open(copy``_path_open), \
      .in_full_fft(in_full_fft), .in_push_valid(copy``_in_push_valid), .in_push_data(copy``_in_push_data), \
      .bypass_valid(copy``_bypass_valid), .bypass_data(copy``_bypass_data), \
      .input_busy_fft(copy``_input_busy_fft), .overflow_count_gray(copy``_overflow_count_gray), \
      .bypass_count_gray(copy``_bypass_count_gray), .overflow_toggle(copy``_overflow_toggle)); \
    fifo_module copy``_fifo ( \
      .scan_en(scan_en), .gclk_core(copy``_gclk_core), .core_rst_n(copy``_core_rst_n), \
      .core_por_n(copy``_core_por_n), .commit_fifo_we(commit_fifo_we), .commit_fifo_wdata(commit_fifo_wdata), \
      .out_empty_core(copy``_out_empty_core), .out_room_core(copy``_out_room_core), \
      .gclk_fft(copy``_gclk_fft), .fft_rst_n(copy``_fft_rst_n), .fft_por_n(copy``_fft_por_n), \
      .out_pop_valid(copy``_out_pop_valid), .out_pop_data(copy``_out_pop_data), \
      .out_pop_ready(copy``_out_pop_ready), .out_commit(copy``_out_commit), \
      .out_empty_fft(copy``_out_empty_fft)); \
    rfc_output copy``_output ( \
      .gclk_fft(copy``_gclk_fft), .fft_rst_n(copy``_fft_rst_n), .bypass_valid(copy``_bypass_valid), \
      .bypass_data(copy``_bypass_data), .out_pop_valid(copy``_out_pop_valid), \
      .out_pop_data(copy``_out_pop_data), .out_pop_ready(copy``_out_pop_ready), \
      .out_commit(copy``_out_commit), .tone_out_valid(copy``_tone_out_valid), \
      .tone_out_data(copy``_tone_out_data)); \
    assign copy``_fifo.u_fifo_out_lo.free_data = sram_lo_rdata; \
    assign copy``_fifo.u_fifo_out_hi.free_data = sram_hi_rdata;

  `SKID_SCOPE(design, rfc_fifo_out)
  `SKID_SCOPE(mutant, rfc_fifo_out_mutant)

  // sram inputs, so that equal inputs stand for equal read data
  `define SRAM_PINS(copy, half) \
    {copy``_fifo.half.scan_en, copy``_fifo.half.write_clk, copy``_fifo.half.write_enable, \
     copy``_fifo.half.write_address, copy``_fifo.half.write_data, copy``_fifo.half.read_clk, \
     copy``_fifo.half.read_enable, copy``_fifo.half.read_address}

  // every net that leaves the scope for a port or for a unit outside it
  `define SCOPE_OUTPUTS(copy) \
    {copy``_gclk_core, copy``_gclk_fft, copy``_core_por_n, copy``_fft_por_n, copy``_apb_por_n, \
     copy``_core_rst_n, copy``_fft_rst_n, copy``_apb_rst_n, copy``_core_stop_ack, copy``_fft_stop_ack, \
     copy``_stop_pending_core, copy``_core_accepting, copy``_path_open, copy``_win_go, copy``_win_ack, \
     copy``_win_err, copy``_win_rdata, copy``_in_push_valid, copy``_in_push_data, \
     copy``_overflow_count_gray, copy``_bypass_count_gray, copy``_overflow_toggle, \
     copy``_out_empty_core, copy``_out_room_core, copy``_tone_out_valid, copy``_tone_out_data, \
     `SRAM_PINS(copy, u_fifo_out_lo), `SRAM_PINS(copy, u_fifo_out_hi)}

  assign differ = `SCOPE_OUTPUTS(design) != `SCOPE_OUTPUTS(mutant);

  // Both copies hold the same state apart from skid_valid, which can differ only while the
  // fft domain is in reset with its gate open, so that the next clk_fft edge clears it. Two
  // properties of the design close the induction: a full skid register has a word or a bypass
  // word on tone_out, and a closed gate has an empty skid register. They are proved along with
  // the outputs.
  `define SAME(path) (design_``path == mutant_``path)

  assign relation =
    `SAME(clkrst.apb_reset_q) && `SAME(clkrst.core_accepting) && `SAME(clkrst.core_drained_q) &&
    `SAME(clkrst.core_gate_enable) && `SAME(clkrst.core_reset_q) && `SAME(clkrst.core_state) &&
    `SAME(clkrst.core_stop_ack) && `SAME(clkrst.fft_drained_count) && `SAME(clkrst.fft_gate_enable) &&
    `SAME(clkrst.fft_quiet) && `SAME(clkrst.fft_quiet_first) && `SAME(clkrst.fft_reset_q) &&
    `SAME(clkrst.fft_state) && `SAME(clkrst.fft_stop_ack) && `SAME(clkrst.path_open) &&
    `SAME(clkrst.stop_pending_core) && `SAME(clkrst.u_accepting_sync.stage1) &&
    `SAME(clkrst.u_accepting_sync.stage2) && `SAME(clkrst.u_apb_por.stage1) &&
    `SAME(clkrst.u_apb_por.stage2) && `SAME(clkrst.u_apb_reset_sync.stage1) &&
    `SAME(clkrst.u_apb_reset_sync.stage2) && `SAME(clkrst.u_core_gate.enable_latched) &&
    `SAME(clkrst.u_core_por.stage1) && `SAME(clkrst.u_core_por.stage2) &&
    `SAME(clkrst.u_core_reset_sync.stage1) && `SAME(clkrst.u_core_reset_sync.stage2) &&
    `SAME(clkrst.u_core_stop_fft_sync.stage1) && `SAME(clkrst.u_core_stop_fft_sync.stage2) &&
    `SAME(clkrst.u_core_stop_sync.stage1) && `SAME(clkrst.u_core_stop_sync.stage2) &&
    `SAME(clkrst.u_fft_gate.enable_latched) && `SAME(clkrst.u_fft_por.stage1) &&
    `SAME(clkrst.u_fft_por.stage2) && `SAME(clkrst.u_fft_reset_sync.stage1) &&
    `SAME(clkrst.u_fft_reset_sync.stage2) && `SAME(clkrst.u_fft_stop_core_sync.stage1) &&
    `SAME(clkrst.u_fft_stop_core_sync.stage2) && `SAME(clkrst.u_fft_stop_sync.stage1) &&
    `SAME(clkrst.u_fft_stop_sync.stage2) && `SAME(clkrst.u_force_bypass_sync.stage1) &&
    `SAME(clkrst.u_force_bypass_sync.stage2) && `SAME(clkrst.u_quiet_sync.stage1) &&
    `SAME(clkrst.u_quiet_sync.stage2) && `SAME(clkrst.u_win_req_sync.stage1) &&
    `SAME(clkrst.u_win_req_sync.stage2) && `SAME(clkrst.win_ack) && `SAME(clkrst.win_err) &&
    `SAME(clkrst.win_go) && `SAME(clkrst.win_rdata) &&
    `SAME(input.bypass_count) && `SAME(input.bypass_count_gray) && `SAME(input.bypass_data) &&
    `SAME(input.bypass_valid) && `SAME(input.overflow_count) && `SAME(input.overflow_count_gray) &&
    `SAME(input.overflow_toggle) && `SAME(input.word) && `SAME(input.word_valid) &&
    `SAME(fifo.commit_gray) && `SAME(fifo.commit_pointer) && `SAME(fifo.out_room_core) &&
    `SAME(fifo.read_address) && `SAME(fifo.read_data_valid) && `SAME(fifo.read_enable) &&
    `SAME(fifo.read_pointer) && `SAME(fifo.skid) && `SAME(fifo.u_commit_sync.stage1) &&
    `SAME(fifo.u_commit_sync.stage2) && `SAME(fifo.u_write_sync.stage1) &&
    `SAME(fifo.u_write_sync.stage2) && `SAME(fifo.write_gray) && `SAME(fifo.write_pointer) &&
    `SAME(output.out_commit) && `SAME(output.tone_out_data) && `SAME(output.tone_out_valid) &&
    (`SAME(fifo.skid_valid) ||
     (!design_fft_rst_n && design_clkrst.fft_gate_enable && !design_fifo.read_data_valid && !design_bypass_valid)) &&
    (!design_fifo.skid_valid || design_tone_out_valid) &&
    (design_clkrst.fft_gate_enable || !design_fifo.skid_valid);

  // power-on reset and every domain reset asserted, clocks low, in the first step
  assign start = !rst_por_n && !rst_core_n && !rst_fft_n && !rst_apb_n && !clk_core && !clk_fft && !clk_apb;

  // the functional mode
  assign functional = !scan_en;

endmodule
