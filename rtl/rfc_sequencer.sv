module rfc_sequencer
  import rfc_pkg::*;
#(
  parameter int MULT_COUNT = 12
) (
  input  logic                  gclk_core,
  input  logic                  core_rst_n,

  // input fifo
  input  logic                  in_pop_valid,
  input  logic [63:0]           in_pop_data,
  output logic                  in_pop_ready,

  // configuration set
  input  logic                  cfg_req,
  input  logic [11:0]           cfg_tones_per_symbol,
  input  logic [3:0]            cfg_lambda_shift,
  input  logic [2:0]            cfg_smooth_shift,
  output logic                  cfg_ack,
  output logic                  cfg_need,
  output logic [24:0]           engine_lambda,
  output logic [2:0]            engine_smooth_shift,

  // issue hold and stop
  input  logic                  issue_hold,
  input  logic                  stop_pending_core,

  // output fifo room
  input  logic                  out_room_core,

  // state clear
  input  logic                  clear_req,
  output logic                  clear_ack,

  // state window
  input  logic                  win_go,
  input  logic                  win_write,
  input  logic [1:0]            win_line,
  input  logic [10:0]           win_tone,
  output logic                  win_done,
  output logic [63:0]           win_done_rdata,

  // engine issue
  output logic                  issue_valid,
  output op_t                   issue_op,
  output logic [1:0]            issue_group,
  output logic [1:0]            issue_line,
  output logic [10:0]           issue_tone,
  output logic [63:0]           issue_word,
  output logic                  issue_in_range,

  // bank read
  output logic [3:0]            bank_read_en,
  output logic [10:0]           bank_read_addr,
  input  logic [3:0][63:0]      bank_rdata,

  // engine status
  input  logic                  commit_valid,
  input  op_t                   commit_op,
  input  logic [3:0]            commit_bank_we_next,
  input  logic                  engine_busy,
  output logic                  seq_idle
);

  localparam int DEPTH = ENGINE_DEPTH;
  localparam bit THREE_GROUPS = MULT_COUNT == 12;

  if (MULT_COUNT != 8 && MULT_COUNT != 12) begin : g_mult_count
    $error("rfc_sequencer: MULT_COUNT is %0d, only 8 and 12 have an issue frame", MULT_COUNT);
  end

  // request synchronizers
  logic cfg_req_sync;
  logic clear_req_sync;
  logic issue_hold_sync;

  rfc_sync u_sync_cfg_req (
    .clk   (gclk_core),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  rfc_sync u_sync_clear_req (
    .clk   (gclk_core),
    .rst_n (core_rst_n),
    .d     (clear_req),
    .q     (clear_req_sync)
  );

  rfc_sync u_sync_issue_hold (
    .clk   (gclk_core),
    .rst_n (core_rst_n),
    .d     (issue_hold),
    .q     (issue_hold_sync)
  );

  // issue frame and start after reset
  logic [1:0] issue_phase;
  logic [1:0] next_phase;
  logic       issue_slot;
  logic [1:0] slot_group;
  logic [1:0] settle;
  logic       running;
  logic       settled;

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_phase <= '0;
      settle <= '0;
    end else begin
      issue_phase <= next_phase;
      settle <= {settle[0], 1'b1};
    end
  end

  assign running = settle[0];
  assign settled = settle[1];

  // slots in phases 0, 1 and 2 for three groups, 0 and 2 for two
  assign next_phase = issue_phase + 2'd1;
  assign issue_slot = THREE_GROUPS ? (next_phase != 2'd3) : !next_phase[0];
  assign slot_group = THREE_GROUPS ? next_phase : {1'b0, next_phase[1]};

  // head word
  logic        head_valid;
  logic [63:0] head_word;
  logic [10:0] head_tone;
  logic [1:0]  head_line;
  logic        head_symbol_start;
  logic        head_take;
  logic        tone_issue;

  assign in_pop_ready = running && (!head_valid || tone_issue);
  assign head_take = in_pop_valid && in_pop_ready;
  assign head_tone = head_word[IN_TONE +: 11];
  assign head_line = head_word[IN_LINE +: 2];
  assign head_symbol_start = head_word[IN_SYMBOL_START];

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= 1'b1;
    end else if (tone_issue) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_word <= '0;
    end else if (head_take) begin
      head_word <= in_pop_data;
    end
  end

  // in-flight table, one entry per cycle since issue
  logic [DEPTH-1:1] pend_valid;
  logic [1:0]       pend_line [DEPTH-1:1];
  logic [10:0]      pend_tone [DEPTH-1:1];

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= {pend_valid[DEPTH-2:1], issue_valid};
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 1; i < DEPTH; i++) begin
        pend_line[i] <= '0;
        pend_tone[i] <= '0;
      end
    end else begin
      pend_line[1] <= issue_line;
      pend_tone[1] <= issue_tone;
      for (int i = 2; i < DEPTH; i++) begin
        pend_line[i] <= pend_line[i-1];
        pend_tone[i] <= pend_tone[i-1];
      end
    end
  end

  // interlock against the issue register and the table
  logic [DEPTH-1:0] head_match;
  logic [DEPTH-1:0] window_match;
  logic             head_conflict;
  logic             window_conflict;

  always_comb begin
    head_match[0] = issue_valid && (issue_line == head_line) && (issue_tone == head_tone);
    window_match[0] = issue_valid && (issue_line == win_line) && (issue_tone == win_tone);
    for (int i = 1; i < DEPTH; i++) begin
      head_match[i] = pend_valid[i] && (pend_line[i] == head_line) && (pend_tone[i] == head_tone);
      window_match[i] = pend_valid[i] && (pend_line[i] == win_line) && (pend_tone[i] == win_tone);
    end
  end

  assign head_conflict = |head_match;
  assign window_conflict = |window_match;

  // bank reads that would meet next cycle's commit write
  logic head_bank_busy;
  logic window_bank_busy;

  assign head_bank_busy = commit_bank_we_next[head_line];
  assign window_bank_busy = !win_write && commit_bank_we_next[win_line];

  // window read in flight until the capture register holds its word
  logic       read_stage1;
  logic       read_stage2;
  logic [1:0] read_line1;
  logic [1:0] read_line2;
  logic       issue_window_read;

  // anything between issue and the end of its bank access
  logic in_flight;

  assign in_flight = (|pend_valid) || issue_valid || issue_window_read || read_stage1 || read_stage2 || engine_busy;

  // configuration set
  logic        cfg_valid;
  logic [11:0] tones_per_symbol;
  logic        cfg_pending;
  logic        cfg_wait;
  logic        cfg_take;

  // A set is taken at once while no tone word has issued since the last take, because no
  // symbol is then under way.
  logic        tone_since_take;

  assign cfg_pending = cfg_req_sync && !cfg_ack;
  assign cfg_wait = cfg_pending && (!cfg_valid || !tone_since_take || (head_valid && head_symbol_start));
  assign cfg_take = cfg_wait && !in_flight;
  assign cfg_need = !cfg_valid;

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (cfg_take) begin
      cfg_valid <= 1'b1;
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tone_since_take <= 1'b0;
    end else if (cfg_take) begin
      tone_since_take <= 1'b0;
    end else if (tone_issue) begin
      tone_since_take <= 1'b1;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tones_per_symbol <= '0;
      engine_lambda <= '0;
      engine_smooth_shift <= '0;
    end else if (cfg_take) begin
      tones_per_symbol <= cfg_tones_per_symbol;
      engine_lambda <= 25'h1000000 - (25'h1000000 >> cfg_lambda_shift);
      engine_smooth_shift <= cfg_smooth_shift;
    end
  end

  // state window
  logic win_taken;
  logic win_held;
  logic window_issue;

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_taken <= 1'b0;
    end else if (window_issue) begin
      win_taken <= 1'b1;
    end else if (!win_go) begin
      win_taken <= 1'b0;
    end
  end

  assign win_held = win_taken || win_go;

  // state clear
  logic        clear_running;
  logic        clear_draining;
  logic [10:0] clear_tone;
  logic        clear_start;
  logic        clear_issue;

  // The first step waits until seq_idle has fallen, so the stop controller never sees the path
  // drained at the edge at which the step issues.
  assign clear_start = clear_req_sync && !clear_ack && !clear_running && !clear_draining && !in_flight && !win_taken && !seq_idle;

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_running <= 1'b0;
      clear_draining <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_running <= 1'b1;
      end else if (clear_issue && (clear_tone == 11'd2047)) begin
        clear_running <= 1'b0;
      end

      if (clear_issue && (clear_tone == 11'd2047)) begin
        clear_draining <= 1'b1;
      end else if (clear_draining && !in_flight) begin
        clear_draining <= 1'b0;
      end

      if (clear_draining && !in_flight) begin
        clear_ack <= 1'b1;
      end else if (!clear_req_sync) begin
        clear_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_tone <= '0;
    end else if (clear_start) begin
      clear_tone <= '0;
    end else if (clear_issue) begin
      clear_tone <= clear_tone + 11'd1;
    end
  end

  // issue choice, made in the cycle before a slot
  logic hold_tones;
  logic clear_blocks;

  assign hold_tones = issue_hold_sync && !stop_pending_core;
  assign clear_blocks = clear_req_sync;
  assign clear_issue = issue_slot && clear_running && !cfg_wait;
  // A window access waits for settled, because until then the synchronized clear and set requests
  // read low after a reset even where the register bank still holds them high.
  assign window_issue = issue_slot && settled && win_go && !win_taken && !clear_blocks && !clear_running && !clear_draining && !cfg_wait && !window_conflict && !window_bank_busy;
  assign tone_issue = issue_slot && head_valid && cfg_valid && out_room_core && !hold_tones && !(win_go && !win_taken) && !clear_blocks && !clear_running && !clear_draining && !cfg_wait && !head_conflict && !head_bank_busy;

  // issue register
  logic next_valid;
  op_t  next_op;

  always_comb begin
    next_valid = 1'b0;
    next_op = OP_TONE;
    if (clear_issue) begin
      next_valid = 1'b1;
      next_op = OP_CLEAR;
    end else if (window_issue) begin
      next_valid = win_write;
      next_op = win_write ? OP_WINDOW_WRITE : OP_WINDOW_READ;
    end else if (tone_issue) begin
      next_valid = 1'b1;
      next_op = OP_TONE;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_window_read <= 1'b0;
      issue_op <= OP_TONE;
      issue_group <= '0;
      issue_line <= '0;
      issue_tone <= '0;
      issue_in_range <= 1'b0;
      bank_read_en <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_window_read <= window_issue && !win_write;
      issue_op <= next_op;
      issue_group <= slot_group;
      if (clear_issue) begin
        issue_line <= '0;
        issue_tone <= clear_tone;
        issue_in_range <= 1'b0;
        bank_read_en <= '0;
      end else if (window_issue) begin
        issue_line <= win_line;
        issue_tone <= win_tone;
        issue_in_range <= 1'b0;
        bank_read_en <= win_write ? 4'b0000 : (4'b0001 << win_line);
      end else if (tone_issue) begin
        issue_line <= head_line;
        issue_tone <= head_tone;
        issue_in_range <= ({1'b0, head_tone} < tones_per_symbol);
        bank_read_en <= 4'b0001 << head_line;
      end else begin
        bank_read_en <= '0;
      end
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_word <= '0;
    end else if (tone_issue) begin
      issue_word <= head_word;
    end
  end

  assign bank_read_addr = issue_tone;

  // window completion
  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_line1 <= '0;
      read_line2 <= '0;
    end else begin
      read_stage1 <= issue_window_read;
      read_stage2 <= read_stage1;
      read_line1 <= issue_line;
      read_line2 <= read_line1;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_done <= 1'b0;
    end else begin
      win_done <= read_stage2 || (commit_valid && (commit_op == OP_WINDOW_WRITE));
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_done_rdata <= '0;
    end else if (read_stage2) begin
      win_done_rdata <= bank_rdata[read_line2];
    end
  end

  // idle for the stop controller
  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_idle <= 1'b0;
    end else begin
      seq_idle <= settled && !in_flight && !head_valid && !win_held && !(clear_req_sync && !clear_ack) && !clear_running && !clear_draining;
    end
  end

endmodule
