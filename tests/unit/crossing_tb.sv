`timescale 1ns/1ps

// crossing units with a stand-in core: random traffic, stops and domain resets
module crossing_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real FFT_PERIOD = 14.153;
  localparam real APB_PERIOD = 20.0;
  localparam int MAXW = 1 << 16;

  // random numbers, the same in every simulator
  int unsigned rnd_state = 32'h1234_5678;
  function automatic int unsigned rnd();
    rnd_state = rnd_state ^ (rnd_state << 13);
    rnd_state = rnd_state ^ (rnd_state >> 17);
    rnd_state = rnd_state ^ (rnd_state << 5);
    return rnd_state;
  endfunction
  function automatic int unsigned rnd_range(int unsigned lo, int unsigned hi);
    return lo + (rnd() % (hi - lo + 1));
  endfunction

  logic clk_core = 1'b0;
  logic clk_fft = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fft_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic scan_en = 1'b0;
  logic core_stop_req = 1'b0;
  logic fft_stop_req = 1'b0;
  logic force_bypass = 1'b0;
  logic issue_hold = 1'b0;
  logic win_req = 1'b0;
  logic win_write = 1'b0;
  logic tone_in_valid = 1'b0;
  logic [63:0] tone_in_data = '0;

  logic gclk_core, gclk_fft;
  logic core_por_n, fft_por_n, apb_por_n, core_rst_n, fft_rst_n, apb_rst_n;
  logic core_stop_ack, fft_stop_ack, stop_pending_core, core_accepting, path_open;
  logic in_empty_core, out_empty_core, out_room_core, seq_idle;
  logic input_busy_fft, in_write_busy_fft, in_empty_fft, out_empty_fft;
  logic tone_out_valid;
  logic [63:0] tone_out_data;
  logic win_go, win_done, win_ack, win_err;
  logic [63:0] win_done_rdata, win_rdata;
  logic in_push_valid, in_full_fft, bypass_valid;
  logic [63:0] in_push_data, bypass_data;
  logic [15:0] overflow_count_gray, bypass_count_gray;
  logic overflow_toggle;
  logic in_pop_valid, in_pop_ready, commit_pop, commit_fifo_we;
  logic [63:0] in_pop_data, commit_fifo_wdata;
  logic out_pop_valid, out_pop_ready, out_commit;
  logic [63:0] out_pop_data;

  rfc_clkrst u_clkrst (.*);
  rfc_input u_input (.*);
  rfc_fifo_in u_fifo_in (.*);
  rfc_fifo_out u_fifo_out (.*);
  rfc_output u_output (.*);
  core_mock u_core (.*);

  // clocks at random phases
  int unsigned seed;
  real core_phase, fft_phase, apb_phase;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rnd_state = rnd_state ^ (seed * 32'h9E37_79B9);
    if (rnd_state == 0) rnd_state = 1;
    core_phase = (rnd() % 1000) / 100.0;
    fft_phase = (rnd() % 1000) / 100.0;
    apb_phase = (rnd() % 1000) / 100.0;
  end
  initial begin
    #(0.1);
    #(core_phase);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  initial begin
    #(0.1);
    #(fft_phase);
    forever #(FFT_PERIOD / 2) clk_fft = ~clk_fft;
  end
  initial begin
    #(0.1);
    #(apb_phase);
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
    if (errors > 20) begin
      $display("TEST FAILED");
      $finish;
    end
  endtask

  // gated pulse widths
  real core_rise = -1.0, core_fall = -1.0, fft_rise = -1.0, fft_fall = -1.0;
  real core_min_high = 1.0e9, core_min_low = 1.0e9, fft_min_high = 1.0e9, fft_min_low = 1.0e9;
  always @(posedge gclk_core) begin
    if (core_fall >= 0.0 && $realtime - core_fall < core_min_low) core_min_low = $realtime - core_fall;
    core_rise = $realtime;
  end
  always @(negedge gclk_core) begin
    if (core_rise >= 0.0 && $realtime - core_rise < core_min_high) core_min_high = $realtime - core_rise;
    core_fall = $realtime;
  end
  always @(posedge gclk_fft) begin
    if (fft_fall >= 0.0 && $realtime - fft_fall < fft_min_low) fft_min_low = $realtime - fft_fall;
    fft_rise = $realtime;
  end
  always @(negedge gclk_fft) begin
    if (fft_rise >= 0.0 && $realtime - fft_rise < fft_min_high) fft_min_high = $realtime - fft_rise;
    fft_fall = $realtime;
  end

  // no gated pulse while a stop is acknowledged
  always @(posedge gclk_core) if (core_stop_ack && !scan_en) fail("gclk_core pulse while core_stop_ack is high");
  always @(posedge gclk_fft) if (fft_stop_ack && !scan_en) fail("gclk_fft pulse while fft_stop_ack is high");

  // four-phase acknowledges
  always @(posedge core_stop_ack) if (!core_stop_req) fail("core_stop_ack rose without a request");
  always @(negedge core_stop_ack) if (core_stop_req) fail("core_stop_ack fell while requested");
  always @(posedge fft_stop_ack) if (!fft_stop_req) fail("fft_stop_ack rose without a request");
  always @(negedge fft_stop_ack) if (fft_stop_req) fail("fft_stop_ack fell while requested");

  // a stop is acknowledged only with its side drained
  always @(posedge core_stop_ack) begin
    #(1.0);
    if (u_fifo_in.write_pointer != u_fifo_in.commit_pointer) fail("core stopped with words in the input fifo");
    if (u_fifo_out.write_pointer != u_fifo_out.commit_pointer) fail("core stopped with words in the output fifo");
    if (!u_core.seq_idle) fail("core stopped with the engine busy");
    if (path_open) fail("core stopped with the engine path open");
  end
  always @(posedge fft_stop_ack) begin
    #(1.0);
    if (u_fifo_in.write_pointer != u_fifo_in.commit_pointer) fail("fft stopped with words in the input fifo");
    if (u_fifo_out.write_pointer != u_fifo_out.commit_pointer) fail("fft stopped with words in the output fifo");
    if (input_busy_fft || in_write_busy_fft || tone_out_valid) fail("fft stopped with words in the fft stages");
  end

  // the engine path closes soon after a stop request or a core reset
  real core_stop_rise = -1.0, core_reset_fall = -1.0;
  always @(posedge core_stop_req) core_stop_rise = $realtime;
  always @(negedge core_stop_req) core_stop_rise = -1.0;
  always @(negedge core_rst_n) core_reset_fall = $realtime;
  always @(posedge core_rst_n) core_reset_fall = -1.0;
  always @(posedge clk_fft) begin
    if (path_open && core_stop_rise >= 0.0 && $realtime - core_stop_rise > 5.0 * FFT_PERIOD) fail("engine path open after a core stop request");
    if (path_open && core_reset_fall >= 0.0 && $realtime - core_reset_fall > 250.0) fail("engine path open in a core reset");
  end

  // scoreboard
  bit in_fifo [MAXW];
  bit delivered [MAXW];
  int committed [MAXW];
  real sent_time [MAXW];
  real pop_time [MAXW];
  real commit_time [MAXW];
  int next_id = 0;
  int last_corrected = -1;
  int last_bypassed = -1;
  int last_committed = -1;
  int delivered_corrected = 0;
  int delivered_bypassed = 0;
  real in_to_pop_max = 0.0;
  real commit_to_out_max = 0.0;
  bit measure_latency = 1'b0;

  always @(posedge gclk_fft) begin
    if (u_fifo_in.write_valid) in_fifo[u_fifo_in.write_data[15:0]] = 1'b1;
  end

  always @(posedge gclk_core) begin
    int id;
    if (in_pop_valid && in_pop_ready) begin
      id = int'(in_pop_data[15:0]);
      pop_time[id] = $realtime;
      if (measure_latency && $realtime - sent_time[id] > in_to_pop_max) in_to_pop_max = $realtime - sent_time[id];
    end
    if (commit_pop) begin
      id = int'(commit_fifo_wdata[15:0]);
      committed[id]++;
      commit_time[id] = $realtime;
      if (committed[id] != 1) fail($sformatf("word %0d committed %0d times", id, committed[id]));
      if (id <= last_committed) fail($sformatf("word %0d committed after %0d", id, last_committed));
      if (!in_fifo[id]) fail($sformatf("word %0d committed but never written", id));
      last_committed = id;
    end
  end

  always @(posedge clk_fft) begin
    int id;
    if (tone_out_valid) begin
      id = int'(tone_out_data[15:0]);
      if (delivered[id]) fail($sformatf("word %0d delivered twice", id));
      delivered[id] = 1'b1;
      if (tone_out_data[61]) begin
        delivered_corrected++;
        if (committed[id] != 1) fail($sformatf("corrected word %0d without one commit", id));
        if (id <= last_corrected) fail($sformatf("corrected word %0d after %0d", id, last_corrected));
        if (tone_out_data[47:24] != ~tone_out_data[23:0]) fail($sformatf("corrected word %0d damaged", id));
        last_corrected = id;
        if (measure_latency && $realtime - commit_time[id] > commit_to_out_max) commit_to_out_max = $realtime - commit_time[id];
      end else begin
        delivered_bypassed++;
        if (id <= last_bypassed) fail($sformatf("bypass word %0d after %0d", id, last_bypassed));
        if (id <= last_corrected) fail($sformatf("bypass word %0d after later corrected word %0d", id, last_corrected));
        if (tone_out_data[47:24] != 24'd0 || tone_out_data[23:16] != 8'(id >> 0 >> 16)) fail($sformatf("bypass word %0d damaged", id));
        last_bypassed = id;
      end
    end
  end

  // fft resets may drop the words in the input register, write register and bypass path
  real drop_from [$];
  real drop_to [$];
  function automatic bit may_drop(int id);
    for (int i = 0; i < drop_from.size(); i++) begin
      if (sent_time[id] >= drop_from[i] && sent_time[id] <= drop_to[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // receive engine: one word at most every other cycle
  bit sending = 1'b0;
  logic tone_in_valid_last = 1'b0;
  bit fft_quiet_sender = 1'b0;
  int gap_max = 3;
  always @(posedge clk_fft) begin
    #(2.0);
    tone_in_valid = 1'b0;
    if (sending && !fft_quiet_sender && !tone_in_valid_last && (rnd() % gap_max) == 0 && next_id < MAXW) begin
      tone_in_valid = 1'b1;
      tone_in_data = '0;
      tone_in_data[15:0] = 16'(next_id);
      tone_in_data[23:16] = 8'(next_id >> 16);
      tone_in_data[47:24] = 24'(rnd());
      tone_in_data[58:48] = 11'(next_id);
      tone_in_data[60:59] = 2'(next_id >> 3);
      tone_in_data[61] = 1'(next_id % 7 == 0);
      sent_time[next_id] = $realtime + FFT_PERIOD - 2.0;
      next_id++;
    end
  end
  always @(posedge clk_fft) tone_in_valid_last <= tone_in_valid;

  // power manager and reset sources
  bit random_on = 1'b0;
  int sources_done = 0;
  int core_stops = 0, fft_stops = 0, core_resets = 0, fft_resets = 0, apb_resets = 0;
  int core_resets_stopped = 0, fft_resets_stopped = 0, overlapped_stops = 0;

  task automatic wait_level(ref logic signal, input logic level, input real limit, input string what);
    real start;
    start = $realtime;
    while (signal !== level) begin
      #(1.0);
      if ($realtime - start > limit) begin
        fail($sformatf("timeout waiting for %s", what));
        return;
      end
    end
  endtask

  initial begin : core_stopper
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(1500, 6000));
      if (!random_on) break;
      #(0.001 * rnd_range(0, 20000));
      core_stop_req = 1'b1;
      wait_level(core_stop_ack, 1'b1, 40000.0, "core_stop_ack high");
      if (fft_stop_ack) overlapped_stops++;
      core_stops++;
      #(1.0 * rnd_range(100, 2500));
      core_stop_req = 1'b0;
      wait_level(core_stop_ack, 1'b0, 2000.0, "core_stop_ack low");
    end
    sources_done++;
  end

  initial begin : fft_stopper
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(1500, 6000));
      if (!random_on) break;
      fft_quiet_sender = 1'b1;
      #(0.001 * rnd_range(30000, 60000));
      fft_stop_req = 1'b1;
      wait_level(fft_stop_ack, 1'b1, 40000.0, "fft_stop_ack high");
      if (core_stop_ack) overlapped_stops++;
      fft_stops++;
      #(1.0 * rnd_range(100, 2500));
      fft_stop_req = 1'b0;
      wait_level(fft_stop_ack, 1'b0, 2000.0, "fft_stop_ack low");
      fft_quiet_sender = 1'b0;
    end
    sources_done++;
  end

  initial begin : core_resetter
    real length;
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(2000, 9000));
      if (!random_on) break;
      if (rnd() % 3 == 0) begin
        while (random_on && !core_stop_ack) #(1.0);
        #(50.0);
        if (core_stop_ack) core_resets_stopped++;
      end
      #(0.001 * rnd_range(0, 20000));
      length = CORE_PERIOD * ((rnd() % 4 == 0) ? 40 : 4 + rnd() % 6) + 0.001 * rnd_range(0, 11000);
      rst_core_n = 1'b0;
      #(length);
      rst_core_n = 1'b1;
      core_resets++;
    end
    sources_done++;
  end

  initial begin : fft_resetter
    real length;
    real start;
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(2000, 9000));
      if (!random_on) break;
      if (rnd() % 3 == 0) begin
        while (random_on && !fft_stop_ack) #(1.0);
        #(50.0);
        if (fft_stop_ack) fft_resets_stopped++;
      end
      #(0.001 * rnd_range(0, 20000));
      length = FFT_PERIOD * (4 + rnd() % 6) + 0.001 * rnd_range(0, 14000);
      start = $realtime;
      rst_fft_n = 1'b0;
      #(length);
      rst_fft_n = 1'b1;
      drop_from.push_back(start - 4.0 * FFT_PERIOD);
      drop_to.push_back($realtime + 4.0 * FFT_PERIOD);
      fft_resets++;
    end
    sources_done++;
  end

  initial begin : apb_resetter
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(3000, 9000));
      if (!random_on) break;
      rst_apb_n = 1'b0;
      #(APB_PERIOD * (4 + rnd() % 4));
      rst_apb_n = 1'b1;
      apb_resets++;
    end
    sources_done++;
  end

  initial begin : bypass_toggler
    wait (random_on);
    while (random_on) begin
      #(1.0 * rnd_range(4000, 12000));
      force_bypass = 1'b1;
      #(1.0 * rnd_range(200, 1000));
      force_bypass = 1'b0;
    end
    sources_done++;
  end

  // state window accesses, each must be answered
  int win_ok = 0, win_errors = 0;
  bit stopped_at_request;
  real request_time;
  initial begin : windows
    wait (random_on);
    while (random_on) begin
      @(posedge clk_apb);
      #(1.0 * rnd_range(500, 3000));
      @(posedge clk_apb);
      win_write = 1'(rnd());
      win_req = 1'b1;
      stopped_at_request = core_stop_ack;
      request_time = $realtime;
      wait_level(win_ack, 1'b1, 3000.0, "win_ack high");
      if (stopped_at_request && $realtime - request_time > 200.0) fail("window access during a stop not answered at once");
      @(posedge clk_apb);
      if (stopped_at_request && core_stop_ack && !win_err) fail("window access passed while clk_core was stopped");
      if (win_err) begin
        win_errors++;
      end else begin
        win_ok++;
        if (!win_write && win_rdata != 64'h0123_4567_89AB_CDEF) fail("window read data");
      end
      win_req = 1'b0;
      wait_level(win_ack, 1'b0, 3000.0, "win_ack low");
    end
  end

  // output fifo occupancy behind bypass words
  int out_held_max = 0, out_fifo_max = 0;
  always @(posedge gclk_fft) begin
    if (u_fifo_out.skid_valid && u_fifo_out.read_data_valid && !(out_pop_valid && out_pop_ready)) fail("output fifo word held back twice");
    if (int'(u_fifo_out.skid_valid) > out_held_max) out_held_max = int'(u_fifo_out.skid_valid);
    if (out_fill() > out_fifo_max) out_fifo_max = out_fill();
    if (out_fill() > 256) fail("output fifo overflow");
  end

  function automatic int out_fill();
    logic [8:0] used;
    used = u_fifo_out.write_pointer - u_fifo_out.commit_pointer;
    return int'(used);
  endfunction

  function automatic int in_fill();
    logic [9:0] used;
    used = u_fifo_in.write_pointer - u_fifo_in.commit_pointer;
    return int'(used);
  endfunction

  // counters follow the words that took the bypass
  int bypass_taken = 0, overflow_taken = 0;
  always @(posedge gclk_fft) begin
    if (u_input.take_bypass) bypass_taken++;
    if (u_input.overflow) overflow_taken++;
  end

  function automatic logic [15:0] gray(int value);
    logic [15:0] b;
    b = 16'(value);
    return b ^ (b >> 1);
  endfunction

  // run
  int scan_pulses;
  int out_fill_max;
  int pops_in_drain, drain_cycles, stress_ns, missing, dropped;
  initial begin
    if (!$value$plusargs("stress_ns=%d", stress_ns)) stress_ns = 300000;
    #(100.0);
    rst_por_n = 1'b1;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    rst_apb_n = 1'b1;
    wait_level(path_open, 1'b1, 2000.0, "path_open after reset");

    // unbacked latency at the fastest rate
    measure_latency = 1'b1;
    gap_max = 1;
    sending = 1'b1;
    #(20000.0);
    sending = 1'b0;
    #(2000.0);
    measure_latency = 1'b0;
    $display("latency tone_in to pop %.1f ns, commit to tone_out %.1f ns", in_to_pop_max, commit_to_out_max);

    // backlog under issue hold, then the drain rate
    issue_hold = 1'b1;
    sending = 1'b1;
    while (in_fill() < 452) @(posedge clk_fft);
    sending = 1'b0;
    #(500.0);
    issue_hold = 1'b0;
    @(posedge clk_core);
    pops_in_drain = 0;
    drain_cycles = 0;
    while (!in_empty_core || pops_in_drain == 0) begin
      @(posedge clk_core);
      drain_cycles++;
      if (in_pop_valid && in_pop_ready) pops_in_drain++;
      if (drain_cycles > 5000) break;
    end
    $display("drain: %0d pops in %0d core cycles", pops_in_drain, drain_cycles);
    if (pops_in_drain * 4 + 180 < drain_cycles * 3) fail("input fifo drains slower than three words in four core cycles");
    #(3000.0);

    // overflow: keep issue hold until the fifo is full
    issue_hold = 1'b1;
    sending = 1'b1;
    gap_max = 1;
    while (overflow_taken < 20) @(posedge clk_fft);
    sending = 1'b0;
    #(300.0);
    issue_hold = 1'b0;
    #(12000.0);
    if (overflow_count_gray != gray(overflow_taken)) fail("overflow count");

    // engine words behind bypass words every other cycle
    issue_hold = 1'b1;
    sending = 1'b1;
    gap_max = 1;
    while (in_fill() < 400) @(posedge clk_fft);
    force_bypass = 1'b1;
    #(300.0);
    issue_hold = 1'b0;
    #(12000.0);
    sending = 1'b0;
    force_bypass = 1'b0;
    #(3000.0);

    // a long fft reset with a backlog fills the output fifo
    issue_hold = 1'b1;
    sending = 1'b1;
    gap_max = 1;
    while (in_fill() < 450) @(posedge clk_fft);
    sending = 1'b0;
    #(200.0);
    rst_fft_n = 1'b0;
    drop_from.push_back($realtime - 4.0 * FFT_PERIOD);
    issue_hold = 1'b0;
    #(15000.0);
    if (out_room_core) fail($sformatf("output fifo room not withdrawn, %0d words", out_fill()));
    out_fill_max = out_fill();
    rst_fft_n = 1'b1;
    drop_to.push_back($realtime + 4.0 * FFT_PERIOD);
    #(15000.0);
    $display("long fft reset: output fifo held %0d words", out_fill_max);

    // a core reset while a window access is held ends it with an error
    win_write = 1'b1;
    win_req = 1'b1;
    wait_level(win_go, 1'b1, 1000.0, "win_go");
    #(2.0 * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(5.0 * CORE_PERIOD);
    rst_core_n = 1'b1;
    wait_level(win_ack, 1'b1, 1000.0, "win_ack after a core reset");
    if (!win_err) fail("window access held across a core reset ended without error");
    win_req = 1'b0;
    wait_level(win_ack, 1'b0, 1000.0, "win_ack low");
    #(2000.0);

    // random stops and resets under traffic
    gap_max = 3;
    sending = 1'b1;
    random_on = 1'b1;
    #(1.0 * stress_ns);
    random_on = 1'b0;
    wait (sources_done == 6);
    #(200.0);
    core_stop_req = 1'b0;
    fft_stop_req = 1'b0;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    rst_apb_n = 1'b1;
    force_bypass = 1'b0;
    fft_quiet_sender = 1'b0;
    #(5000.0);
    sending = 1'b0;
    #(20000.0);

    if (bypass_count_gray != gray(bypass_taken)) fail("bypass count");
    if (overflow_count_gray != gray(overflow_taken)) fail("overflow count");
    missing = 0;
    dropped = 0;
    for (int id = 0; id < next_id; id++) begin
      if (!delivered[id]) begin
        if (in_fifo[id] || !may_drop(id)) begin
          missing++;
          if (missing < 5) fail($sformatf("word %0d never delivered (written %0d)", id, in_fifo[id]));
        end else begin
          dropped++;
        end
      end
    end
    $display("words %0d: corrected %0d, bypassed %0d, dropped by fft resets %0d, missing %0d",
             next_id, delivered_corrected, delivered_bypassed, dropped, missing);
    $display("stops core %0d fft %0d overlapped %0d; resets core %0d (in a stop %0d) fft %0d (in a stop %0d) apb %0d",
             core_stops, fft_stops, overlapped_stops, core_resets, core_resets_stopped, fft_resets, fft_resets_stopped, apb_resets);
    $display("window accesses ok %0d, error %0d; overflow %0d; output fifo at most %0d words, %0d in its skid register", win_ok, win_errors, overflow_taken, out_fifo_max, out_held_max);
    $display("gated pulses: core high %.3f low %.3f, fft high %.3f low %.3f (ns)", core_min_high, core_min_low, fft_min_high, fft_min_low);
    if (core_min_high < 0.45 * CORE_PERIOD || core_min_low < 0.45 * CORE_PERIOD) fail("short gclk_core phase");
    if (fft_min_high < 0.45 * FFT_PERIOD || fft_min_low < 0.45 * FFT_PERIOD) fail("short gclk_fft phase");
    if (core_stops < 4 || fft_stops < 4 || core_resets < 4 || fft_resets < 4) fail("too few stops or resets");

    // shift mode: gates open and every reset held inactive
    core_stop_req = 1'b1;
    fft_stop_req = 1'b1;
    wait_level(core_stop_ack, 1'b1, 40000.0, "core_stop_ack before shift");
    wait_level(fft_stop_ack, 1'b1, 40000.0, "fft_stop_ack before shift");
    rst_core_n = 1'b0;
    rst_fft_n = 1'b0;
    rst_apb_n = 1'b0;
    #(200.0);
    if (core_rst_n || fft_rst_n || apb_rst_n) fail("domain resets not asserted");
    scan_en = 1'b1;
    #(1.0);
    if (!core_rst_n || !fft_rst_n || !apb_rst_n || !core_por_n || !fft_por_n || !apb_por_n) fail("reset active in shift");
    scan_pulses = 0;
    repeat (5) @(posedge gclk_core) scan_pulses++;
    repeat (5) @(posedge gclk_fft) scan_pulses++;
    $display("shift mode: %0d gated pulses with both gates closed", scan_pulses);

    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED");
    $finish;
  end

  initial begin
    #(5.0e6);
    fail("watchdog");
    $finish;
  end

endmodule
