module rfc_clkrst (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_fft,
  input  logic        clk_apb,
  input  logic        rst_por_n,
  input  logic        rst_core_n,
  input  logic        rst_fft_n,
  input  logic        rst_apb_n,
  input  logic        scan_en,
  output logic        gclk_core,
  output logic        gclk_fft,
  output logic        core_por_n,
  output logic        fft_por_n,
  output logic        apb_por_n,
  output logic        core_rst_n,
  output logic        fft_rst_n,
  output logic        apb_rst_n,

  // stop handshakes
  input  logic        core_stop_req,
  output logic        core_stop_ack,
  input  logic        fft_stop_req,
  output logic        fft_stop_ack,

  // core drain status
  input  logic        in_empty_core,
  input  logic        out_empty_core,
  input  logic        seq_idle,
  output logic        stop_pending_core,
  output logic        core_accepting,

  // fft drain status
  input  logic        input_busy_fft,
  input  logic        in_write_busy_fft,
  input  logic        in_empty_fft,
  input  logic        out_empty_fft,
  input  logic        tone_out_valid,
  input  logic        force_bypass,
  output logic        path_open,

  // state window
  input  logic        win_req,
  input  logic        win_write,
  output logic        win_go,
  input  logic        win_done,
  input  logic [63:0] win_done_rdata,
  output logic        win_ack,
  output logic        win_err,
  output logic [63:0] win_rdata
);

  typedef enum logic [1:0] {
    STOP_RUN = 2'd0,
    STOP_DRAIN = 2'd1,
    STOP_CLOSED = 2'd2
  } stop_state_t;

  stop_state_t core_state;
  stop_state_t fft_state;
  logic        core_gate_enable;
  logic        fft_gate_enable;
  logic        core_reset_sync_n;
  logic        core_reset_q;
  logic        fft_reset_sync_n;
  logic        fft_reset_q;
  logic        apb_reset_sync_n;
  logic        apb_reset_q;

  // core side
  logic        core_stop_req_core;
  logic        fft_stop_req_core;
  logic        fft_quiet_core;
  logic        win_req_core;
  logic        accept_wanted;
  logic        core_drained;
  logic        core_drained_q;
  logic        win_reject;

  // fft side
  logic        fft_stop_req_fft;
  logic        core_stop_req_fft;
  logic        core_accepting_fft;
  logic        force_bypass_fft;
  logic        fft_quiet_now;
  logic        fft_quiet_first;
  logic        fft_quiet;
  logic        fft_drained;
  logic [1:0]  fft_drained_count;

  // power-on resets
  rfc_reset_sync u_core_por (
    .clk(clk_core),
    .rst_n(rst_por_n),
    .scan_en(scan_en),
    .rst_out_n(core_por_n)
  );

  rfc_reset_sync u_fft_por (
    .clk(clk_fft),
    .rst_n(rst_por_n),
    .scan_en(scan_en),
    .rst_out_n(fft_por_n)
  );

  rfc_reset_sync u_apb_por (
    .clk(clk_apb),
    .rst_n(rst_por_n),
    .scan_en(scan_en),
    .rst_out_n(apb_por_n)
  );

  // domain resets, asserted and released at an edge of the ungated clock
  rfc_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(core_por_n),
    .d(rst_core_n),
    .q(core_reset_sync_n)
  );

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset_sync_n;
    end
  end

  assign core_rst_n = core_reset_q | scan_en;

  rfc_sync u_fft_reset_sync (
    .clk(clk_fft),
    .rst_n(fft_por_n),
    .d(rst_fft_n),
    .q(fft_reset_sync_n)
  );

  always_ff @(posedge clk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      fft_reset_q <= 1'b0;
    end else begin
      fft_reset_q <= fft_reset_sync_n;
    end
  end

  assign fft_rst_n = fft_reset_q | scan_en;

  rfc_sync u_apb_reset_sync (
    .clk(clk_apb),
    .rst_n(apb_por_n),
    .d(rst_apb_n),
    .q(apb_reset_sync_n)
  );

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      apb_reset_q <= 1'b0;
    end else begin
      apb_reset_q <= apb_reset_sync_n;
    end
  end

  assign apb_rst_n = apb_reset_q | scan_en;

  // root gates
  rfc_clock_gate u_core_gate (
    .clk(clk_core),
    .enable(core_gate_enable),
    .scan_en(scan_en),
    .gclk(gclk_core)
  );

  rfc_clock_gate u_fft_gate (
    .clk(clk_fft),
    .enable(fft_gate_enable),
    .scan_en(scan_en),
    .gclk(gclk_fft)
  );

  // core side synchronizers
  rfc_sync u_core_stop_sync (
    .clk(clk_core),
    .rst_n(core_por_n),
    .d(core_stop_req),
    .q(core_stop_req_core)
  );

  rfc_sync u_fft_stop_core_sync (
    .clk(clk_core),
    .rst_n(core_por_n),
    .d(fft_stop_req),
    .q(fft_stop_req_core)
  );

  rfc_sync u_quiet_sync (
    .clk(clk_core),
    .rst_n(core_por_n),
    .d(fft_quiet),
    .q(fft_quiet_core)
  );

  rfc_sync u_win_req_sync (
    .clk(clk_core),
    .rst_n(core_por_n),
    .d(win_req),
    .q(win_req_core)
  );

  // core accepting, a four-phase level with the fft quiet report
  // It rises only while the fft side reports quiet and falls only after the fft side has left quiet, so the fft side sees every level and a stale quiet can never end a drain.
  assign accept_wanted = (core_state == STOP_RUN) & ~core_stop_req_core & core_rst_n;

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      core_accepting <= 1'b0;
    end else if (!core_accepting) begin
      core_accepting <= accept_wanted & fft_quiet_core;
    end else begin
      core_accepting <= accept_wanted | fft_quiet_core;
    end
  end

  // clk_core stop controller
  assign core_drained = ~core_accepting & fft_quiet_core & in_empty_core & out_empty_core & seq_idle & ~win_go;

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      core_state <= STOP_RUN;
      core_gate_enable <= 1'b1;
      core_stop_ack <= 1'b0;
      core_drained_q <= 1'b0;
    end else begin
      core_drained_q <= core_drained & (core_state == STOP_DRAIN);
      case (core_state)
        STOP_RUN: begin
          if (core_stop_req_core) begin
            core_state <= STOP_DRAIN;
          end
        end
        STOP_DRAIN: begin
          if (!core_stop_req_core) begin
            core_state <= STOP_RUN;
          end else if (core_drained && core_drained_q) begin
            core_state <= STOP_CLOSED;
            core_gate_enable <= 1'b0;
            core_stop_ack <= 1'b1;
          end
        end
        default: begin
          if (!core_stop_req_core) begin
            core_state <= STOP_RUN;
            core_gate_enable <= 1'b1;
            core_stop_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      stop_pending_core <= 1'b0;
    end else begin
      stop_pending_core <= core_stop_req_core | fft_stop_req_core;
    end
  end

  // window responder
  assign win_reject = (core_state != STOP_RUN) | core_stop_req_core | ~core_rst_n;

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      win_go <= 1'b0;
      win_ack <= 1'b0;
      win_err <= 1'b0;
      win_rdata <= '0;
    end else if (win_go) begin
      if (!core_rst_n) begin
        win_go <= 1'b0;
        win_ack <= 1'b1;
        win_err <= 1'b1;
      end else if (win_done) begin
        win_go <= 1'b0;
        win_ack <= 1'b1;
        win_err <= 1'b0;
        if (!win_write) begin
          win_rdata <= win_done_rdata;
        end
      end
    end else if (win_ack) begin
      if (!win_req_core) begin
        win_ack <= 1'b0;
        win_err <= 1'b0;
      end
    end else if (win_req_core) begin
      if (win_reject) begin
        win_ack <= 1'b1;
        win_err <= 1'b1;
      end else begin
        win_go <= 1'b1;
      end
    end
  end

  // fft side synchronizers
  rfc_sync u_fft_stop_sync (
    .clk(clk_fft),
    .rst_n(fft_por_n),
    .d(fft_stop_req),
    .q(fft_stop_req_fft)
  );

  rfc_sync u_core_stop_fft_sync (
    .clk(clk_fft),
    .rst_n(fft_por_n),
    .d(core_stop_req),
    .q(core_stop_req_fft)
  );

  rfc_sync u_accepting_sync (
    .clk(clk_fft),
    .rst_n(fft_por_n),
    .d(core_accepting),
    .q(core_accepting_fft)
  );

  rfc_sync u_force_bypass_sync (
    .clk(clk_fft),
    .rst_n(fft_por_n),
    .d(force_bypass),
    .q(force_bypass_fft)
  );

  // engine path and its quiet report
  // Quiet follows two clk_fft cycles with the path closed and no input fifo write, so the last write pointer reaches clk_core before quiet does.
  assign fft_quiet_now = ~core_accepting_fft & ~path_open & ~in_write_busy_fft;

  always_ff @(posedge clk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      path_open <= 1'b0;
      fft_quiet_first <= 1'b0;
      fft_quiet <= 1'b0;
    end else begin
      path_open <= core_accepting_fft & ~core_stop_req_fft & ~force_bypass_fft;
      fft_quiet_first <= fft_quiet_now;
      fft_quiet <= fft_quiet_now & fft_quiet_first;
    end
  end

  // clk_fft stop controller
  assign fft_drained = ~input_busy_fft & ~in_write_busy_fft & in_empty_fft & out_empty_fft & ~tone_out_valid;

  always_ff @(posedge clk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      fft_state <= STOP_RUN;
      fft_gate_enable <= 1'b1;
      fft_stop_ack <= 1'b0;
      fft_drained_count <= '0;
    end else begin
      if (fft_drained && fft_state == STOP_DRAIN) begin
        if (fft_drained_count != 2'd3) begin
          fft_drained_count <= fft_drained_count + 2'd1;
        end
      end else begin
        fft_drained_count <= '0;
      end
      case (fft_state)
        STOP_RUN: begin
          if (fft_stop_req_fft) begin
            fft_state <= STOP_DRAIN;
          end
        end
        STOP_DRAIN: begin
          if (!fft_stop_req_fft) begin
            fft_state <= STOP_RUN;
          end else if (fft_drained && fft_drained_count == 2'd2) begin
            fft_state <= STOP_CLOSED;
            fft_gate_enable <= 1'b0;
            fft_stop_ack <= 1'b1;
          end
        end
        default: begin
          if (!fft_stop_req_fft) begin
            fft_state <= STOP_RUN;
            fft_gate_enable <= 1'b1;
            fft_stop_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
