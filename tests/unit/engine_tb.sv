module engine_tb;
  import rfc_pkg::*;

  localparam int MAX_VECTORS = 2048;
  localparam int MAX_PENDING = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              issue_valid = 1'b0;
  op_t               issue_op = OP_TONE;
  logic [1:0]        issue_line = 2'd0;
  logic [10:0]       issue_tone = 11'd0;
  logic [63:0]       issue_word = 64'd0;
  logic              issue_in_range = 1'b0;
  logic [3:0][63:0]  bank_rdata = '0;
  logic [63:0]       win_wdata = 64'd0;
  logic [3:0]        cfg_lambda_shift = 4'd5;
  logic [2:0]        cfg_smooth_shift = 3'd4;
  logic              commit_valid;
  op_t               commit_op;
  logic [1:0]        commit_line;
  logic [10:0]       commit_tone;
  logic [3:0]        commit_bank_we;
  logic [63:0]       commit_bank_wdata;
  logic              commit_fifo_we;
  logic [63:0]       commit_fifo_wdata;
  logic              commit_pop;
  logic              engine_busy;

  rfc_engine dut (.*);

  always #5.882 clk = ~clk;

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

  // expected commits, in issue order
  op_t         exp_op [MAX_PENDING];
  logic [1:0]  exp_line [MAX_PENDING];
  logic [10:0] exp_tone [MAX_PENDING];
  logic [3:0]  exp_bank_we [MAX_PENDING];
  logic [63:0] exp_bank_wdata [MAX_PENDING];
  logic        exp_fifo [MAX_PENDING];
  logic [63:0] exp_fifo_wdata [MAX_PENDING];
  longint      exp_cycle [MAX_PENDING];
  int          head = 0;
  int          tail = 0;

  longint      cycle = 0;
  int          errors = 0;
  int          commits = 0;
  int          tone_commits = 0;
  logic        window_in_flight = 1'b0;

  // state word at the bank capture registers in cycle 2
  logic [63:0] vec_state_now = 64'd0;
  logic        read_valid;
  logic [1:0]  read_line;
  logic [63:0] read_state;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_valid <= issue_valid;
    read_line <= issue_line;
    read_state <= vec_state_now;
    for (int index = 0; index < 4; index++) begin
      bank_rdata[index] <= {$urandom, $urandom};
    end
    if (read_valid) begin
      bank_rdata[read_line] <= read_state;
    end
  end

  task automatic push(op_t op, logic [1:0] line, logic [10:0] tone, logic [3:0] we, logic [63:0] wdata,
                      logic fifo, logic [63:0] fifo_wdata);
    exp_op[tail % MAX_PENDING] = op;
    exp_line[tail % MAX_PENDING] = line;
    exp_tone[tail % MAX_PENDING] = tone;
    exp_bank_we[tail % MAX_PENDING] = we;
    exp_bank_wdata[tail % MAX_PENDING] = wdata;
    exp_fifo[tail % MAX_PENDING] = fifo;
    exp_fifo_wdata[tail % MAX_PENDING] = fifo_wdata;
    exp_cycle[tail % MAX_PENDING] = cycle + longint'(ENGINE_DEPTH);
    tail++;
  endtask

  // commit check, half a cycle after each edge
  always @(negedge clk) begin
    if (rst_n && commit_valid) begin
      int slot;
      commits++;
      if (head == tail) begin
        $display("BENCH FAIL unexpected commit at cycle %0d", cycle);
        errors++;
      end else begin
        slot = head % MAX_PENDING;
        head++;
        if (cycle !== exp_cycle[slot]) begin
          $display("BENCH FAIL commit at cycle %0d, expected %0d", cycle, exp_cycle[slot]);
          errors++;
        end
        if (commit_op !== exp_op[slot] || commit_line !== exp_line[slot] || commit_tone !== exp_tone[slot]) begin
          $display("BENCH FAIL commit op %0d line %0d tone %0d, expected %0d %0d %0d", commit_op, commit_line,
                   commit_tone, exp_op[slot], exp_line[slot], exp_tone[slot]);
          errors++;
        end
        if (commit_bank_we !== exp_bank_we[slot]) begin
          $display("BENCH FAIL bank_we %b, expected %b, cycle %0d", commit_bank_we, exp_bank_we[slot], cycle);
          errors++;
        end
        if (commit_bank_we !== 4'd0 && commit_bank_wdata !== exp_bank_wdata[slot]) begin
          $display("BENCH FAIL bank_wdata %016x, expected %016x, cycle %0d", commit_bank_wdata,
                   exp_bank_wdata[slot], cycle);
          errors++;
        end
        if (commit_fifo_we !== exp_fifo[slot] || commit_pop !== exp_fifo[slot]) begin
          $display("BENCH FAIL fifo_we %b pop %b, expected %b", commit_fifo_we, commit_pop, exp_fifo[slot]);
          errors++;
        end
        if (exp_fifo[slot] && commit_fifo_wdata !== exp_fifo_wdata[slot]) begin
          $display("BENCH FAIL fifo_wdata %016x, expected %016x, cycle %0d", commit_fifo_wdata,
                   exp_fifo_wdata[slot], cycle);
          errors++;
        end
        if (exp_op[slot] == OP_TONE) begin
          tone_commits++;
        end
        if (exp_op[slot] == OP_WINDOW_WRITE) begin
          window_in_flight = 1'b0;
        end
      end
    end
    if (rst_n && $isunknown({commit_valid, commit_bank_we, commit_fifo_we, commit_pop, engine_busy})) begin
      $display("BENCH FAIL unknown commit control at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && !commit_valid && (commit_bank_we !== 4'd0 || commit_fifo_we || commit_pop)) begin
      $display("BENCH FAIL write strobe without commit at cycle %0d", cycle);
      errors++;
    end
  end

  // inputs change 1 ns after the edge, as from a register
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_cycle();
    issue_valid = 1'b0;
    step();
  endtask

  // ops issue in even cycles; a bubble slot is two idle cycles
  task automatic issue(op_t op, logic [1:0] line, logic [10:0] tone, logic [63:0] word, logic in_range,
                       logic [63:0] state);
    issue_valid = 1'b1;
    issue_op = op;
    issue_line = line;
    issue_tone = tone;
    issue_word = word;
    issue_in_range = in_range;
    vec_state_now = state;
    step();
    issue_valid = 1'b0;
    issue_word = {$urandom, $urandom};
    step();
  endtask

  task automatic drain();
    while (engine_busy) begin
      step();
    end
    if (cycle % 2 == 1) begin
      step();
    end
  endtask

  task automatic window_write(logic [1:0] line, logic [10:0] tone, logic [63:0] data);
    while (window_in_flight) begin
      idle_cycle();
      idle_cycle();
    end
    window_in_flight = 1'b1;
    win_wdata = data;
    push(OP_WINDOW_WRITE, line, tone, 4'b0001 << line, data, 1'b0, 64'd0);
    issue(OP_WINDOW_WRITE, line, tone, {$urandom, $urandom}, 1'b1, {$urandom, $urandom});
  endtask

  task automatic clear(logic [10:0] tone);
    push(OP_CLEAR, 2'd0, tone, 4'b1111, STATE_CLEARED, 1'b0, 64'd0);
    issue(OP_CLEAR, 2'd0, tone, {$urandom, $urandom}, 1'b1, {$urandom, $urandom});
  endtask

  initial begin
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
      $fatal(1);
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
          $display("BENCH FAIL unparsed vector line: %s", text);
          errors++;
        end
      end
    end
    $fclose(file);
    if (vector_count < 100) begin
      $display("BENCH FAIL only %0d vectors", vector_count);
      $fatal(1);
    end

    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    for (int index = 0; index < vector_count; index++) begin
      logic [1:0] line;
      logic [10:0] tone;
      if (vec_n[index] != int'(cfg_lambda_shift) || vec_m[index] != int'(cfg_smooth_shift)) begin
        drain();
        cfg_lambda_shift = 4'(vec_n[index]);
        cfg_smooth_shift = 3'(vec_m[index]);
        step();
        step();
      end
      line = vec_word[index][IN_LINE +: 2];
      tone = vec_word[index][IN_TONE +: 11];
      push(OP_TONE, line, tone, vec_write[index] ? (4'b0001 << line) : 4'd0, vec_new[index], 1'b1, vec_out[index]);
      issue(OP_TONE, line, tone, vec_word[index], vec_in_range[index], vec_state[index]);
      if (index % 37 == 5) begin
        window_write(2'($urandom), 11'($urandom), {$urandom, $urandom});
      end
      if (index % 101 == 50) begin
        clear(11'($urandom));
      end
      if (index % 13 == 7) begin
        idle_cycle();
        idle_cycle();
      end
    end

    drain();
    repeat (4) step();
    if (head != tail) begin
      $display("BENCH FAIL %0d operations never committed", tail - head);
      errors++;
    end
    if (tone_commits != vector_count) begin
      $display("BENCH FAIL %0d tone commits for %0d vectors", tone_commits, vector_count);
      errors++;
    end
    $display("engine_tb: %0d vectors, %0d commits, %0d errors", vector_count, commits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
