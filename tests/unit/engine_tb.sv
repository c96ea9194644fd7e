`timescale 1ns/1ps

module engine_tb #(
  parameter int MULT_COUNT = 8
);
  import rfc_pkg::*;

  localparam int MAX_VECTORS = 2048;
  localparam int D = ENGINE_DEPTH;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              issue_valid = 1'b0;
  op_t               issue_op = OP_TONE;
  logic [1:0]        issue_group = 2'd0;
  logic [1:0]        issue_line = 2'd0;
  logic [10:0]       issue_tone = 11'd0;
  logic [63:0]       issue_word = 64'd0;
  logic              issue_in_range = 1'b0;
  logic [3:0][63:0]  bank_rdata = '0;
  logic [63:0]       win_wdata = 64'd0;
  logic [3:0]        lambda_shift = 4'd5;
  logic [24:0]       cfg_lambda;
  logic [2:0]        cfg_smooth_shift = 3'd4;
  logic              commit_valid;
  op_t               commit_op;
  logic [1:0]        commit_line;
  logic [10:0]       commit_tone;
  logic [3:0]        commit_bank_we;
  logic [3:0]        commit_bank_we_next;
  logic [63:0]       commit_bank_wdata;
  logic              commit_fifo_we;
  logic [63:0]       commit_fifo_wdata;
  logic              commit_pop;
  logic              engine_busy;
  logic              scan_en = 1'b0;

  rfc_engine #(
    .MULT_COUNT(MULT_COUNT)
  ) dut (
    .*
  );

  always #5.882 clk = ~clk;

  // lambda24 = 2^24 - 2^(24 - n)
  assign cfg_lambda = 25'((1 << 24) - (1 << (24 - int'(lambda_shift))));

  // vectors
  int          vector_count;
  int          vec_n [MAX_VECTORS];
  int          vec_m [MAX_VECTORS];
  logic        vec_in_range [MAX_VECTORS];
  logic        vec_write [MAX_VECTORS];
  logic [63:0] vec_state [MAX_VECTORS];
  logic [63:0] vec_word [MAX_VECTORS];
  logic [63:0] vec_out [MAX_VECTORS];
  logic [63:0] vec_new [MAX_VECTORS];

  // expected commits, oldest first
  typedef struct {
    longint      issued;
    op_t         op;
    logic [1:0]  line;
    logic [10:0] tone;
    logic [3:0]  bank_we;
    logic [63:0] bank_wdata;
    logic        fifo;
    logic [63:0] fifo_wdata;
    int          vector;
  } expect_t;
  expect_t expected [$];

  longint cycle = 0;
  int     errors = 0;
  int     commits = 0;
  int     tone_commits = 0;
  int     tone_issues = 0;
  int     issues_in_group [4] = '{0, 0, 0, 0};
  int     corrupt = -1;
  bit     window_in_flight = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Phase 0 is the cycle in which the reset is released, plus a start offset, so that a second
  // pass can run the same groups on another alignment of the frame.
  int frame_start = 0;
  int phase = 0;

  function automatic bit slot(int at_phase);
    if (MULT_COUNT == 12) begin
      return at_phase != 3;
    end
    return at_phase % 2 == 0;
  endfunction

  function automatic logic [1:0] group_of(int at_phase);
    if (MULT_COUNT == 12) begin
      return 2'(at_phase);
    end
    return 2'(at_phase / 2);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      phase <= frame_start;
    end else begin
      phase <= (phase + 1) % 4;
    end
  end

  // bank capture registers: the vector's state word on the op's line in cycle 2, noise elsewhere
  logic [63:0] read_state = 64'd0;
  logic        read_valid = 1'b0;
  logic [1:0]  read_line = 2'd0;
  logic [63:0] read_word = 64'd0;

  always @(posedge clk) begin
    read_valid <= issue_valid && (issue_op == OP_TONE);
    read_line <= issue_line;
    read_word <= read_state;
    for (int index = 0; index < 4; index++) begin
      bank_rdata[index] <= {$urandom, $urandom};
    end
    if (read_valid) begin
      bank_rdata[read_line] <= read_word;
    end
  end

  // commit check, half a cycle after each edge
  logic [3:0] we_next_before = 4'd0;
  bit         we_next_known = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      we_next_known = 1'b0;
      if (commit_valid !== 1'b0 || commit_bank_we !== 4'd0 || commit_fifo_we !== 1'b0 || commit_pop !== 1'b0 ||
          engine_busy !== 1'b0 || $isunknown(commit_bank_we_next)) begin
        fail("commit outputs or engine_busy active during reset");
      end
    end else begin
      bit busy_expected;

      if ($isunknown({commit_valid, commit_bank_we, commit_bank_we_next, commit_fifo_we, commit_pop, engine_busy})) begin
        fail("unknown commit control");
      end

      // one cycle ahead of the bank write
      if (we_next_known && commit_bank_we !== we_next_before) begin
        fail($sformatf("commit_bank_we %b, commit_bank_we_next was %b a cycle before", commit_bank_we, we_next_before));
      end
      we_next_before = commit_bank_we_next;
      we_next_known = 1'b1;

      // an operation is in cycles 1 to D
      busy_expected = 1'b0;
      foreach (expected[index]) begin
        if (cycle > expected[index].issued && cycle <= expected[index].issued + D) begin
          busy_expected = 1'b1;
        end
      end
      if (engine_busy !== busy_expected) begin
        fail($sformatf("engine_busy %b, expected %b", engine_busy, busy_expected));
      end

      if (expected.size() > 0 && expected[0].issued + D < cycle) begin
        fail($sformatf("no commit for the op issued at cycle %0d", expected[0].issued));
        void'(expected.pop_front());
      end

      if (commit_valid) begin
        commits++;
        if (expected.size() == 0 || expected[0].issued + D != cycle) begin
          fail("commit with no operation due");
        end else begin
          expect_t want;
          want = expected.pop_front();
          if (commit_op !== want.op || commit_line !== want.line || commit_tone !== want.tone) begin
            fail($sformatf("commit op %0d line %0d tone %0d, expected %0d %0d %0d", commit_op, commit_line,
                           commit_tone, want.op, want.line, want.tone));
          end
          if (commit_bank_we !== want.bank_we) begin
            fail($sformatf("bank_we %b, expected %b (vector %0d)", commit_bank_we, want.bank_we, want.vector));
          end
          if (want.bank_we != 4'd0 && commit_bank_wdata !== want.bank_wdata) begin
            fail($sformatf("bank_wdata %016x, expected %016x (vector %0d)", commit_bank_wdata, want.bank_wdata,
                           want.vector));
          end
          if (commit_fifo_we !== want.fifo || commit_pop !== want.fifo) begin
            fail($sformatf("fifo_we %b pop %b, expected %b", commit_fifo_we, commit_pop, want.fifo));
          end
          if (want.fifo && commit_fifo_wdata !== want.fifo_wdata) begin
            fail($sformatf("fifo_wdata %016x, expected %016x (vector %0d)", commit_fifo_wdata, want.fifo_wdata,
                           want.vector));
          end
          if (want.op == OP_TONE) begin
            tone_commits++;
          end
          if (want.op == OP_WINDOW_WRITE) begin
            window_in_flight = 1'b0;
          end
        end
      end else if (commit_bank_we !== 4'd0 || commit_fifo_we || commit_pop) begin
        fail("write strobe without commit");
      end
    end
  end

  // clock gates
  localparam int GROUPS = MULT_COUNT / 4;
  localparam int RECORD = 32;
  localparam int MULT_STAGES [7] = '{1, 3, 6, 7, 9, 11, 12};

  longint     record_cycle [RECORD] = '{default: -1};
  logic [1:0] record_group [RECORD];
  longint     edges = 0;
  int         scan_edges = 0;
  bit         scan_edge = 1'b0;
  bit         stage_due [1:D];
  int         stage_pulses [1:D] = '{default: 0};
  int         stage_seen [1:D] = '{default: 0};
  int         stage_expected [1:D] = '{default: 0};
  int         stage_wrong [1:D] = '{default: 0};
  int         stage_scan [1:D] = '{default: 0};
  bit         operand_due [GROUPS];
  int         operand_pulses [GROUPS] = '{default: 0};
  int         operand_seen [GROUPS] = '{default: 0};
  int         operand_expected [GROUPS] = '{default: 0};
  int         operand_wrong [GROUPS] = '{default: 0};
  int         operand_scan [GROUPS] = '{default: 0};
  bit         mult_due [GROUPS];
  int         mult_pulses [GROUPS] = '{default: 0};
  int         mult_seen [GROUPS] = '{default: 0};
  int         mult_expected [GROUPS] = '{default: 0};
  int         mult_wrong [GROUPS] = '{default: 0};
  int         mult_scan [GROUPS] = '{default: 0};

  function automatic bit issued(longint at_cycle, int group);
    int index;
    if (at_cycle < 0) begin
      return 1'b0;
    end
    index = int'(at_cycle % RECORD);
    return record_cycle[index] == at_cycle && (group < 0 || record_group[index] == 2'(group));
  endfunction

  // a reset empties the pipeline, so no op issued before it opens a gate again
  always @(negedge rst_n) begin
    foreach (record_cycle[index]) begin
      record_cycle[index] = -1;
    end
  end

  for (genvar stage = 1; stage <= D; stage++) begin : g_stage_pulses
    always @(posedge dut.stage_clk[stage]) begin
      stage_pulses[stage]++;
    end
  end

  for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_mult_pulses
    always @(posedge dut.g_group[group_index].u_operand_gate.gclk) begin
      operand_pulses[group_index]++;
    end

    always @(posedge dut.g_group[group_index].mult_clk) begin
      mult_pulses[group_index]++;
    end
  end

  // Edge n loads stage s for the op issued in cycle n - s. For an op of group g in stage 1, 3, 6,
  // 7, 9, 11 or 12 in cycle n, it loads the operand registers of group g, and for one there in
  // cycle n - 1 the product registers. Here cycle still reads n - 1.
  always @(posedge clk) begin
    scan_edge = scan_en;
    for (int stage = 1; stage <= D; stage++) begin
      stage_due[stage] = scan_en || issued(cycle + 1 - stage, -1);
    end
    for (int group = 0; group < GROUPS; group++) begin
      operand_due[group] = scan_en;
      mult_due[group] = scan_en;
      foreach (MULT_STAGES[index]) begin
        if (issued(cycle + 1 - MULT_STAGES[index], group)) begin
          operand_due[group] = 1'b1;
        end
        if (issued(cycle - MULT_STAGES[index], group)) begin
          mult_due[group] = 1'b1;
        end
      end
    end
  end

  // The valid chain is unknown until the first edge under reset clears it, so the gates are
  // judged from the second edge on.
  always @(negedge clk) begin
    if (cycle < 2) begin
      stage_pulses = '{default: 0};
      operand_pulses = '{default: 0};
      mult_pulses = '{default: 0};
    end else begin
      judge_edge();
    end
  end

  function automatic void judge_edge();
    edges++;
    scan_edges += scan_edge;
    for (int stage = 1; stage <= D; stage++) begin
      int pulses;
      pulses = stage_pulses[stage] - stage_seen[stage];
      stage_seen[stage] = stage_pulses[stage];
      stage_expected[stage] += stage_due[stage];
      stage_wrong[stage] += pulses != int'(stage_due[stage]);
      if (scan_edge) begin
        stage_scan[stage] += pulses;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      int pulses;
      pulses = operand_pulses[group] - operand_seen[group];
      operand_seen[group] = operand_pulses[group];
      operand_expected[group] += operand_due[group];
      operand_wrong[group] += pulses != int'(operand_due[group]);
      if (scan_edge) begin
        operand_scan[group] += pulses;
      end
      pulses = mult_pulses[group] - mult_seen[group];
      mult_seen[group] = mult_pulses[group];
      mult_expected[group] += mult_due[group];
      mult_wrong[group] += pulses != int'(mult_due[group]);
      if (scan_edge) begin
        mult_scan[group] += pulses;
      end
    end
  endfunction

  task automatic check_gate(string name, int pulses, int expected, int wrong, int scan);
    $display("gate %s: %0d pulses, %0d expected, %0d cycles wrong, %0d of %0d scan cycles", name, pulses,
             expected, wrong, scan, scan_edges);
    if (pulses != expected || wrong != 0 || scan != scan_edges) begin
      fail($sformatf("gate %s pulsed %0d times, expected %0d, wrong in %0d cycles, %0d of %0d scan cycles",
                     name, pulses, expected, wrong, scan, scan_edges));
    end
    if (expected <= scan_edges || expected >= edges) begin
      fail($sformatf("gate %s is never closed or never open outside scan shift", name));
    end
  endtask

  // inputs change 1 ns after the edge, as from a register; outside an issue they carry noise
  task automatic next_cycle();
    @(posedge clk);
    #1;
    issue_valid = 1'b0;
    issue_op = op_t'($urandom);
    issue_group = 2'($urandom);
    issue_line = 2'($urandom);
    issue_tone = 11'($urandom);
    issue_word = {$urandom, $urandom};
    issue_in_range = 1'($urandom);
    read_state = {$urandom, $urandom};
    if (!window_in_flight) begin
      win_wdata = {$urandom, $urandom};
    end
  endtask

  task automatic next_slot();
    next_cycle();
    while (!slot(phase)) begin
      next_cycle();
    end
  endtask

  task automatic issue(op_t op, logic [1:0] line, logic [10:0] tone, logic [63:0] word, logic in_range,
                       logic [63:0] state, expect_t want);
    next_slot();
    issue_valid = 1'b1;
    issue_op = op;
    issue_group = group_of(phase);
    issue_line = line;
    issue_tone = tone;
    issue_word = word;
    issue_in_range = in_range;
    read_state = state;
    issues_in_group[group_of(phase)]++;
    record_cycle[cycle % RECORD] = cycle;
    record_group[cycle % RECORD] = group_of(phase);
    want.issued = cycle;
    expected.push_back(want);
  endtask

  task automatic tone_op(int index);
    expect_t want;
    logic [1:0] line;
    logic [10:0] tone;
    line = vec_word[index][IN_LINE +: 2];
    tone = vec_word[index][IN_TONE +: 11];
    want.op = OP_TONE;
    want.line = line;
    want.tone = tone;
    want.bank_we = vec_write[index] ? (4'b0001 << line) : 4'd0;
    want.bank_wdata = vec_new[index];
    want.fifo = 1'b1;
    want.fifo_wdata = vec_out[index];
    want.vector = index;
    if (index == corrupt) begin
      want.fifo_wdata[0] = !want.fifo_wdata[0];
    end
    issue(OP_TONE, line, tone, vec_word[index], vec_in_range[index], vec_state[index], want);
    tone_issues++;
  endtask

  // one window write at a time, since win_wdata is shared
  task automatic window_write(logic [1:0] line, logic [10:0] tone, logic [63:0] data);
    expect_t want;
    while (window_in_flight) begin
      next_slot();
    end
    want.op = OP_WINDOW_WRITE;
    want.line = line;
    want.tone = tone;
    want.bank_we = 4'b0001 << line;
    want.bank_wdata = data;
    want.fifo = 1'b0;
    want.fifo_wdata = 64'd0;
    want.vector = -1;
    issue(OP_WINDOW_WRITE, line, tone, {$urandom, $urandom}, 1'($urandom), {$urandom, $urandom}, want);
    win_wdata = data;
    window_in_flight = 1'b1;
  endtask

  task automatic clear_step(logic [10:0] tone);
    expect_t want;
    want.op = OP_CLEAR;
    want.line = 2'd0;
    want.tone = tone;
    want.bank_we = 4'b1111;
    want.bank_wdata = STATE_CLEARED;
    want.fifo = 1'b0;
    want.fifo_wdata = 64'd0;
    want.vector = -1;
    issue(OP_CLEAR, 2'd0, tone, {$urandom, $urandom}, 1'($urandom), {$urandom, $urandom}, want);
  endtask

  task automatic drain();
    while (expected.size() > 0) begin
      next_cycle();
    end
    next_cycle();
  endtask

  task automatic configure(int n, int m);
    if (n != int'(lambda_shift) || m != int'(cfg_smooth_shift)) begin
      drain();
      lambda_shift = 4'(n);
      cfg_smooth_shift = 3'(m);
      next_cycle();
    end
  endtask

  // a few idle slots, or none, between runs of back-to-back groups
  task automatic maybe_idle(int index);
    if (index % 11 == 4) begin
      next_slot();
    end
    if (index % 29 == 13) begin
      repeat (1 + index % 3) next_slot();
    end
  endtask

  task automatic read_vectors();
    int file;
    int scanned;
    string text;
    int n;
    int m;
    int in_range;
    int write;
    logic [63:0] state;
    logic [63:0] word;
    logic [63:0] out;
    logic [63:0] next;

    file = $fopen("tests/cases/update_vectors.txt", "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open tests/cases/update_vectors.txt");
      $fatal(1, "no vectors");
    end
    vector_count = 0;
    while (!$feof(file)) begin
      text = "";
      scanned = $fgets(text, file);
      if (text.len() > 0 && text[0] != "#") begin
        scanned = $sscanf(text, "%d %d %d %d %h %h %h %h", n, m, in_range, write, state, word, out, next);
        if (scanned == 8) begin
          vec_n[vector_count] = n;
          vec_m[vector_count] = m;
          vec_in_range[vector_count] = in_range[0];
          vec_write[vector_count] = write[0];
          vec_state[vector_count] = state;
          vec_word[vector_count] = word;
          vec_out[vector_count] = out;
          vec_new[vector_count] = next;
          vector_count++;
        end else if (scanned > 0) begin
          fail($sformatf("unparsed vector line: %s", text));
        end
      end
    end
    $fclose(file);
    if (vector_count < 100) begin
      $display("BENCH FAIL only %0d vectors", vector_count);
      $fatal(1, "too few vectors");
    end
  endtask

  initial begin
    int by_setting [$];
    int last_tone;

    if (!(MULT_COUNT inside {8, 12})) begin
      $fatal(1, "MULT_COUNT %0d has no issue frame", MULT_COUNT);
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (D != 15) begin
      fail($sformatf("ENGINE_DEPTH is %0d, the schedule gives 15", D));
    end
    read_vectors();

    // Every vector carries its own state word, so the order is free. Grouping the vectors by n
    // and m keeps the engine full between the configuration changes.
    for (int n = 0; n < 16; n++) begin
      for (int m = 0; m < 8; m++) begin
        for (int index = 0; index < vector_count; index++) begin
          if (vec_n[index] == n && vec_m[index] == m) begin
            by_setting.push_back(index);
          end
        end
      end
    end

    repeat (4) next_cycle();
    rst_n = 1'b1;

    // every vector at the full rate, with window writes and clear steps between them
    foreach (by_setting[position]) begin
      int index;
      index = by_setting[position];
      configure(vec_n[index], vec_m[index]);
      tone_op(index);
      if (position % 37 == 5) begin
        window_write(2'($urandom), 11'($urandom), {$urandom, $urandom});
      end
      if (position % 53 == 20) begin
        for (int step = 0; step < 5; step++) begin
          clear_step(11'(position + step));
        end
      end
      maybe_idle(position);
    end

    // a reset with operations in flight: none of them commits
    drain();
    for (int index = 0, count = 0; count < 12; index = (index + 1) % vector_count) begin
      if (vec_n[index] == int'(lambda_shift) && vec_m[index] == int'(cfg_smooth_shift)) begin
        tone_op(index);
        count++;
      end
    end
    next_cycle();
    rst_n = 1'b0;
    foreach (expected[index]) begin
      if (expected[index].op == OP_TONE) begin
        tone_issues--;
      end
    end
    expected.delete();
    window_in_flight = 1'b0;
    repeat (3) next_cycle();
    frame_start = 1;
    next_cycle();
    rst_n = 1'b1;

    // the file in its own order on a frame shifted by one cycle
    for (int index = 0; index < vector_count; index++) begin
      configure(vec_n[index], vec_m[index]);
      tone_op(index);
      if (index % 41 == 7) begin
        window_write(2'($urandom), 11'($urandom), {$urandom, $urandom});
      end
      if (index % 97 == 60) begin
        clear_step(11'($urandom));
      end
      maybe_idle(index + 5);
    end

    // ops 0 to 40 idle cycles apart
    for (int count = 0; count < 300; count++) begin
      int index;
      int kind;
      repeat ($urandom_range(40)) next_cycle();
      index = $urandom_range(vector_count - 1);
      kind = $urandom_range(19);
      if (kind == 0) begin
        window_write(2'($urandom), 11'($urandom), {$urandom, $urandom});
      end else if (kind == 1) begin
        clear_step(11'($urandom));
      end else begin
        configure(vec_n[index], vec_m[index]);
        tone_op(index);
        last_tone = index;
      end
    end

    // one line and tone before and after a long idle stretch
    tone_op(last_tone);
    repeat (1000) next_cycle();
    tone_op(last_tone);

    // scan shift opens every gate
    drain();
    scan_en = 1'b1;
    repeat (16) next_cycle();
    scan_en = 1'b0;

    drain();
    repeat (4) next_cycle();
    if (expected.size() != 0) begin
      fail($sformatf("%0d operations never committed", expected.size()));
    end
    if (tone_commits != tone_issues || tone_issues < 2 * vector_count) begin
      fail($sformatf("%0d tone commits, %0d tone issues left after the reset, %0d vectors", tone_commits,
                     tone_issues, vector_count));
    end
    for (int group = 0; group < MULT_COUNT / 4; group++) begin
      if (issues_in_group[group] == 0) begin
        fail($sformatf("group %0d never issued", group));
      end
    end
    for (int stage = 1; stage <= D; stage++) begin
      check_gate($sformatf("stage_clk[%0d]", stage), stage_pulses[stage], stage_expected[stage], stage_wrong[stage],
                 stage_scan[stage]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      check_gate($sformatf("g_group[%0d].u_operand_gate", group), operand_pulses[group], operand_expected[group],
                 operand_wrong[group], operand_scan[group]);
      check_gate($sformatf("g_group[%0d].mult_clk", group), mult_pulses[group], mult_expected[group],
                 mult_wrong[group], mult_scan[group]);
    end
    if (scan_edges != 16) begin
      fail($sformatf("%0d scan shift cycles, expected 16", scan_edges));
    end
    $display("engine_tb: MULT_COUNT %0d, %0d vectors, %0d commits, issues by group %0d %0d %0d, %0d errors",
             MULT_COUNT, vector_count, commits, issues_in_group[0], issues_in_group[1], issues_in_group[2], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("engine test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule

module engine_8_tb;
  engine_tb #(.MULT_COUNT(8)) bench ();
endmodule

module engine_12_tb;
  engine_tb #(.MULT_COUNT(12)) bench ();
endmodule
