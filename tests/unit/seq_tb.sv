`timescale 1ns/1ps

// sequencer with four state banks, an engine stand-in and a model of the output FIFO room
module seq_tb #(
  parameter int MULT_COUNT = 8
);
  import rfc_pkg::*;

  localparam int D = ENGINE_DEPTH;
  localparam int WORDS = 14000;
  localparam int HISTORY = 32;
  localparam int OUT_ENTRIES = 256;
  localparam int ROOM = ENGINE_DEPTH + 3;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  int   seed;
  int   errors = 0;
  longint cyc = 0;

  always #5.882 clk = ~clk;
  always #10 aclk = ~aclk;

  // dut signals
  logic             in_pop_valid;
  logic [63:0]      in_pop_data;
  logic             in_pop_ready;
  logic             cfg_req = 1'b0;
  logic [11:0]      cfg_tones_per_symbol = 12'd2048;
  logic [3:0]       cfg_lambda_shift = 4'd5;
  logic [2:0]       cfg_smooth_shift = 3'd4;
  logic             cfg_ack;
  logic             cfg_need;
  logic [24:0]      engine_lambda;
  logic [2:0]       engine_smooth_shift;
  logic             issue_hold = 1'b0;
  logic             stop_pending_core = 1'b0;
  logic             out_room_core;
  logic             clear_req = 1'b1;
  logic             clear_ack;
  logic             win_go = 1'b0;
  logic             win_write = 1'b0;
  logic [1:0]       win_line = '0;
  logic [10:0]      win_tone = '0;
  logic [63:0]      win_wdata = '0;
  logic             win_done;
  logic [63:0]      win_done_rdata;
  logic             issue_valid;
  op_t              issue_op;
  logic [1:0]       issue_group;
  logic [1:0]       issue_line;
  logic [10:0]      issue_tone;
  logic [63:0]      issue_word;
  logic             issue_in_range;
  logic [3:0]       bank_read_en;
  logic [10:0]      bank_read_addr;
  logic [3:0][63:0] bank_rdata;
  logic             commit_valid;
  op_t              commit_op;
  logic [1:0]       commit_line;
  logic [10:0]      commit_tone;
  logic [3:0]       commit_bank_we;
  logic [3:0]       commit_bank_we_next;
  logic [63:0]      commit_bank_wdata;
  logic             commit_fifo_we;
  logic [63:0]      commit_fifo_wdata;
  logic             commit_pop;
  logic             engine_busy;
  logic             seq_idle;

  rfc_sequencer #(
    .MULT_COUNT(MULT_COUNT)
  ) u_dut (
    .gclk_core            (clk),
    .core_rst_n           (rst_n),
    .in_pop_valid         (in_pop_valid),
    .in_pop_data          (in_pop_data),
    .in_pop_ready         (in_pop_ready),
    .cfg_req              (cfg_req),
    .cfg_tones_per_symbol (cfg_tones_per_symbol),
    .cfg_lambda_shift     (cfg_lambda_shift),
    .cfg_smooth_shift     (cfg_smooth_shift),
    .cfg_ack              (cfg_ack),
    .cfg_need             (cfg_need),
    .engine_lambda        (engine_lambda),
    .engine_smooth_shift  (engine_smooth_shift),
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

  engine_mock #(
    .MULT_COUNT(MULT_COUNT)
  ) u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .issue_group         (issue_group),
    .issue_line          (issue_line),
    .issue_tone          (issue_tone),
    .issue_word          (issue_word),
    .issue_in_range      (issue_in_range),
    .bank_rdata          (bank_rdata),
    .win_wdata           (win_wdata),
    .cfg_lambda          (engine_lambda),
    .cfg_smooth_shift    (engine_smooth_shift),
    .commit_valid        (commit_valid),
    .commit_op           (commit_op),
    .commit_line         (commit_line),
    .commit_tone         (commit_tone),
    .commit_bank_we      (commit_bank_we),
    .commit_bank_we_next (commit_bank_we_next),
    .commit_bank_wdata   (commit_bank_wdata),
    .commit_fifo_we      (commit_fifo_we),
    .commit_fifo_wdata   (commit_fifo_wdata),
    .commit_pop          (commit_pop),
    .engine_busy         (engine_busy)
  );

  for (genvar line = 0; line < 4; line++) begin : g_bank
    rfc_state_bank u_bank (
      .gclk_core     (clk),
      .core_rst_n    (rst_n),
      .scan_en       (1'b0),
      .read_enable   (bank_read_en[line]),
      .read_address  (bank_read_addr),
      .write_enable  (commit_bank_we[line]),
      .write_address (commit_tone),
      .write_data    (commit_bank_wdata),
      .read_data     (bank_rdata[line])
    );
  end

  // input fifo with replay from the commit pointer
  logic [63:0] words [WORDS];
  int wr = 0;
  int rd = 0;
  int cm = 0;

  assign in_pop_valid = (rd < wr);
  assign in_pop_data = (rd < wr) ? words[rd] : 64'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd <= cm;
    end else begin
      if (in_pop_valid && in_pop_ready) begin
        rd <= rd + 1;
      end
      if (commit_pop) begin
        cm <= cm + 1;
      end
    end
  end

  // output fifo room: the write pointer moves at the commit, the bench drains one word every
  // drain_period cycles (0 stops the drain), and the flag is a register
  int out_used = 0;
  int out_used_max = 0;
  int drain_period = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_room_core <= 1'b0;
    end else begin
      out_room_core <= (OUT_ENTRIES - out_used) > ROOM;
    end
    if (commit_fifo_we) begin
      out_used = out_used + 1;
    end
    if (drain_period > 0 && out_used > 0 && cyc % drain_period == 0) begin
      out_used = out_used - 1;
    end
    if (out_used > out_used_max) begin
      out_used_max = out_used;
    end
  end

  // configuration side of the register bank
  logic [11:0] cur_tps = 12'd2048;
  logic [3:0]  cur_lambda = 4'd5;
  logic [2:0]  cur_smooth = 3'd4;
  logic        cfg_dirty = 1'b1;

  always @(posedge aclk) begin
    if (!cfg_req && !cfg_ack && (cfg_dirty || cfg_need)) begin
      cfg_tones_per_symbol <= cur_tps;
      cfg_lambda_shift <= cur_lambda;
      cfg_smooth_shift <= cur_smooth;
      cfg_req <= 1'b1;
      cfg_dirty <= 1'b0;
    end else if (cfg_req && cfg_ack) begin
      cfg_req <= 1'b0;
    end
  end

  // clear side of the register bank
  always @(posedge aclk) begin
    if (clear_req && clear_ack) begin
      clear_req <= 1'b0;
    end
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("seq_tb cycle %0d: %s", cyc, what);
    end
  endfunction

  // what the bench sees in each cycle, just before the edge that ends it
  typedef struct {
    bit          rst;
    bit          valid;
    op_t         op;
    logic [1:0]  group;
    logic [1:0]  line;
    logic [10:0] tone;
    logic [63:0] word;
    bit          in_range;
    logic [3:0]  read_en;
    logic [10:0] read_addr;
    logic [3:0]  we;
    bit          room;
    bit          pop_valid;
    bit          pop_ready;
    bit          win_go;
    bit          win_write;
    logic [1:0]  win_line;
    logic [10:0] win_tone;
    bit          win_done;
    bit          cfg_req;
    bit          cfg_ack;
    bit          clear_req;
    bit          clear_ack;
    bit          hold;
    bit          stop;
    bit          idle;
  } sample_t;

  sample_t history [HISTORY];

  function automatic sample_t at(longint cycle);
    sample_t none;
    none = '{default: '0, op: OP_TONE};
    if (cycle < 0 || cycle + HISTORY <= cyc) begin
      return none;
    end
    return history[cycle % HISTORY];
  endfunction

  // every operation that entered the engine, for the interlock
  typedef struct {
    longint cycle;
    op_t    op;
    int     line;
    int     tone;
  } flight_t;
  flight_t flights [$];

  typedef struct {
    longint cycle;
    int     line;
    logic [63:0] value;
    bit     window;
  } capture_t;
  capture_t captures [$];

  // a later operation on the line and tone issues no earlier than D + 1 cycles after an entry
  function automatic bit interlocked(int line, int tone, longint cycle);
    foreach (flights[i]) begin
      if (flights[i].cycle >= cycle - D && flights[i].cycle < cycle && flights[i].tone == tone &&
          (flights[i].op == OP_CLEAR || flights[i].line == line)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_flight(longint cycle);
    foreach (flights[i]) begin
      if (flights[i].cycle + D >= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit steady(longint from, longint to, string what);
    for (longint c = from; c <= to; c++) begin
      sample_t s;
      s = at(c);
      case (what)
        "rst": if (!s.rst) return 1'b0;
        "cfg_low": if (s.cfg_req || s.cfg_ack) return 1'b0;
        "clear_low": if (s.clear_req || s.clear_ack) return 1'b0;
        "clear_high": if (!s.clear_req) return 1'b0;
        "hold_low": if (s.hold) return 1'b0;
        "hold_high": if (!s.hold) return 1'b0;
        default: return 1'b0;
      endcase
    end
    return 1'b1;
  endfunction

  // issue frame, learned from the group of the first engine operation after a reset
  int     frame = -1;
  longint released = -1;

  function automatic int phase_of(longint cycle);
    return int'((cycle - frame) % 4);
  endfunction

  function automatic bit is_slot(longint cycle);
    if (frame < 0) begin
      return 1'b1;
    end
    if (MULT_COUNT == 12) begin
      return phase_of(cycle) != 3;
    end
    return phase_of(cycle) % 2 == 0;
  endfunction

  // bench state
  logic [63:0] shadow [4][2048];
  logic        written [4][2048];
  bit     head_valid = 0;
  int     next_issue = 0;
  longint issue_cycle [WORDS];
  bit     set_valid = 0;
  bit     tone_since_load = 0;
  bit     need_symbol_start = 0;
  logic [11:0] set_tps;
  longint window_issued = -1;
  bit     window_is_read = 0;
  longint window_done_due = -1;
  logic [63:0] window_expect;
  bit     window_expect_valid = 0;
  int     clear_next = 0;
  bit     clear_active = 0;
  longint clear_first = -1;
  longint clear_last = -1;
  bit     clear_full = 0;
  int     tone_count = 0;
  int     window_count = 0;
  int     clear_count = 0;
  int     commit_count = 0;
  int     interlock_waits = 0;
  int     conflict_stalls = 0;
  int     window_read_stalls = 0;
  int     window_writes_past_commit = 0;
  int     clear_steps_past_commit = 0;
  int     room_waits = 0;
  int     exact_choices = 0;

  always @(posedge clk) begin
    sample_t s;
    sample_t p;
    longint y;
    longint x;

    s.rst = rst_n;
    s.valid = issue_valid;
    s.op = issue_op;
    s.group = issue_group;
    s.line = issue_line;
    s.tone = issue_tone;
    s.word = issue_word;
    s.in_range = issue_in_range;
    s.read_en = bank_read_en;
    s.read_addr = bank_read_addr;
    s.we = commit_bank_we;
    s.room = out_room_core;
    s.pop_valid = in_pop_valid;
    s.pop_ready = in_pop_ready;
    s.win_go = win_go;
    s.win_write = win_write;
    s.win_line = win_line;
    s.win_tone = win_tone;
    s.win_done = win_done;
    s.cfg_req = cfg_req;
    s.cfg_ack = cfg_ack;
    s.clear_req = clear_req;
    s.clear_ack = clear_ack;
    s.hold = issue_hold;
    s.stop = stop_pending_core;
    s.idle = seq_idle;
    history[cyc % HISTORY] = s;
    y = cyc;
    x = cyc - 1;
    p = at(x);
    cyc <= cyc + 1;

    if (!s.rst) begin
      flights.delete();
      captures.delete();
      next_issue = cm;
      head_valid = 0;
      set_valid = 0;
      tone_since_load = 0;
      need_symbol_start = 0;
      frame = -1;
      released = -1;
      clear_active = 0;
      clear_next = 0;
      window_issued = -1;
      window_done_due = -1;
      if (in_pop_ready) begin
        fail("in_pop_ready high during the core reset");
      end
      if (issue_valid || bank_read_en != 4'b0000) begin
        fail("issue during the core reset");
      end
    end else begin
      bit tone_now;
      bit window_now;
      bit clear_now;
      bit read_now;
      bit chosen_tone;
      bit window_waiting;
      bit settled;
      bit cfg_clean;
      bit clear_clean;
      bit hold_clean;
      logic [63:0] head_word;
      int head_line;
      int head_tone;

      if (released < 0) begin
        released = y;
      end
      if (p.win_go && !at(x - 1).win_go) begin
        window_issued = -1;
        window_done_due = -1;
      end
      settled = p.rst && released >= 0 && x >= released + 1;

      read_now = (s.read_en != 4'b0000);
      tone_now = s.valid && s.op == OP_TONE;
      clear_now = s.valid && s.op == OP_CLEAR;
      window_now = (s.valid && s.op == OP_WINDOW_WRITE) || (!s.valid && read_now);
      chosen_tone = tone_now;
      window_waiting = p.win_go && (window_issued < 0 || window_issued > x);
      head_word = words[next_issue];
      head_line = int'(head_word[IN_LINE +: 2]);
      head_tone = int'(head_word[IN_TONE +: 11]);

      // issue frame: slot phases and the group of each slot
      if (s.valid && frame < 0) begin
        int slot_phase;
        slot_phase = MULT_COUNT == 12 ? int'(s.group) : 2 * int'(s.group);
        frame = int'((y - slot_phase) % 4);
        if (frame != int'(released % 4)) begin
          fail($sformatf("issue phase not counted from the core reset: group %0d in cycle %0d after the release",
                         s.group, y - released));
        end
      end
      if (s.valid || read_now) begin
        if (!is_slot(y)) begin
          fail($sformatf("issue in phase %0d, which is no slot at MULT_COUNT %0d", phase_of(y), MULT_COUNT));
        end
        if (s.valid) begin
          int want;
          want = MULT_COUNT == 12 ? phase_of(y) : phase_of(y) / 2;
          if (int'(s.group) != want) begin
            fail($sformatf("issue_group %0d in phase %0d", s.group, phase_of(y)));
          end
        end
        if (s.valid && read_now && s.op != OP_TONE) begin
          fail("bank read with an engine operation other than a tone");
        end
        if (s.valid && !read_now && s.op == OP_TONE) begin
          fail("tone word issued without its bank read");
        end
        if ($countones(s.read_en) > 1) begin
          fail("more than one bank read");
        end
      end

      // a bank read never meets a commit write of its bank
      if ((s.read_en & s.we) != 4'b0000) begin
        fail($sformatf("bank read %b meets commit write %b", s.read_en, s.we));
      end
      if (read_now) begin
        int line;
        line = 0;
        for (int i = 0; i < 4; i++) begin
          if (s.read_en[i]) begin
            line = i;
          end
        end
        if (s.read_addr != s.tone || line != int'(s.line)) begin
          fail("bank read address differs from the issue register");
        end
        captures.push_back('{y + 2, line, shadow[line][s.read_addr], !s.valid});
      end

      // head register: one word at a time, refilled in the cycle its word issues
      if (p.rst) begin
        bit pop;
        pop = p.pop_valid && p.pop_ready;
        if (pop && head_valid && !chosen_tone) begin
          fail("word popped with the head register full");
        end
        if (settled && p.pop_valid && !p.pop_ready && (!head_valid || chosen_tone)) begin
          fail(head_valid ? "head register not refilled in the cycle its word issued" :
                            "head register empty and in_pop_ready low");
        end
        if (chosen_tone && !head_valid) begin
          fail("tone word issued from an empty head register");
        end
      end

      // exact choice in clean conditions: what must be in the issue register now
      cfg_clean = set_valid && steady(x - 4, x, "cfg_low");
      clear_clean = steady(x - 4, x, "clear_low") && !clear_active;
      hold_clean = steady(x - 4, x, "hold_low") || p.stop;
      if (settled && steady(x - 4, y, "rst") && frame >= 0 && is_slot(y)) begin
        if (clear_active && clear_next < 2048 && steady(x - 4, x, "cfg_low")) begin
          exact_choices++;
          if (!clear_now) begin
            fail("state clear left a slot without a step");
          end
        end else if (window_waiting && cfg_clean && clear_clean) begin
          bit blocked;
          blocked = interlocked(int'(p.win_line), int'(p.win_tone), y);
          if (!blocked && !p.win_write && s.we[p.win_line]) begin
            blocked = 1'b1;
            window_read_stalls++;
          end
          if (!blocked) begin
            exact_choices++;
            if (!window_now) begin
              fail($sformatf("waiting window %s of line %0d tone %0d not issued in a free slot",
                             p.win_write ? "write" : "read", p.win_line, p.win_tone));
            end
          end
        end else if (!window_waiting && head_valid && cfg_clean && clear_clean && hold_clean) begin
          bit blocked;
          blocked = 1'b0;
          if (interlocked(head_line, head_tone, y)) begin
            blocked = 1'b1;
            interlock_waits++;
          end else if (s.we[head_line]) begin
            blocked = 1'b1;
            conflict_stalls++;
          end else if (!p.room) begin
            blocked = 1'b1;
            room_waits++;
          end
          if (!blocked) begin
            exact_choices++;
            if (!tone_now) begin
              fail($sformatf("head word %0d (line %0d tone %0d) not issued in a free slot", next_issue, head_line,
                             head_tone));
            end
          end
        end
      end

      // tone words
      if (tone_now) begin
        tone_count++;
        if (s.word !== words[next_issue]) begin
          fail($sformatf("tone word %0d out of order", next_issue));
        end
        issue_cycle[next_issue] = y;
        next_issue++;
        if (!set_valid) begin
          fail("tone issued without a valid configuration set");
        end else if (s.in_range != (({1'b0, s.tone}) < set_tps)) begin
          fail("range flag wrong");
        end
        if (need_symbol_start && !s.word[IN_SYMBOL_START]) begin
          fail("new configuration set taken away from a symbol start");
        end
        need_symbol_start = 0;
        tone_since_load = 1;
        if (interlocked(int'(s.line), int'(s.tone), y)) begin
          fail($sformatf("tone line %0d tone %0d issued within %0d cycles of an operation on it", s.line, s.tone,
                         D + 1));
        end
        if (!p.room) begin
          fail("tone issued while out_room_core was low");
        end
        if (steady(x - 4, x, "rst") && steady(x - 4, x, "hold_high") && !p.stop) begin
          fail("tone issued under issue hold");
        end
        if (clear_active || (steady(x - 4, x, "rst") && steady(x - 4, x, "clear_high"))) begin
          fail("tone issued while a state clear is requested");
        end
        if (window_waiting) begin
          fail("tone issued while a window access waits");
        end
      end

      // window accesses
      if (window_now) begin
        if (!window_waiting) begin
          fail("window operation with no access waiting");
        end else if (p.win_write != s.valid || p.win_line != s.line || p.win_tone != s.tone) begin
          fail("window operation differs from the access");
        end
        if (interlocked(int'(s.line), int'(s.tone), y)) begin
          fail($sformatf("window access to line %0d tone %0d within %0d cycles of an operation on it", s.line,
                         s.tone, D + 1));
        end
        if (clear_active || (steady(x - 4, x, "rst") && steady(x - 4, x, "clear_high"))) begin
          fail("window access issued while a state clear is requested");
        end
        if (s.valid && s.we[s.line]) begin
          window_writes_past_commit++;
        end
        window_issued = y;
        window_is_read = !s.valid;
        window_done_due = s.valid ? y + D + 1 : y + 3;
      end

      // win_done in the cycle after the capture or the commit
      if (s.win_done && y != window_done_due) begin
        fail($sformatf("win_done in cycle %0d, due in %0d", y, window_done_due));
      end
      if (!s.win_done && y == window_done_due) begin
        fail("win_done missing");
      end

      // state clear steps, one in every slot from tone 0
      if (clear_now) begin
        clear_count++;
        if (s.we != 4'b0000) begin
          clear_steps_past_commit++;
        end
        if (!clear_active) begin
          if (s.tone != 11'd0) begin
            fail("state clear did not start at tone 0");
          end
          if (in_flight(y - 1) || (window_issued >= 0 && window_done_due >= y)) begin
            fail("state clear started with operations in flight");
          end
          clear_active = 1;
          clear_next = 0;
          clear_first = y;
        end
        if (int'(s.tone) != clear_next) begin
          fail("state clear skipped a tone");
        end
        clear_next++;
        clear_last = y;
        if (clear_next == 2048) begin
          clear_full = 1;
        end
      end
      if (clear_active && (tone_now || window_now)) begin
        fail("tone or window access during the state clear");
      end

      if (s.valid) begin
        flights.push_back('{y, s.op, int'(s.line), int'(s.tone)});
      end
      while (flights.size() > 0 && flights[0].cycle + D + 2 < y) begin
        void'(flights.pop_front());
      end

      // head register after this edge
      if (p.rst) begin
        head_valid = (head_valid && !chosen_tone) || (p.pop_valid && p.pop_ready);
      end else begin
        head_valid = 0;
      end

      // capture register holds the word two cycles after the read
      while (captures.size() > 0 && captures[0].cycle == y) begin
        if (bank_rdata[captures[0].line] !== captures[0].value) begin
          fail($sformatf("capture line %0d got %h expected %h", captures[0].line, bank_rdata[captures[0].line],
                         captures[0].value));
        end
        if (captures[0].window) begin
          window_expect = captures[0].value;
          window_expect_valid = 1;
        end
        void'(captures.pop_front());
      end

      // bank writes land at the end of the commit cycle
      for (int i = 0; i < 4; i++) begin
        if (commit_bank_we[i]) begin
          shadow[i][commit_tone] = commit_bank_wdata;
          written[i][commit_tone] = 1'b1;
        end
      end
      if (commit_pop) begin
        commit_count++;
        if (commit_fifo_wdata !== words[cm]) begin
          fail("commit out of order");
        end
      end

      // configuration set, loaded at the edge before cfg_ack rises, with nothing in flight
      if (s.cfg_ack && !p.cfg_ack && p.rst) begin
        if (!p.cfg_req) begin
          fail("cfg_ack rose without a request");
        end
        if (in_flight(x) || (window_issued >= 0 && window_is_read && window_issued + 2 > x)) begin
          fail("configuration set loaded with an operation in flight");
        end
        need_symbol_start = set_valid && tone_since_load;
        tone_since_load = 0;
        set_valid = 1;
        set_tps = cfg_tones_per_symbol;
        if (engine_lambda != 25'((1 << 24) - (1 << (24 - int'(cfg_lambda_shift)))) ||
            engine_smooth_shift != cfg_smooth_shift) begin
          fail("configuration set not taken whole");
        end
      end

      // the clear ends with every tone of every line cleared
      if (clear_ack && clear_active) begin
        clear_active = 0;
        if (!clear_full) begin
          fail("clear acknowledged before tone 2047");
        end
        for (int l = 0; l < 4; l++) begin
          for (int t = 0; t < 2048; t++) begin
            if (!written[l][t] || shadow[l][t] !== 64'd0) begin
              fail($sformatf("line %0d tone %0d not cleared", l, t));
            end
          end
        end
        clear_full = 0;
      end

      if (s.idle && (in_flight(y) || (released >= 0 && y < released + 2))) begin
        fail("seq_idle with an operation in flight or too soon after the reset");
      end
    end

    if (out_used > OUT_ENTRIES) begin
      fail($sformatf("output fifo overflow, %0d words", out_used));
    end
  end

  // window responder: one access at a time, answered early by a core reset
  task automatic window_access(input bit write, input int line, input int tone, input logic [63:0] data);
    int waited;
    @(posedge clk);
    win_write <= write;
    win_line <= line[1:0];
    win_tone <= tone[10:0];
    win_wdata <= data;
    window_expect_valid = 0;
    @(posedge clk);
    win_go <= 1'b1;
    waited = 0;
    while (1) begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        win_go <= 1'b0;
        break;
      end
      if (win_done) begin
        win_go <= 1'b0;
        window_count++;
        if (write) begin
          if (shadow[line][tone] !== data) begin
            fail("window write not in the bank at win_done");
          end
        end else begin
          if (!window_expect_valid || win_done_rdata !== window_expect) begin
            fail("window read data differs from the bank at its read");
          end
        end
        break;
      end
      if (waited > 10000 && !clear_req) begin
        fail("window access never ended");
        break;
      end
    end
    @(posedge clk);
  endtask

  // random words on a few tones, so that repeats meet the interlock
  task automatic push_words(input int count, input int tones, input int span);
    for (int n = 0; n < count && wr < WORDS; n++) begin
      logic [63:0] w;
      w = {$urandom(), $urandom()};
      w[IN_TONE +: 11] = 11'($urandom_range(0, span - 1));
      w[IN_LINE +: 2] = 2'($urandom_range(0, 3));
      w[IN_SYMBOL_START] = ((wr % tones) == 0);
      words[wr] = w;
      wr++;
    end
  endtask

  task automatic push_word(input int line, input int tone, input bit symbol_start);
    logic [63:0] w;
    w = {$urandom(), $urandom()};
    w[IN_TONE +: 11] = 11'(tone);
    w[IN_LINE +: 2] = 2'(line);
    w[IN_SYMBOL_START] = symbol_start;
    words[wr] = w;
    wr++;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while ((cm < wr || engine_busy || win_go || clear_req || clear_ack) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("no drain: cm %0d wr %0d", cm, wr));
    end
    repeat (4) @(posedge clk);
  endtask

  // cycles per word over a block of words issued without pause
  task automatic check_rate(input string name, input int first, input int last, input real limit);
    real rate;
    rate = real'(issue_cycle[last - 1] - issue_cycle[first]) / real'(last - 1 - first);
    $display("seq_tb: %s, %0d words, %.3f cycles per word, %.2f M/s at 85 MHz", name, last - first, rate,
             85.0 / rate);
    if (rate > limit) begin
      fail($sformatf("%s: %.3f cycles per word, over %.3f", name, rate, limit));
    end
  endtask

  // the same line and tone in back-to-back words issue exactly D + 1 cycles apart
  task automatic check_spacing(input string name, input int first, input int second);
    longint gap;
    gap = issue_cycle[second] - issue_cycle[first];
    if (gap != D + 1) begin
      fail($sformatf("%s: words %0d and %0d issued %0d cycles apart, expected %0d", name, first, second, gap,
                     D + 1));
    end
  endtask

  initial begin
    int first;
    int rate_slots;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!(MULT_COUNT inside {8, 12})) begin
      $fatal(1, "MULT_COUNT %0d has no issue frame", MULT_COUNT);
    end
    if (D != 15) begin
      fail($sformatf("ENGINE_DEPTH is %0d, the schedule gives 15", D));
    end

    // power-up clear with words already waiting
    push_words(40, 8, 12);
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (tone_count != 0) begin
      fail("tone issued before the state clear");
    end
    wait_drained(20000);
    $display("seq_tb: power-up clear in %0d cycles, %0d steps", clear_last - clear_first + 1, clear_count);

    // lines in rotation run at the full rate of the frame, one line alone at one word in two cycles
    rate_slots = MULT_COUNT == 12 ? 3 : 2;
    issue_hold = 1'b1;
    repeat (8) @(posedge clk);
    first = wr;
    for (int k = 0; k < 1200; k++) begin
      push_word(k % 4, 100 + k / 4, 1'b0);
    end
    issue_hold = 1'b0;
    wait_drained(20000);
    check_rate("lines in rotation", first + 4, wr, 4.0 / real'(rate_slots) + 0.01);

    issue_hold = 1'b1;
    repeat (8) @(posedge clk);
    first = wr;
    for (int k = 0; k < 600; k++) begin
      push_word(2, k, 1'b0);
    end
    issue_hold = 1'b0;
    wait_drained(20000);
    check_rate("one line", first + 20, wr, 2.01);

    // eight line-tone pairs: the interlock sets the rate
    issue_hold = 1'b1;
    repeat (8) @(posedge clk);
    first = wr;
    for (int k = 0; k < 600; k++) begin
      push_word(k % 4, 20 + (k / 4) % 2, 1'b0);
    end
    issue_hold = 1'b0;
    wait_drained(20000);
    check_rate("four lines in rotation on two tones", first + 40, wr, 2.01);

    issue_hold = 1'b1;
    repeat (8) @(posedge clk);
    first = wr;
    for (int k = 0; k < 600; k++) begin
      push_word((k / 4) % 2, 30 + k % 4, 1'b0);
    end
    issue_hold = 1'b0;
    wait_drained(20000);
    check_rate("two lines of four tones, line by line", first + 40, wr, MULT_COUNT == 12 ? 2.15 : 2.01);

    // the same line and tone in back-to-back slots, with other words between repeats
    for (int line = 0; line < 4; line++) begin
      int a;
      issue_hold = 1'b1;
      repeat (8) @(posedge clk);
      a = wr;
      push_word(line, 7, 1'b0);
      push_word(line, 7, 1'b0);
      push_word(line, 7, 1'b0);
      push_word(line, 9, 1'b0);
      push_word((line + 1) % 4, 9, 1'b0);
      push_word(line, 9, 1'b0);
      push_word(line, 11, 1'b0);
      push_word((line + 1) % 4, 11, 1'b0);
      push_word((line + 2) % 4, 11, 1'b0);
      push_word(line, 11, 1'b0);
      issue_hold = 1'b0;
      wait_drained(2000);
      check_spacing("three words on one line and tone", a, a + 1);
      check_spacing("three words on one line and tone", a + 1, a + 2);
    end
    $display("seq_tb: interlock patterns done, %0d interlock waits", interlock_waits);

    // interlock with repeats on few tones, windows to busy tones, configuration changes, issue hold
    cur_tps = 12'd8;
    cfg_dirty = 1'b1;
    drain_period = 2;
    push_words(1500, 8, 12);
    fork
      begin
        for (int k = 0; k < 50; k++) begin
          int line;
          int tone;
          repeat ($urandom_range(5, 60)) @(posedge clk);
          line = issue_line;
          tone = issue_tone;
          window_access($urandom_range(0, 1), line, tone, {$urandom(), $urandom()});
        end
      end
      begin
        for (int k = 0; k < 6; k++) begin
          repeat ($urandom_range(200, 800)) @(posedge clk);
          cur_tps = 12'($urandom_range(4, 12));
          cur_lambda = 4'($urandom_range(1, 10));
          cur_smooth = 3'($urandom_range(0, 7));
          cfg_dirty = 1'b1;
        end
      end
      begin
        repeat (1500) @(posedge clk);
        #1;
        issue_hold = 1'b1;
        repeat (400) @(posedge clk);
        #1;
        stop_pending_core = 1'b1;
        repeat (100) @(posedge clk);
        #1;
        stop_pending_core = 1'b0;
        repeat (100) @(posedge clk);
        #1;
        issue_hold = 1'b0;
      end
    join
    wait_drained(40000);
    $display("seq_tb: mixed traffic done, %0d tones, %0d windows", tone_count, window_count);

    // one busy line with window reads and writes to it: reads stall on the commit writes, writes do not
    cur_tps = 12'd2048;
    cfg_dirty = 1'b1;
    drain_period = 1;
    repeat (200) @(posedge clk);
    for (int k = 0; k < 600; k++) begin
      push_word(1, 300 + k % 40, k % 40 == 0);
    end
    for (int k = 0; k < 40; k++) begin
      repeat ($urandom_range(3, 20)) @(posedge clk);
      window_access($urandom_range(0, 1), 1, 1000 + k, {$urandom(), $urandom()});
    end
    wait_drained(40000);
    $display("seq_tb: busy line done, %0d window read stalls, %0d window writes in a commit cycle of their bank",
             window_read_stalls, window_writes_past_commit);

    // output fifo room: no drain until the flag falls, then a slow drain
    drain_period = 0;
    for (int k = 0; k < 400; k++) begin
      push_word(k % 4, 500 + k / 4, 1'b0);
    end
    repeat (1500) @(posedge clk);
    if (out_room_core) begin
      fail("out_room_core still high with the output fifo full");
    end
    $display("seq_tb: output fifo held at %0d words", out_used);

    // window accesses and the state clear do not wait for room
    window_access(1'b1, 2, 77, {$urandom(), $urandom()});
    window_access(1'b0, 2, 77, 64'd0);
    clear_req = 1'b1;
    for (int n = 0; clear_req; n++) begin
      @(posedge clk);
      if (n == 6000) begin
        fail("state clear held while out_room_core is low");
      end
    end
    if (out_room_core) begin
      fail("out_room_core rose without a drain");
    end
    drain_period = 3;
    repeat (600) @(posedge clk);
    drain_period = 1;
    wait_drained(40000);
    $display("seq_tb: room done, at most %0d words in the output fifo, %0d room waits", out_used_max, room_waits);

    // core resets in mid-traffic, replay from the commit pointer
    push_words(1500, 16, 40);
    for (int k = 0; k < 8; k++) begin
      repeat ($urandom_range(30, 400)) @(posedge clk);
      core_reset($urandom_range(2, 6));
    end
    wait_drained(40000);
    $display("seq_tb: resets done, %0d commits", commit_count);

    // state clear cut by a core reset restarts at tone 0
    clear_req = 1'b1;
    push_words(200, 8, 12);
    repeat (1500) @(posedge clk);
    core_reset(4);
    fork
      window_access(1'b0, 1, 3, 64'd0);
      wait_drained(40000);
    join
    $display("seq_tb: clear restart done, last clear in %0d cycles", clear_last - clear_first + 1);

    // configuration request held across a core reset
    cur_tps = 12'd2048;
    cfg_dirty = 1'b1;
    push_words(300, 4, 2048);
    repeat (3) @(posedge aclk);
    core_reset(3);
    wait_drained(40000);

    if (commit_count != wr) begin
      fail($sformatf("%0d words, %0d commits", wr, commit_count));
    end
    if (clear_count <= 2 * 2048) begin
      fail("too few clear steps");
    end
    if (interlock_waits == 0 || exact_choices == 0) begin
      fail("no interlock wait or no exact choice seen");
    end
    if (MULT_COUNT == 12 && (conflict_stalls == 0 || window_read_stalls == 0 || window_writes_past_commit == 0 ||
                             clear_steps_past_commit == 0)) begin
      fail("a bank conflict case was not reached");
    end
    if (MULT_COUNT == 8 && conflict_stalls != 0) begin
      fail("bank conflict stalls at MULT_COUNT 8");
    end
    $display("seq_tb: MULT_COUNT %0d, %0d tones issued, %0d commits, %0d windows, %0d clear steps", MULT_COUNT,
             tone_count, commit_count, window_count, clear_count);
    $display("seq_tb: %0d exact choices, %0d interlock waits, %0d conflict stalls, %0d room waits", exact_choices,
             interlock_waits, conflict_stalls, room_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sequencer test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule

module seq_8_tb;
  seq_tb #(.MULT_COUNT(8)) bench ();
endmodule

module seq_12_tb;
  seq_tb #(.MULT_COUNT(12)) bench ();
endmodule
