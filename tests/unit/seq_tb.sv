`timescale 1ns/1ps

// sequencer with four state banks and an engine stand-in
module seq_tb;
  import rfc_pkg::*;

  localparam int D = ENGINE_DEPTH;
  localparam int WORDS = 6000;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  int   seed;
  int   errors = 0;
  longint cyc = 0;

  always #6 clk = ~clk;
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
  logic [3:0]       engine_lambda_shift;
  logic [2:0]       engine_smooth_shift;
  logic             issue_hold = 1'b0;
  logic             stop_pending_core = 1'b0;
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
  logic [63:0]      commit_bank_wdata;
  logic             commit_fifo_we;
  logic [63:0]      commit_fifo_wdata;
  logic             commit_pop;
  logic             engine_busy;
  logic             seq_idle;

  rfc_sequencer u_dut (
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
    .engine_lambda_shift  (engine_lambda_shift),
    .engine_smooth_shift  (engine_smooth_shift),
    .issue_hold           (issue_hold),
    .stop_pending_core    (stop_pending_core),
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
    .issue_line           (issue_line),
    .issue_tone           (issue_tone),
    .issue_word           (issue_word),
    .issue_in_range       (issue_in_range),
    .bank_read_en         (bank_read_en),
    .bank_read_addr       (bank_read_addr),
    .bank_rdata           (bank_rdata),
    .commit_valid         (commit_valid),
    .commit_op            (commit_op),
    .engine_busy          (engine_busy),
    .seq_idle             (seq_idle)
  );

  engine_mock u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .issue_line        (issue_line),
    .issue_tone        (issue_tone),
    .issue_word        (issue_word),
    .issue_in_range    (issue_in_range),
    .bank_rdata        (bank_rdata),
    .win_wdata         (win_wdata),
    .cfg_lambda_shift  (engine_lambda_shift),
    .cfg_smooth_shift  (engine_smooth_shift),
    .commit_valid      (commit_valid),
    .commit_op         (commit_op),
    .commit_line       (commit_line),
    .commit_tone       (commit_tone),
    .commit_bank_we    (commit_bank_we),
    .commit_bank_wdata (commit_bank_wdata),
    .commit_fifo_we    (commit_fifo_we),
    .commit_fifo_wdata (commit_fifo_wdata),
    .commit_pop        (commit_pop),
    .engine_busy       (engine_busy)
  );

  rfc_state_bank u_bank0 (
    .gclk_core (clk), .core_rst_n (rst_n), .scan_en (1'b0),
    .read_enable (bank_read_en[0]), .read_address (bank_read_addr),
    .write_enable (commit_bank_we[0]), .write_address (commit_tone), .write_data (commit_bank_wdata),
    .read_data (bank_rdata[0])
  );

  rfc_state_bank u_bank1 (
    .gclk_core (clk), .core_rst_n (rst_n), .scan_en (1'b0),
    .read_enable (bank_read_en[1]), .read_address (bank_read_addr),
    .write_enable (commit_bank_we[1]), .write_address (commit_tone), .write_data (commit_bank_wdata),
    .read_data (bank_rdata[1])
  );

  rfc_state_bank u_bank2 (
    .gclk_core (clk), .core_rst_n (rst_n), .scan_en (1'b0),
    .read_enable (bank_read_en[2]), .read_address (bank_read_addr),
    .write_enable (commit_bank_we[2]), .write_address (commit_tone), .write_data (commit_bank_wdata),
    .read_data (bank_rdata[2])
  );

  rfc_state_bank u_bank3 (
    .gclk_core (clk), .core_rst_n (rst_n), .scan_en (1'b0),
    .read_enable (bank_read_en[3]), .read_address (bank_read_addr),
    .write_enable (commit_bank_we[3]), .write_address (commit_tone), .write_data (commit_bank_wdata),
    .read_data (bank_rdata[3])
  );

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

  // shadow of the banks and the in-flight table
  logic [63:0] shadow [4][2048];
  logic        written [4][2048];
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
  logic [63:0] window_expect;
  bit          window_expect_valid = 0;

  int     next_issue = 0;
  bit     set_valid = 0;
  bit     need_symbol_start = 0;
  logic [11:0] set_tps;
  bit     cfg_ack_seen = 0;
  bit     cfg_req_prev = 0;
  longint last_issue = -1;
  int     phase = -1;
  int     clear_next = 0;
  bit     clear_active = 0;
  bit     clear_full = 0;
  longint clear_req_since = -1;
  longint hold_since = -1;
  int     tone_count = 0;
  int     window_count = 0;
  int     clear_count = 0;
  int     commit_count = 0;
  int     conflict_waits = 0;

  function automatic void fail(string what);
    errors++;
    if (errors < 20) begin
      $display("seq_tb cycle %0d: %s", cyc, what);
    end
  endfunction

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (!rst_n) begin
      flights.delete();
      captures.delete();
      next_issue = cm;
      set_valid = 0;
      need_symbol_start = 0;
      cfg_ack_seen = 0;
      phase = -1;
      last_issue = -1;
      clear_active = 0;
    end else begin
      bit read_now;
      bit any_issue;
      read_now = (bank_read_en != 4'b0000);
      any_issue = issue_valid || read_now;

      // one operation per slot, fixed phase
      if (any_issue) begin
        if (phase < 0) begin
          phase = int'(cyc % 2);
        end else if (int'(cyc % 2) != phase) begin
          fail("issue in the odd phase");
        end
        if (last_issue == cyc - 1) begin
          fail("issues in consecutive cycles");
        end
        last_issue = cyc;
        if (issue_valid && read_now && issue_op != OP_TONE) begin
          fail("bank read with a non-tone engine operation");
        end
        if ($countones(bank_read_en) > 1) begin
          fail("more than one bank read");
        end
      end

      // interlock: no read may precede a bank write of an earlier operation on its line and tone
      if (read_now) begin
        int line;
        line = 0;
        for (int i = 0; i < 4; i++) begin
          if (bank_read_en[i]) begin
            line = i;
          end
        end
        if (bank_read_addr != issue_tone || line != int'(issue_line)) begin
          fail("bank read address differs from the issue register");
        end
        foreach (flights[i]) begin
          if ((flights[i].op == OP_CLEAR || flights[i].line == line) && flights[i].tone == int'(bank_read_addr) && flights[i].cycle + D >= cyc) begin
            fail($sformatf("read of line %0d tone %0d before the write of an operation issued at %0d", line, bank_read_addr, flights[i].cycle));
          end
        end
        captures.push_back('{cyc + 2, line, shadow[line][bank_read_addr], !issue_valid});
      end

      // capture register holds the word two cycles after the read
      while (captures.size() > 0 && captures[0].cycle == cyc) begin
        if (bank_rdata[captures[0].line] !== captures[0].value) begin
          fail($sformatf("capture line %0d got %h expected %h", captures[0].line, bank_rdata[captures[0].line], captures[0].value));
        end
        if (captures[0].window) begin
          window_expect = captures[0].value;
          window_expect_valid = 1;
        end
        void'(captures.pop_front());
      end

      // engine operations
      if (issue_valid) begin
        flights.push_back('{cyc, issue_op, int'(issue_line), int'(issue_tone)});
        if (issue_op == OP_TONE) begin
          tone_count++;
          if (!set_valid) begin
            fail("tone issued without a valid configuration set");
          end
          if (need_symbol_start && !issue_word[IN_SYMBOL_START]) begin
            fail("new configuration set taken away from a symbol start");
          end
          need_symbol_start = 0;
          if (issue_word !== words[next_issue]) begin
            fail($sformatf("tone word %0d out of order", next_issue));
          end
          next_issue++;
          if (issue_in_range != (({1'b0, issue_tone}) < set_tps)) begin
            fail("range flag wrong");
          end
          if (clear_active || (clear_req_since >= 0 && cyc > clear_req_since + 4 && !clear_ack)) begin
            fail("tone issued during the state clear");
          end
          if (hold_since >= 0 && cyc > hold_since + 4 && !stop_pending_core) begin
            fail("tone issued under issue hold");
          end
        end
        if (issue_op == OP_WINDOW_WRITE && clear_active) begin
          fail("window write during the state clear");
        end
        if (issue_op == OP_CLEAR) begin
          clear_count++;
          if (!clear_active) begin
            if (issue_tone != 11'd0) begin
              fail("state clear did not start at tone 0");
            end
            if (flights.size() != 1) begin
              fail("state clear started with operations in flight");
            end
            clear_active = 1;
            clear_next = 0;
          end
          if (int'(issue_tone) != clear_next) begin
            fail("state clear skipped a tone");
          end
          clear_next++;
          if (clear_next == 2048) begin
            clear_full = 1;
          end
        end
      end
      if (read_now && !issue_valid && clear_active) begin
        fail("window read during the state clear");
      end
      while (flights.size() > 0 && flights[0].cycle + D < cyc) begin
        void'(flights.pop_front());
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

      // configuration handshake
      if (cfg_ack && !cfg_ack_seen) begin
        if (!cfg_req_prev) begin
          fail("cfg_ack rose without a request");
        end
        if (set_valid) begin
          need_symbol_start = 1;
        end
        set_valid = 1;
        set_tps = cfg_tones_per_symbol;
        if (engine_lambda_shift != cfg_lambda_shift || engine_smooth_shift != cfg_smooth_shift) begin
          fail("configuration set not taken whole");
        end
      end
      cfg_ack_seen = cfg_ack;
      cfg_req_prev = cfg_req;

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
      if (clear_req && clear_req_since < 0) begin
        clear_req_since = cyc;
      end
      if (!clear_req) begin
        clear_req_since = -1;
      end

      if (u_dut.issue_slot && u_dut.head_valid && u_dut.head_conflict) begin
        conflict_waits++;
      end

      if (seq_idle && flights.size() != 0) begin
        fail("seq_idle with an operation in flight");
      end
    end
  end

  // window responder: one access at a time, answered early by a core reset
  int window_conflict_target = 0;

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
      if (waited > 5000 && !clear_req) begin
        fail("window access never ended");
        break;
      end
    end
    @(posedge clk);
  endtask

  // traffic with a small tone set so that repeats meet the interlock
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
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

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
    $display("seq_tb: clear done, %0d clear slots", clear_count);

    // interlock with repeats on few tones, windows to busy tones
    cur_tps = 12'd8;
    cfg_dirty = 1'b1;
    push_words(1500, 8, 12);
    fork
      begin
        for (int k = 0; k < 40; k++) begin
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
        hold_since = cyc + 6;
        repeat (400) @(posedge clk);
        #1;
        stop_pending_core = 1'b1;
        repeat (100) @(posedge clk);
        #1;
        stop_pending_core = 1'b0;
        repeat (100) @(posedge clk);
        #1;
        issue_hold = 1'b0;
        hold_since = -1;
      end
    join
    wait_drained(40000);
    $display("seq_tb: traffic done, %0d tones, %0d windows", tone_count, window_count);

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
    $display("seq_tb: clear restart done, %0d clear slots", clear_count);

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
    if (clear_count < 4096) begin
      fail("too few clear slots");
    end
    $display("seq_tb: %0d tones issued, %0d commits, %0d windows, %0d clear slots, %0d interlock waits", tone_count, commit_count, window_count, clear_count, conflict_waits);
    if (errors == 0) begin
      $display("SEQ TB PASS");
    end else begin
      $display("SEQ TB FAIL %0d errors", errors);
      $error("sequencer test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("SEQ TB FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
