module gowanda_rfc #(
  parameter int MULT_COUNT = 12
) (
  // clocks
  input  logic        clk_core,
  input  logic        clk_fft,
  input  logic        clk_apb,

  // resets
  input  logic        rst_por_n,
  input  logic        rst_core_n,
  input  logic        rst_fft_n,
  input  logic        rst_apb_n,

  // clock stop handshakes
  input  logic        core_stop_req,
  output logic        core_stop_ack,
  input  logic        fft_stop_req,
  output logic        fft_stop_ack,

  // tone stream in
  input  logic        tone_in_valid,
  input  logic [63:0] tone_in_data,

  // tone stream out
  output logic        tone_out_valid,
  output logic [63:0] tone_out_data,

  // apb4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import rfc_pkg::*;

  // clocks and resets
  logic gclk_core;
  logic gclk_fft;
  logic core_por_n;
  logic fft_por_n;
  logic apb_por_n;
  logic core_rst_n;
  logic fft_rst_n;
  logic apb_rst_n;

  // stop and engine path
  logic stop_pending_core;
  logic core_accepting;
  logic path_open;
  logic force_bypass;
  logic seq_idle;

  // input side
  logic        in_push_valid;
  logic [63:0] in_push_data;
  logic        in_full_fft;
  logic        in_write_busy_fft;
  logic        in_empty_fft;
  logic        input_busy_fft;
  logic        bypass_valid;
  logic [63:0] bypass_data;
  logic [15:0] overflow_count_gray;
  logic [15:0] bypass_count_gray;
  logic        overflow_toggle;
  logic        in_pop_valid;
  logic [63:0] in_pop_data;
  logic        in_pop_ready;
  logic        in_empty_core;

  // output side
  logic        out_empty_core;
  logic        out_room_core;
  logic        out_empty_fft;
  logic        out_pop_valid;
  logic [63:0] out_pop_data;
  logic        out_pop_ready;
  logic        out_commit;

  // issue group
  logic        issue_valid;
  op_t         issue_op;
  logic [1:0]  issue_group;
  logic [1:0]  issue_line;
  logic [10:0] issue_tone;
  logic [63:0] issue_word;
  logic        issue_in_range;
  logic [3:0]  bank_read_en;
  logic [10:0] bank_read_addr;
  logic [3:0][63:0] bank_rdata;

  // commit group
  logic        commit_valid;
  op_t         commit_op;
  logic [1:0]  commit_line;
  logic [10:0] commit_tone;
  logic [3:0]  commit_bank_we;
  logic [3:0]  commit_bank_we_next;
  logic [63:0] commit_bank_wdata;
  logic        commit_fifo_we;
  logic [63:0] commit_fifo_wdata;
  logic        commit_pop;
  logic        engine_busy;

  // configuration set
  logic        cfg_req;
  logic [11:0] cfg_tones_per_symbol;
  logic [3:0]  cfg_lambda_shift;
  logic [2:0]  cfg_smooth_shift;
  logic        cfg_ack;
  logic        cfg_need;
  logic [24:0] core_lambda;
  logic [2:0]  core_smooth_shift;

  // issue hold and state clear
  logic issue_hold;
  logic clear_req;
  logic clear_ack;

  // state window
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_line;
  logic [10:0] win_tone;
  logic [63:0] win_wdata;
  logic        win_go;
  logic        win_done;
  logic [63:0] win_done_rdata;
  logic        win_ack;
  logic        win_err;
  logic [63:0] win_rdata;

  rfc_clkrst u_clkrst (
    .clk_core          (clk_core),
    .clk_fft           (clk_fft),
    .clk_apb           (clk_apb),
    .rst_por_n         (rst_por_n),
    .rst_core_n        (rst_core_n),
    .rst_fft_n         (rst_fft_n),
    .rst_apb_n         (rst_apb_n),
    .scan_en           (scan_en),
    .gclk_core         (gclk_core),
    .gclk_fft          (gclk_fft),
    .core_por_n        (core_por_n),
    .fft_por_n         (fft_por_n),
    .apb_por_n         (apb_por_n),
    .core_rst_n        (core_rst_n),
    .fft_rst_n         (fft_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_stop_req     (core_stop_req),
    .core_stop_ack     (core_stop_ack),
    .fft_stop_req      (fft_stop_req),
    .fft_stop_ack      (fft_stop_ack),
    .in_empty_core     (in_empty_core),
    .out_empty_core    (out_empty_core),
    .seq_idle          (seq_idle),
    .stop_pending_core (stop_pending_core),
    .core_accepting    (core_accepting),
    .input_busy_fft    (input_busy_fft),
    .in_write_busy_fft (in_write_busy_fft),
    .in_empty_fft      (in_empty_fft),
    .out_empty_fft     (out_empty_fft),
    .tone_out_valid    (tone_out_valid),
    .force_bypass      (force_bypass),
    .path_open         (path_open),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_go            (win_go),
    .win_done          (win_done),
    .win_done_rdata    (win_done_rdata),
    .win_ack           (win_ack),
    .win_err           (win_err),
    .win_rdata         (win_rdata)
  );

  rfc_input u_input (
    .gclk_fft            (gclk_fft),
    .fft_rst_n           (fft_rst_n),
    .fft_por_n           (fft_por_n),
    .tone_in_valid       (tone_in_valid),
    .tone_in_data        (tone_in_data),
    .path_open           (path_open),
    .in_full_fft         (in_full_fft),
    .in_push_valid       (in_push_valid),
    .in_push_data        (in_push_data),
    .bypass_valid        (bypass_valid),
    .bypass_data         (bypass_data),
    .input_busy_fft      (input_busy_fft),
    .overflow_count_gray (overflow_count_gray),
    .bypass_count_gray   (bypass_count_gray),
    .overflow_toggle     (overflow_toggle)
  );

  rfc_fifo_in u_fifo_in (
    .scan_en           (scan_en),
    .gclk_fft          (gclk_fft),
    .fft_rst_n         (fft_rst_n),
    .fft_por_n         (fft_por_n),
    .in_push_valid     (in_push_valid),
    .in_push_data      (in_push_data),
    .in_full_fft       (in_full_fft),
    .in_write_busy_fft (in_write_busy_fft),
    .in_empty_fft      (in_empty_fft),
    .gclk_core         (gclk_core),
    .core_rst_n        (core_rst_n),
    .core_por_n        (core_por_n),
    .in_pop_valid      (in_pop_valid),
    .in_pop_data       (in_pop_data),
    .in_pop_ready      (in_pop_ready),
    .commit_pop        (commit_pop),
    .in_empty_core     (in_empty_core)
  );

  rfc_sequencer #(
    .MULT_COUNT (MULT_COUNT)
  ) u_sequencer (
    .gclk_core            (gclk_core),
    .core_rst_n           (core_rst_n),
    .in_pop_valid         (in_pop_valid),
    .in_pop_data          (in_pop_data),
    .in_pop_ready         (in_pop_ready),
    .cfg_req              (cfg_req),
    .cfg_tones_per_symbol (cfg_tones_per_symbol),
    .cfg_lambda_shift     (cfg_lambda_shift),
    .cfg_smooth_shift     (cfg_smooth_shift),
    .cfg_ack              (cfg_ack),
    .cfg_need             (cfg_need),
    .engine_lambda        (core_lambda),
    .engine_smooth_shift  (core_smooth_shift),
    .issue_hold           (issue_hold),
    .stop_pending_core    (stop_pending_core),
    .out_room_core        (out_room_core),
    .clear_req            (clear_req),
    .clear_ack            (clear_ack),
    .win_go               (win_go),
    .win_write            (win_write),
    .win_line             (win_line),
    .win_tone             (win_tone),
    .win_done             (win_done),
    .win_done_rdata       (win_done_rdata),
    .issue_valid          (issue_valid),
    .issue_op             (issue_op),
    .issue_group          (issue_group),
    .issue_line           (issue_line),
    .issue_tone           (issue_tone),
    .issue_word           (issue_word),
    .issue_in_range       (issue_in_range),
    .bank_read_en         (bank_read_en),
    .bank_read_addr       (bank_read_addr),
    .bank_rdata           (bank_rdata),
    .commit_valid         (commit_valid),
    .commit_op            (commit_op),
    .commit_bank_we_next  (commit_bank_we_next),
    .engine_busy          (engine_busy),
    .seq_idle             (seq_idle)
  );

  rfc_engine #(
    .MULT_COUNT (MULT_COUNT)
  ) u_engine (
    .clk                  (gclk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_op             (issue_op),
    .issue_group          (issue_group),
    .issue_line           (issue_line),
    .issue_tone           (issue_tone),
    .issue_word           (issue_word),
    .issue_in_range       (issue_in_range),
    .bank_rdata           (bank_rdata),
    .win_wdata            (win_wdata),
    .cfg_lambda           (core_lambda),
    .cfg_smooth_shift     (core_smooth_shift),
    .commit_valid         (commit_valid),
    .commit_op            (commit_op),
    .commit_line          (commit_line),
    .commit_tone          (commit_tone),
    .commit_bank_we       (commit_bank_we),
    .commit_bank_we_next  (commit_bank_we_next),
    .commit_bank_wdata    (commit_bank_wdata),
    .commit_fifo_we       (commit_fifo_we),
    .commit_fifo_wdata    (commit_fifo_wdata),
    .commit_pop           (commit_pop),
    .engine_busy          (engine_busy)
  );

  // state banks, one per line
  rfc_state_bank u_bank0 (
    .gclk_core     (gclk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_en[0]),
    .read_address  (bank_read_addr),
    .write_enable  (commit_bank_we[0]),
    .write_address (commit_tone),
    .write_data    (commit_bank_wdata),
    .read_data     (bank_rdata[0])
  );

  rfc_state_bank u_bank1 (
    .gclk_core     (gclk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_en[1]),
    .read_address  (bank_read_addr),
    .write_enable  (commit_bank_we[1]),
    .write_address (commit_tone),
    .write_data    (commit_bank_wdata),
    .read_data     (bank_rdata[1])
  );

  rfc_state_bank u_bank2 (
    .gclk_core     (gclk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_en[2]),
    .read_address  (bank_read_addr),
    .write_enable  (commit_bank_we[2]),
    .write_address (commit_tone),
    .write_data    (commit_bank_wdata),
    .read_data     (bank_rdata[2])
  );

  rfc_state_bank u_bank3 (
    .gclk_core     (gclk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_en[3]),
    .read_address  (bank_read_addr),
    .write_enable  (commit_bank_we[3]),
    .write_address (commit_tone),
    .write_data    (commit_bank_wdata),
    .read_data     (bank_rdata[3])
  );

  rfc_fifo_out u_fifo_out (
    .scan_en           (scan_en),
    .gclk_core         (gclk_core),
    .core_rst_n        (core_rst_n),
    .core_por_n        (core_por_n),
    .commit_fifo_we    (commit_fifo_we),
    .commit_fifo_wdata (commit_fifo_wdata),
    .out_empty_core    (out_empty_core),
    .out_room_core     (out_room_core),
    .gclk_fft          (gclk_fft),
    .fft_rst_n         (fft_rst_n),
    .fft_por_n         (fft_por_n),
    .out_pop_valid     (out_pop_valid),
    .out_pop_data      (out_pop_data),
    .out_pop_ready     (out_pop_ready),
    .out_commit        (out_commit),
    .out_empty_fft     (out_empty_fft)
  );

  rfc_output u_output (
    .gclk_fft       (gclk_fft),
    .fft_rst_n      (fft_rst_n),
    .bypass_valid   (bypass_valid),
    .bypass_data    (bypass_data),
    .out_pop_valid  (out_pop_valid),
    .out_pop_data   (out_pop_data),
    .out_pop_ready  (out_pop_ready),
    .out_commit     (out_commit),
    .tone_out_valid (tone_out_valid),
    .tone_out_data  (tone_out_data)
  );

  rfc_regs #(
    .MULT_COUNT (MULT_COUNT)
  ) u_regs (
    .clk_apb              (clk_apb),
    .apb_rst_n            (apb_rst_n),
    .apb_por_n            (apb_por_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .force_bypass         (force_bypass),
    .issue_hold           (issue_hold),
    .cfg_req              (cfg_req),
    .cfg_tones_per_symbol (cfg_tones_per_symbol),
    .cfg_lambda_shift     (cfg_lambda_shift),
    .cfg_smooth_shift     (cfg_smooth_shift),
    .cfg_ack              (cfg_ack),
    .cfg_need             (cfg_need),
    .clear_req            (clear_req),
    .clear_ack            (clear_ack),
    .win_req              (win_req),
    .win_write            (win_write),
    .win_line             (win_line),
    .win_tone             (win_tone),
    .win_wdata            (win_wdata),
    .win_ack              (win_ack),
    .win_err              (win_err),
    .win_rdata            (win_rdata),
    .core_accepting       (core_accepting),
    .core_stop_ack        (core_stop_ack),
    .fft_stop_ack         (fft_stop_ack),
    .path_open            (path_open),
    .overflow_count_gray  (overflow_count_gray),
    .bypass_count_gray    (bypass_count_gray),
    .overflow_toggle      (overflow_toggle)
  );

  // chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
