// clock and reset control against a copy with the mutant core reset synchronizer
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

  // from the units outside the scope
  input  logic        in_empty_core,
  input  logic        out_empty_core,
  input  logic        seq_idle,
  input  logic        input_busy_fft,
  input  logic        in_write_busy_fft,
  input  logic        in_empty_fft,
  input  logic        out_empty_fft,
  input  logic        tone_out_valid,
  input  logic        force_bypass,
  input  logic        win_req,
  input  logic        win_write,
  input  logic        win_done,
  input  logic [63:0] win_done_rdata,

  // proof
  output logic        start,
  output logic        functional,
  output logic        differ,
  output logic        relation
);

  // one copy of the scope and of every net it drives
  `define RESET_SCOPE(copy, clkrst_module) \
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
    clkrst_module copy``_clkrst ( \
      .clk_core(clk_core), .clk_fft(clk_fft), .clk_apb(clk_apb), .rst_por_n(rst_por_n), \
      .rst_core_n(rst_core_n), .rst_fft_n(rst_fft_n), .rst_apb_n(rst_apb_n), .scan_en(scan_en), \
      .gclk_core(copy``_gclk_core), .gclk_fft(copy``_gclk_fft), .core_por_n(copy``_core_por_n), \
      .fft_por_n(copy``_fft_por_n), .apb_por_n(copy``_apb_por_n), .core_rst_n(copy``_core_rst_n), \
      .fft_rst_n(copy``_fft_rst_n), .apb_rst_n(copy``_apb_rst_n), \
      .core_stop_req(core_stop_req), .core_stop_ack(copy``_core_stop_ack), \
      .fft_stop_req(fft_stop_req), .fft_stop_ack(copy``_fft_stop_ack), \
      .in_empty_core(in_empty_core), .out_empty_core(out_empty_core), .seq_idle(seq_idle), \
      .stop_pending_core(copy``_stop_pending_core), .core_accepting(copy``_core_accepting), \
      .input_busy_fft(input_busy_fft), .in_write_busy_fft(in_write_busy_fft), \
      .in_empty_fft(in_empty_fft), .out_empty_fft(out_empty_fft), \
      .tone_out_valid(tone_out_valid), .force_bypass(force_bypass), .path_open(copy``_path_open), \
      .win_req(win_req), .win_write(win_write), .win_go(copy``_win_go), .win_done(win_done), \
      .win_done_rdata(win_done_rdata), .win_ack(copy``_win_ack), .win_err(copy``_win_err), \
      .win_rdata(copy``_win_rdata));

  `RESET_SCOPE(design, rfc_clkrst)
  `RESET_SCOPE(mutant, rfc_clkrst_mutant)

  // every output of rfc_clkrst
  `define SCOPE_OUTPUTS(copy) \
    {copy``_gclk_core, copy``_gclk_fft, copy``_core_por_n, copy``_fft_por_n, copy``_apb_por_n, \
     copy``_core_rst_n, copy``_fft_rst_n, copy``_apb_rst_n, copy``_core_stop_ack, copy``_fft_stop_ack, \
     copy``_stop_pending_core, copy``_core_accepting, copy``_path_open, copy``_win_go, copy``_win_ack, \
     copy``_win_err, copy``_win_rdata}

  assign differ = `SCOPE_OUTPUTS(design) != `SCOPE_OUTPUTS(mutant);

  // Both copies hold the same state apart from the second stage of the core reset synchronizer,
  // which can differ only while the core power-on reset holds the first stage at 0. The next
  // clk_core edge then loads 0 into both, while the output register stays in reset.
  // fft_stop_ack is high in STOP_CLOSED alone, so a mutant that clears it in STOP_RUN holds the
  // same state too.
  `define SAME(path) (design_``path == mutant_``path)

  assign relation =
    (design_clkrst.fft_stop_ack == (design_clkrst.fft_state == 2'd2)) &&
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
    `SAME(clkrst.u_core_reset_sync.stage1) &&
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
    (`SAME(clkrst.u_core_reset_sync.stage2) ||
     (!design_core_por_n && !design_clkrst.u_core_reset_sync.stage1 && !design_clkrst.u_core_reset_sync.stage2 &&
      !design_clkrst.core_reset_q));

  // power-on reset and every domain reset asserted, clocks low, in the first step
  assign start = !rst_por_n && !rst_core_n && !rst_fft_n && !rst_apb_n && !clk_core && !clk_fft && !clk_apb;

  // the functional mode
  assign functional = !scan_en;

endmodule
