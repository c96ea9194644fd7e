`timescale 1ns/1ps

module gowanda_rfc_tb;

  import rfc_tb_pkg::*;
  import rfc_tb_scoreboard_pkg::*;

  localparam int CORE = 0;
  localparam int FFT = 1;
  localparam int APB = 2;

  localparam int APB_WAIT_LIMIT = 6000;

  // saturated drain for the update rate
  localparam int RATE_DRAINS = 4;
  localparam int RATE_HELD = 488;

  // clocks
  logic    clk_core;
  logic    clk_fft;
  logic    clk_apb;
  real     core_period;
  real     fft_period;
  real     apb_period;
  real     core_phase;
  real     fft_phase;
  real     apb_phase;
  realtime core_edge;
  realtime fft_edge;
  realtime apb_edge;
  bit      clocks_ready;

  // design ports
  logic        rst_por_n;
  logic        rst_core_n;
  logic        rst_fft_n;
  logic        rst_apb_n;
  logic        core_stop_req;
  logic        core_stop_ack;
  logic        fft_stop_req;
  logic        fft_stop_ack;
  logic        tone_in_valid;
  logic [63:0] tone_in_data;
  logic        tone_out_valid;
  logic [63:0] tone_out_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef RFC_MULT_COUNT
  gowanda_rfc #(.MULT_COUNT(`RFC_MULT_COUNT)) dut (
`else
  gowanda_rfc dut (
`endif
    .clk_core       (clk_core),
    .clk_fft        (clk_fft),
    .clk_apb        (clk_apb),
    .rst_por_n      (rst_por_n),
    .rst_core_n     (rst_core_n),
    .rst_fft_n      (rst_fft_n),
    .rst_apb_n      (rst_apb_n),
    .core_stop_req  (core_stop_req),
    .core_stop_ack  (core_stop_ack),
    .fft_stop_req   (fft_stop_req),
    .fft_stop_ack   (fft_stop_ack),
    .tone_in_valid  (tone_in_valid),
    .tone_in_data   (tone_in_data),
    .tone_out_valid (tone_out_valid),
    .tone_out_data  (tone_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state
  string             test_name;
  int                seed;
  int                errors;
  int                max_errors;
  realtime           watchdog_ns;
  bit                armed;
  rfc_tb_scoreboard  board;
  config_t           settings;
  bit                engine_expected;
  bit                bypass_expected;
  bit                latency_timed;
  bit                fft_drop_window;
  bit                capture_engine;
  realtime           capture_times[$];
  longint            outputs_seen;
  longint            engine_seen;
  longint            bypass_seen;
  int                por_count;
  int                apb_reset_count;
  int                core_reset_count;
  int                fft_reset_count;
  bit                reset_lock;
  bit                apb_lock;
  logic [31:0]       ctrl_value;
  int                spare_tones[$];
  int                mult_count;

  // traffic
  bit                traffic_on;
  int                traffic_gap_min;
  int                traffic_gap_max;
  int                traffic_lines[$];
  int                traffic_tones[$];
  int                traffic_position;
  int                traffic_data;
  bit                alternative_on;
  config_t           alternative_settings;
  longint            traffic_sent;
  longint            traffic_limit;
  logic [63:0]       direct_words[$];
  bit                force_word;
  int                gap_left;
  bit                traffic_idle;

  // bench tasks
  rfc_tb_apb_master u_apb (
    .clk     (clk_apb),
    .abort   (!rst_apb_n || !rst_por_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  int port_violations;

  rfc_tb_port_timing u_port_timing (
    .clk_core       (clk_core),
    .clk_fft        (clk_fft),
    .clk_apb        (clk_apb),
    .rst_por_n      (rst_por_n),
    .armed          (armed),
    .tone_out_valid (tone_out_valid),
    .tone_out_data  (tone_out_data),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_stop_ack  (core_stop_ack),
    .fft_stop_ack   (fft_stop_ack),
    .violations     (port_violations)
  );

`ifdef RFC_GATED_CLOCK_MONITOR
`ifndef RFC_GCLK_CORE
`define RFC_GCLK_CORE dut.gclk_core
`endif
`ifndef RFC_GCLK_FFT
`define RFC_GCLK_FFT dut.gclk_fft
`endif
  int core_gate_violations;
  int core_gate_pulses;
  int fft_gate_violations;
  int fft_gate_pulses;

  rfc_tb_gated_clock_monitor u_core_gate_monitor (
    .gated_clock (`RFC_GCLK_CORE),
    .armed       (armed),
    .period_ns   (core_period),
    .name        ("gated clk_core"),
    .violations  (core_gate_violations),
    .pulses      (core_gate_pulses)
  );

  rfc_tb_gated_clock_monitor u_fft_gate_monitor (
    .gated_clock (`RFC_GCLK_FFT),
    .armed       (armed),
    .period_ns   (fft_period),
    .name        ("gated clk_fft"),
    .violations  (fft_gate_violations),
    .pulses      (fft_gate_pulses)
  );
`endif

  // failure reporting
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns, test %s, seed %0d)", text, $realtime, test_name, seed);
    if (errors >= max_errors) begin
      $error("bench check failed");
      $finish;
    end
  endfunction

  // clock generators, exact periods in picoseconds and random phases
  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(real'($rtoi(core_period * 500.0)) / 1000.0);
      clk_core = 1'b0;
      #(real'($rtoi(core_period * 1000.0 + 0.5) - $rtoi(core_period * 500.0)) / 1000.0);
    end
  end

  initial begin
    clk_fft = 1'b0;
    wait (clocks_ready);
    #(fft_phase);
    forever begin
      clk_fft = 1'b1;
      #(real'($rtoi(fft_period * 500.0)) / 1000.0);
      clk_fft = 1'b0;
      #(real'($rtoi(fft_period * 1000.0 + 0.5) - $rtoi(fft_period * 500.0)) / 1000.0);
    end
  end

  initial begin
    clk_apb = 1'b0;
    wait (clocks_ready);
    #(apb_phase);
    forever begin
      clk_apb = 1'b1;
      #(real'($rtoi(apb_period * 500.0)) / 1000.0);
      clk_apb = 1'b0;
      #(real'($rtoi(apb_period * 1000.0 + 0.5) - $rtoi(apb_period * 500.0)) / 1000.0);
    end
  end

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_fft) fft_edge = $realtime;
  always @(posedge clk_apb) apb_edge = $realtime;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fft_cycles(int count);
    repeat (count) @(posedge clk_fft);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(1000000)) / 1000000.0;
  endfunction

  // tone source
  function automatic int sample12();
    int shifts[7] = '{0, 0, 0, 2, 5, 8, 11};
    int value;
    value = int'($signed(12'($urandom())));
    return value >>> shifts[$urandom_range(6)];
  endfunction

  // common-mode value of 512 or more either way, so that a weight of the same size gives a nonzero estimate
  function automatic int strong_sample();
    return $urandom_range(1) ? $urandom_range(2047, 512) : -$urandom_range(2047, 512);
  endfunction

  function automatic logic [63:0] next_traffic_word();
    int          line;
    int          tone;
    int          total;
    int          cm_i;
    int          cm_q;
    bit          start;
    total = traffic_lines.size() * traffic_tones.size();
    if (traffic_position >= total) begin
      traffic_position = 0;
    end
    line = traffic_lines[traffic_position % traffic_lines.size()];
    tone = traffic_tones[traffic_position / traffic_lines.size()];
    start = traffic_position == 0;
    traffic_position++;
    cm_i = sample12();
    cm_q = sample12();
    if (traffic_data == 1) begin
      cm_i = 0;
      cm_q = 0;
    end
    if (traffic_data == 2) begin
      cm_i = strong_sample();
      cm_q = strong_sample();
    end
    return tone_word(sample12(), sample12(), cm_i, cm_q, tone, line, start);
  endfunction

  initial begin
    tone_in_valid = 1'b0;
    tone_in_data = '0;
    gap_left = 0;
    traffic_idle = 1'b1;
    wait (clocks_ready);
    forever begin
      @(posedge clk_fft);
      #1;
      if (gap_left > 0) begin
        gap_left--;
      end
      if (force_word && tone_in_valid !== 1'b1) begin
        force_word = 1'b0;
        tone_in_valid = 1'b1;
        tone_in_data = next_traffic_word();
        gap_left = 2;
        traffic_sent++;
      end else if (gap_left == 0 && direct_words.size() > 0) begin
        tone_in_valid = 1'b1;
        tone_in_data = direct_words.pop_front();
        gap_left = 2;
      end else if (gap_left == 0 && traffic_on && traffic_sent != traffic_limit
                   && traffic_tones.size() > 0 && traffic_lines.size() > 0) begin
        tone_in_valid = 1'b1;
        tone_in_data = next_traffic_word();
        gap_left = $urandom_range(traffic_gap_max, traffic_gap_min);
        traffic_sent++;
      end else begin
        tone_in_valid = 1'b0;
        tone_in_data = {$urandom(), $urandom()};
      end
      traffic_idle = tone_in_valid !== 1'b1;
    end
  end

  // returns once the input monitor has taken the word
  task automatic send_word(logic [63:0] word);
    direct_words.push_back(word);
    while (direct_words.size() > 0) begin
      @(posedge clk_fft);
    end
    @(posedge clk_fft);
    #0.5;
  endtask

  task automatic traffic_pause();
    traffic_on = 1'b0;
    fft_cycles(2);
    while (!traffic_idle || direct_words.size() > 0) begin
      @(posedge clk_fft);
    end
  endtask

  task automatic traffic_start(int gap_min, int gap_max);
    traffic_gap_min = gap_min;
    traffic_gap_max = gap_max;
    traffic_limit = -1;
    traffic_sent = 0;
    traffic_on = 1'b1;
  endtask

  // input and output monitors
  always @(posedge clk_fft) begin
    if (armed && tone_in_valid === 1'b1) begin
      board.add(tone_in_data, $realtime, settings, fft_drop_window || rst_por_n !== 1'b1,
                bypass_expected || (core_stop_req === 1'b1 && core_stop_ack === 1'b1),
                engine_expected, latency_timed);
      if (alternative_on) begin
        board.allow_alternative(alternative_settings);
      end
    end
  end

  always @(negedge clk_fft) begin
    if (armed && rst_por_n === 1'b1) begin
      if (tone_out_valid !== 1'b0 && tone_out_valid !== 1'b1) begin
        fail("tone_out_valid is unknown");
      end else if (tone_out_valid === 1'b1) begin
        outputs_seen++;
        if ($isunknown(tone_out_data)) begin
          fail($sformatf("tone_out_data is unknown (%h) while tone_out_valid is high", tone_out_data));
        end else if (!board.receive(tone_out_data, fft_edge)) begin
          fail(board.message);
        end else if (tone_out_data[OUT_CORRECTED]) begin
          engine_seen++;
          if (capture_engine) begin
            capture_times.push_back(fft_edge);
          end
        end else begin
          bypass_seen++;
        end
      end
    end
  end

  // stop handshakes are four-phase
  always @(core_stop_ack) begin
    if (armed && rst_por_n === 1'b1) begin
      if (core_stop_ack !== 1'b0 && core_stop_ack !== 1'b1) begin
        fail("core_stop_ack is unknown");
      end else if (core_stop_ack && core_stop_req !== 1'b1) begin
        fail("core_stop_ack rose without core_stop_req");
      end else if (!core_stop_ack && core_stop_req !== 1'b0) begin
        fail("core_stop_ack fell while core_stop_req was high");
      end else if (core_stop_ack) begin
        board.mark_all_bypass();
      end
    end
  end

  always @(fft_stop_ack) begin
    if (armed && rst_por_n === 1'b1) begin
      if (fft_stop_ack !== 1'b0 && fft_stop_ack !== 1'b1) begin
        fail("fft_stop_ack is unknown");
      end else if (fft_stop_ack && fft_stop_req !== 1'b1) begin
        fail("fft_stop_ack rose without fft_stop_req");
      end else if (!fft_stop_ack && fft_stop_req !== 1'b0) begin
        fail("fft_stop_ack fell while fft_stop_req was high");
      end else if (fft_stop_ack) begin
        board.drop_optional();
        if (board.required() != 0) begin
          fail($sformatf("fft_stop_ack rose with %0d accepted words not delivered", board.required()));
        end
      end
    end
  end

  // apb access
  // one process runs every transfer, so that the bus task is built once
  logic        apb_start;
  logic        apb_finished;
  logic        apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strobe;
  logic [31:0] apb_rdata;
  logic        apb_error;
  logic        apb_done;
  int          apb_waits;

  initial begin
    apb_start = 1'b0;
    apb_finished = 1'b0;
    forever begin
      wait (apb_start === 1'b1);
      u_apb.transfer(apb_write, apb_address, apb_wdata, apb_strobe, APB_WAIT_LIMIT, apb_rdata, apb_error,
                     apb_done, apb_waits);
      apb_check();
      apb_finished = 1'b1;
      wait (apb_start === 1'b0);
      apb_finished = 1'b0;
    end
  end

  logic apb_must_pass;

  function automatic void apb_check();
    if (apb_done && (apb_write || apb_error) && apb_rdata !== 32'h0) begin
      fail($sformatf("apb_prdata is %h on a %s to %h, expected 0", apb_rdata, apb_error ? "error" : "write",
                     apb_address));
    end
    if (apb_done && $isunknown({apb_error, apb_rdata})) begin
      fail($sformatf("unknown apb_prdata or apb_pslverr at %h", apb_address));
    end
    if (!apb_done && !(rst_apb_n === 1'b0 || rst_por_n === 1'b0)) begin
      fail($sformatf("APB transfer to %h not ended after %0d cycles", apb_address, apb_waits));
    end
    if (apb_done && apb_error && apb_must_pass) begin
      fail($sformatf("%s %h ended with apb_pslverr", apb_write ? "write to" : "read of", apb_address));
    end
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                            output logic done, input logic must_pass = 1'b0);
    int waits;
    while (apb_lock) begin
      @(posedge clk_apb);
    end
    apb_lock = 1'b1;
    apb_write = write;
    apb_address = address;
    apb_wdata = data;
    apb_strobe = strobe;
    apb_must_pass = must_pass;
    apb_start = 1'b1;
    wait (apb_finished === 1'b1);
    rdata = apb_rdata;
    error = apb_error;
    done = apb_done;
    waits = apb_waits;
    apb_start = 1'b0;
    wait (apb_finished === 1'b0);
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        done;
    apb_access(1'b1, address, data, 4'hF, rdata, error, done, 1'b1);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic done;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error, done, 1'b1);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic wait_status(int position, logic value, real limit_ns, string what);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[position] === value) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (STATUS %h)", what, position, value, limit_ns, data));
        break;
      end
      apb_cycles(8);
    end
  endtask

  // state window
  task automatic window_access_body(input bit write, input int line, input int tone, input logic [63:0] value,
                                    output logic [63:0] rdata, output logic error, output logic done);
    logic [31:0] low;
    logic [31:0] high;
    logic        ignore;
    rdata = '0;
    reg_write(REG_WINDOW_ADDR, {14'h0, 2'(line), 5'h0, 11'(tone)});
    if (write) begin
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
    end
    apb_access(1'b1, REG_WINDOW_CMD, {31'h0, write}, 4'hF, low, error, done);
    if (done && !error && !write) begin
      reg_read(REG_WINDOW_RDATA_LO, low);
      reg_read(REG_WINDOW_RDATA_HI, high);
      rdata = {high, low};
    end
  endtask

  // window accesses and drains also run in processes of their own
  bit          window_lock;
  logic        window_start;
  logic        window_finished;
  bit          window_write_flag;
  int          window_line;
  int          window_tone;
  logic [63:0] window_value;
  logic [63:0] window_rdata;
  logic        window_error;
  logic        window_done;

  initial begin
    window_lock = 1'b0;
    window_start = 1'b0;
    window_finished = 1'b0;
    forever begin
      wait (window_start === 1'b1);
      window_access_body(window_write_flag, window_line, window_tone, window_value, window_rdata, window_error,
                         window_done);
      window_finished = 1'b1;
      wait (window_start === 1'b0);
      window_finished = 1'b0;
    end
  end

  task automatic window_access(input bit write, input int line, input int tone, input logic [63:0] value,
                               output logic [63:0] rdata, output logic error, output logic done);
    while (window_lock) begin
      @(posedge clk_apb);
    end
    window_lock = 1'b1;
    window_write_flag = write;
    window_line = line;
    window_tone = tone;
    window_value = value;
    window_start = 1'b1;
    wait (window_finished === 1'b1);
    rdata = window_rdata;
    error = window_error;
    done = window_done;
    window_start = 1'b0;
    wait (window_finished === 1'b0);
    window_lock = 1'b0;
  endtask

  task automatic window_write(int line, int tone, logic [63:0] value);
    logic [63:0] rdata;
    logic        error;
    logic        done;
    window_access(1'b1, line, tone, value, rdata, error, done);
    if (!done || error) begin
      fail($sformatf("window write of line %0d tone %0d failed (done %0d, error %0d)", line, tone, done, error));
    end
    board.state[line][tone] = value;
  endtask

  task automatic window_check(int line, int tone, string what);
    logic [63:0] rdata;
    logic        error;
    logic        done;
    window_access(1'b0, line, tone, 64'h0, rdata, error, done);
    if (!done || error) begin
      fail($sformatf("%s: window read of line %0d tone %0d failed (done %0d, error %0d)", what, line, tone, done, error));
    end else if (rdata !== board.state[line][tone]) begin
      fail($sformatf("%s: line %0d tone %0d holds %016h, expected %016h", what, line, tone, rdata,
                     board.state[line][tone]));
    end
  endtask

  // edge at which the last write to CTRL and to WINDOW_CMD took effect
  realtime ctrl_write_edge;
  realtime command_write_edge;

  always @(posedge clk_apb) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1) begin
      if (apb_paddr === REG_CTRL) begin
        ctrl_write_edge = $realtime;
      end
      if (apb_paddr === REG_WINDOW_CMD) begin
        command_write_edge = $realtime;
      end
    end
  end

  function automatic logic [63:0] random_state();
    if ($urandom_range(3) == 0) begin
      return state_word(1'b1, 0, 0, 0, 0, 0);
    end
    return state_word(1'b1, int'($signed(16'($urandom()))) >>> $urandom_range(4), int'($signed(16'($urandom()))) >>> $urandom_range(4),
                      $urandom_range(4095), $urandom_range(31), $urandom_range(16383));
  endfunction

  // picks tones for traffic and enables them through the window
  task automatic setup_tones(int line_count, int tone_count, bit enable_all);
    int chosen[int];
    int tone;
    traffic_lines.delete();
    traffic_tones.delete();
    for (int line = 0; line < line_count; line++) begin
      traffic_lines.push_back(line);
    end
    while (traffic_tones.size() < tone_count) begin
      tone = $urandom_range(settings.tones_per_symbol - 1);
      if (!chosen.exists(tone)) begin
        chosen[tone] = 1;
        traffic_tones.push_back(tone);
      end
    end
    traffic_position = 0;
    foreach (traffic_tones[t]) begin
      foreach (traffic_lines[l]) begin
        if (enable_all || $urandom_range(3) != 0) begin
          window_write(traffic_lines[l], traffic_tones[t], random_state());
        end
      end
    end
    spare_tones.delete();
    while (spare_tones.size() < 4) begin
      tone = $urandom_range(2047);
      if (!chosen.exists(tone)) begin
        chosen[tone] = 1;
        spare_tones.push_back(tone);
      end
    end
  endtask

  // waits until every word owed has left and the output has been quiet
  logic  drain_start;
  logic  drain_finished;
  real   drain_limit;
  string drain_what;

  initial begin
    drain_start = 1'b0;
    drain_finished = 1'b0;
    forever begin
      wait (drain_start === 1'b1);
      drain_body(drain_limit, drain_what);
      drain_finished = 1'b1;
      wait (drain_start === 1'b0);
      drain_finished = 1'b0;
    end
  end

  task automatic drain(real limit_ns, string what);
    drain_limit = limit_ns;
    drain_what = what;
    drain_start = 1'b1;
    wait (drain_finished === 1'b1);
    drain_start = 1'b0;
    wait (drain_finished === 1'b0);
  endtask

  task automatic drain_body(real limit_ns, string what);
    realtime start;
    longint  seen;
    traffic_pause();
    start = $realtime;
    while (board.required() != 0) begin
      fft_cycles(4);
      if ($realtime - start > limit_ns) begin
        foreach (board.pending[i]) begin
          if (!board.pending[i].optional) begin
            fail($sformatf("%s: %0d words not delivered after %0.0f ns, oldest %016h sent at %0.3f ns", what,
                           board.required(), limit_ns, board.pending[i].word, board.pending[i].time_in));
            break;
          end
        end
        return;
      end
    end
    do begin
      seen = outputs_seen;
      fft_cycles(80);
    end while (seen != outputs_seen);
    board.drop_optional();
  endtask

  // resets
  task automatic reset_begin(int domain);
    case (domain)
      CORE: begin
        rst_core_n = 1'b0;
        core_reset_count++;
      end
      FFT: begin
        rst_fft_n = 1'b0;
        fft_drop_window = 1'b1;
        board.mark_optional_since($realtime - 5.0 * fft_period);
        fft_reset_count++;
      end
      default: begin
        rst_apb_n = 1'b0;
        apb_reset_count++;
        ctrl_value = '0;
      end
    endcase
  endtask

  task automatic reset_end(int domain);
    case (domain)
      CORE: begin
        rst_core_n = 1'b1;
      end
      FFT: begin
        rst_fft_n = 1'b1;
        fork
          begin
            fft_cycles(5);
            if (rst_fft_n === 1'b1) begin
              fft_drop_window = 1'b0;
            end
          end
        join_none
      end
      default: begin
        rst_apb_n = 1'b1;
      end
    endcase
  endtask

  function automatic real minimum_reset(int domain);
    case (domain)
      CORE: return 4.0 * core_period;
      FFT: return 4.0 * fft_period;
      default: return 4.0 * apb_period;
    endcase
  endfunction

  task automatic pulse_reset(int domain, real low_ns);
    reset_begin(domain);
    #(low_ns);
    reset_end(domain);
  endtask

  // reset that falls offset_ns before a rising edge of the domain clock
  task automatic reset_before_edge(int domain, real offset_ns, real low_ns);
    case (domain)
      CORE: begin
        @(posedge clk_core);
        #(core_period - offset_ns);
      end
      FFT: begin
        @(posedge clk_fft);
        #(fft_period - offset_ns);
      end
      default: begin
        @(posedge clk_apb);
        #(apb_period - offset_ns);
      end
    endcase
    pulse_reset(domain, low_ns);
  endtask

  task automatic acquire_reset();
    while (reset_lock) begin
      @(posedge clk_apb);
    end
    reset_lock = 1'b1;
  endtask

  task automatic power_on_reset(real low_ns);
    rst_por_n = 1'b0;
    por_count++;
    board.pending.delete();
    board.clear_state();
    settings = reset_config();
    ctrl_value = '0;
    fft_drop_window = 1'b1;
    #(low_ns);
    rst_por_n = 1'b1;
    $display("power-on reset from %0.3f to %0.3f ns", $realtime - low_ns, $realtime);
    armed = 1'b1;

    // the release latency after rst_por_n is not stated, so words are free to drop for eight edges
    fft_cycles(8);
    fft_drop_window = 1'b0;
  endtask

  task automatic wait_clear_done(string what);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 120000.0, what);
    board.clear_state();
  endtask

  // stop handshakes
  task automatic core_stop_begin(real limit_ns);
    realtime start;
    core_stop_req = 1'b1;
    start = $realtime;
    while (core_stop_ack !== 1'b1) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("core_stop_ack not raised %0.0f ns after core_stop_req", limit_ns));
        return;
      end
    end
  endtask

  task automatic core_stop_end(real limit_ns);
    realtime start;
    core_stop_req = 1'b0;
    start = $realtime;
    while (core_stop_ack !== 1'b0) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("core_stop_ack not lowered %0.0f ns after core_stop_req fell", limit_ns));
        return;
      end
    end
  endtask

  task automatic fft_stop_begin(real limit_ns);
    realtime start;
    fft_stop_req = 1'b1;
    start = $realtime;
    while (fft_stop_ack !== 1'b1) begin
      @(posedge clk_fft);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("fft_stop_ack not raised %0.0f ns after fft_stop_req", limit_ns));
        return;
      end
    end
  endtask

  task automatic fft_stop_end(real limit_ns);
    realtime start;
    fft_stop_req = 1'b0;
    start = $realtime;
    while (fft_stop_ack !== 1'b0) begin
      @(posedge clk_fft);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("fft_stop_ack not lowered %0.0f ns after fft_stop_req fell", limit_ns));
        return;
      end
    end
  endtask

  // configuration changes only with the engine path drained, and the next word starts a symbol
  task automatic set_config(config_t value);
    reg_write(REG_CONFIG, config_register(value));
    apb_cycles(20);
    settings = value;
    traffic_position = 0;
  endtask

  // MULT_COUNT as built, which sets the update rate's bound
  task automatic read_capability(string what);
    logic [31:0] value;
    reg_read(REG_CAPABILITY, value);
    mult_count = value[7:0];
    if (value[15:8] != LINE_COUNT || (mult_count != 8 && mult_count != 12) || value[31:16] != 16'h0) begin
      fail($sformatf("%s: CAPABILITY reads %h, expected line_count 4 and mult_count 8 or 12", what, value));
    end
    $display("%s: CAPABILITY %h, MULT_COUNT %0d", what, value, mult_count);
`ifdef RFC_BENCH_PROBES
    if (dut.MULT_COUNT != mult_count) begin
      fail($sformatf("CAPABILITY gives MULT_COUNT %0d, the top has %0d", mult_count, dut.MULT_COUNT));
    end
`endif
  endtask

  task automatic bring_up(real por_ns, string what);
    power_on_reset(por_ns);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, " ID"});
    read_capability(what);
    wait_clear_done({what, " state clear"});
  endtask

  // updates per us by least squares over the captured engine words from first on
  function automatic real fitted_rate(int first);
    real mean_index;
    real mean_time;
    real covariance;
    real variance;
    int  count;
    count = capture_times.size() - first;
    mean_index = 0.0;
    mean_time = 0.0;
    for (int i = first; i < capture_times.size(); i++) begin
      mean_index += real'(i);
      mean_time += capture_times[i];
    end
    mean_index /= real'(count);
    mean_time /= real'(count);
    covariance = 0.0;
    variance = 0.0;
    for (int i = first; i < capture_times.size(); i++) begin
      covariance += (real'(i) - mean_index) * (capture_times[i] - mean_time);
      variance += (real'(i) - mean_index) * (real'(i) - mean_index);
    end
    return 1000.0 * variance / covariance;
  endfunction

  // Word times at tone_out fall on clk_fft edges, so a fitted rate may miss the exact one by a few thousandths.
  // Half a core cycle over the fitted words is allowed either way, half of what one stall costs.
  function automatic real rate_bound(real cycles_per_word, int words, real cycles);
    return 1000.0 / ((cycles_per_word + cycles / real'(words - 1)) * core_period);
  endfunction

  // peak issue rate: MULT_COUNT / 16 updates per core cycle
  function automatic real peak_cycles_per_word();
    return 16.0 / real'(mult_count);
  endfunction

  // Several drains share one slope and keep their own intercepts. rate_starts holds the index of each drain's first
  // word in capture_times.
  int rate_starts[$];

  function automatic int drain_end(int drain);
    return drain + 1 < rate_starts.size() ? rate_starts[drain + 1] : capture_times.size();
  endfunction

  // updates per us by least squares over every drain, and the standard error from the scatter about the line
  function automatic void pooled_rate(output real rate, output real error);
    real mean_index[$];
    real mean_time[$];
    real covariance;
    real variance;
    real residuals;
    real slope;
    int  count;
    foreach (rate_starts[d]) begin
      mean_index.push_back(0.0);
      mean_time.push_back(0.0);
      for (int i = rate_starts[d]; i < drain_end(d); i++) begin
        mean_index[d] += real'(i);
        mean_time[d] += capture_times[i];
      end
      mean_index[d] /= real'(drain_end(d) - rate_starts[d]);
      mean_time[d] /= real'(drain_end(d) - rate_starts[d]);
    end
    covariance = 0.0;
    variance = 0.0;
    foreach (rate_starts[d]) begin
      for (int i = rate_starts[d]; i < drain_end(d); i++) begin
        covariance += (real'(i) - mean_index[d]) * (capture_times[i] - mean_time[d]);
        variance += (real'(i) - mean_index[d]) ** 2;
      end
    end
    slope = covariance / variance;
    residuals = 0.0;
    foreach (rate_starts[d]) begin
      for (int i = rate_starts[d]; i < drain_end(d); i++) begin
        residuals += (capture_times[i] - mean_time[d] - slope * (real'(i) - mean_index[d])) ** 2;
      end
    end
    count = capture_times.size() - 2 * rate_starts.size();
    rate = 1000.0 / slope;
    error = rate * rate / 1000.0 * $sqrt(residuals / real'(count) / variance);
  endfunction

  // Word times fall on clk_fft edges, so the two ends of one drain fix its span only to about a clk_fft period, which
  // is printed as the resolution. The fit over every word is far finer, and the bound is judged on the fit alone with
  // nothing added for the resolution.
  task automatic judge_rate();
    real rate;
    real error;
    real span;
    real resolution;
    real capacity;
    real bound;
    pooled_rate(rate, error);
    span = 0.0;
    foreach (rate_starts[d]) begin
      span += capture_times[drain_end(d) - 1] - capture_times[rate_starts[d]];
    end
    span /= real'(rate_starts.size());
    resolution = rate * fft_period / span;
    capacity = 1000.0 * real'(mult_count) / (16.0 * core_period);
    bound = 85.0 * real'(mult_count) / 16.0;
    $display("rate: %0d drains of %0d engine words, 4 lines in rotation, %0.1f ns each on average", rate_starts.size(),
             rate_words(), span);
    $display("rate: %0.4f per us by least squares, standard error %0.4f per us", rate, error);
    $display("rate: resolution %0.4f per us, one clk_fft period over the span of one drain", resolution);
    $display("rate: capacity %0.4f per us at clk_core %0.3f ns, bound %0.4f per us from 85 MHz and MULT_COUNT %0d",
             capacity, core_period, bound, mult_count);
    $display("FIGURE updates_per_us %0.4f", rate);
    if (rate < bound) begin
      fail($sformatf("update rate %0.4f per us is under %0.4f (MULT_COUNT %0d)", rate, bound, mult_count));
    end
    if (rate > capacity + resolution) begin
      fail($sformatf("update rate %0.4f per us is over the capacity of %0.4f, so words were miscounted", rate,
                     capacity));
    end
  endtask

  // backlog words cleared per input word at the highest input rate and MULT_COUNT 12
  function automatic real cleared_per_word(real period);
    return 12.0 / 16.0 * 2.0 * fft_period / period - 1.0;
  endfunction

  // The input runs on after the release until the engine has cleared as much of the backlog as at 85 MHz (552 words
  // at 0.80 each), so about as many words still wait when it stops. At 10 ns it clears 1.12 each and stops at 884.
  function automatic int rate_words();
    return RATE_HELD + $rtoi(real'(1040 - RATE_HELD) * cleared_per_word(11.764) / cleared_per_word(core_period) +
                             0.5);
  endfunction

  // Below a clk_core period of 10.6 ns the engine outruns tone_out, which sends one word per clk_fft cycle, so the
  // words that pile up in the output FIFO during the drain are added to the backlog that must remain (88 at 10 ns).
  function automatic int rate_backlog_min();
    real excess;
    excess = 12.0 / 16.0 / core_period - 1.0 / fft_period;
    if (excess <= 0.0) begin
      return 40;
    end
    return 40 + $rtoi(excess * real'(rate_words() - RATE_HELD) * 2.0 * fft_period);
  endfunction

  // Line-rotating words at the highest input rate pile up behind issue hold, then keep coming while the backlog
  // drains. Issue hold is released RATE_HELD words in, so that the words that arrive before the first commit frees an
  // entry still fit in the 512 of the input FIFO. The input stops at rate_words() while words still wait, so the engine
  // never runs dry. About 20 words lie between the input FIFO and tone_out at the peak rate, so rate_backlog_min()
  // words not yet out leave about as many in the FIFO.
  task automatic saturated_drain(int drain_index);
    longint      previous;
    longint      backlog;
    longint      words;
    logic [31:0] overflows;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(10);
    previous = outputs_seen;
    reg_read(REG_OVERFLOW_COUNT, overflows);
    traffic_sent = 0;
    words = rate_words();
    traffic_limit = words;
    traffic_gap_min = 2;
    traffic_gap_max = 2;
    traffic_on = 1'b1;
    if (drain_index == 0) begin
      window_check(0, spare_tones[0], "window read under issue hold");
      reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_001D, "issue hold with the path open");
    end
    wait (traffic_sent == RATE_HELD);
    if (outputs_seen != previous) begin
      fail($sformatf("%0d words left while issue hold was set", outputs_seen - previous));
    end

    // drain with the input running
    rate_starts.push_back(capture_times.size());
    capture_engine = 1'b1;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait (traffic_sent == words);
    backlog = words - (capture_times.size() - rate_starts[$]);
    drain(40000.0, "saturated drain");
    capture_engine = 1'b0;
    reg_expect(REG_OVERFLOW_COUNT, overflows, 32'hFFFF, "no overflow in the saturated drain");
    $display("drain %0d: input stopped with %0d words not yet out", drain_index, backlog);
    if (backlog < rate_backlog_min()) begin
      fail($sformatf("only %0d words were not yet out when the input stopped, so the engine may have run dry", backlog));
    end
    if (capture_times.size() - rate_starts[$] != words) begin
      fail($sformatf("%0d engine words in drain %0d, expected %0d", capture_times.size() - rate_starts[$], drain_index,
                     words));
    end
  endtask

  // holds issue, loads the words into the input FIFO, then times the drain
  task automatic held_drain(logic [63:0] words[$], string what);
    longint previous;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(10);
    previous = outputs_seen;
    foreach (words[i]) begin
      direct_words.push_back(words[i]);
    end
    traffic_pause();
    core_cycles(40);
    if (outputs_seen != previous) begin
      fail($sformatf("%s: %0d words left while issue hold was set", what, outputs_seen - previous));
    end
    capture_times.delete();
    capture_engine = 1'b1;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    drain(40000.0, what);
    capture_engine = 1'b0;
    if (capture_times.size() != words.size()) begin
      fail($sformatf("%s: %0d engine words, expected %0d", what, capture_times.size(), words.size()));
    end
  endtask

  // workload: latency of unbacked traffic, then the update rate over saturated drains
  task automatic test_workload();

    // 120 tones on each line, so that a line and tone repeats only 480 words later
    bring_up(200.0, "workload");
    setup_tones(4, 120, 1'b0);

    engine_expected = 1'b1;
    latency_timed = 1'b1;
    traffic_start(2, 2);
    wait (traffic_sent >= 1600);
    drain(20000.0, "unbacked traffic");
    latency_timed = 1'b0;
    $display("workload: %0d words, latency measured over %0d, phases core %0.3f fft %0.3f apb %0.3f ns",
             traffic_sent, board.latency_count, core_phase, fft_phase, apb_phase);
    $display("FIGURE latency_max_ns %0.1f", board.latency_max);
    if (board.latency_max > 600.0) begin
      fail($sformatf("latency %0.1f ns is over 600 ns", board.latency_max));
    end

    // update rate over saturated drains
    capture_times.delete();
    rate_starts.delete();
    for (int i = 0; i < RATE_DRAINS; i++) begin
      saturated_drain(i);
    end
    judge_rate();

    // sparse traffic with random gaps to end
    engine_expected = 1'b1;
    traffic_start(2, 9);
    wait (traffic_sent >= 300);
    drain(20000.0, "workload end");
    foreach (traffic_tones[t]) begin
      if (t < 4) begin
        window_check(t % 4, traffic_tones[t], "workload state");
      end
    end
  endtask

  // 16 stops and 4 resets of each domain, spread over the 50,000 core cycles
  task automatic wait_slot(realtime start, real slot_ns, int index);
    realtime target;
    target = start + slot_ns * real'(index) + random_real(0.0, slot_ns * 0.5);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic stress_core(realtime start, real slot_ns);
    int events[$];
    for (int i = 0; i < 14; i++) events.push_back(0);
    for (int i = 0; i < 2; i++) events.push_back(1);
    for (int i = 0; i < 2; i++) events.push_back(2);
    events.shuffle();
    foreach (events[i]) begin
      wait_slot(start, slot_ns, i);
      case (events[i])
        0: begin
          core_stop_begin(30000.0);
          wait_ns(random_real(100.0, slot_ns * 0.2));
          core_stop_end(2000.0);
        end
        1: begin
          acquire_reset();
          pulse_reset(CORE, random_real(minimum_reset(CORE), 3.0 * minimum_reset(CORE)));
          core_cycles(8);
          reset_lock = 1'b0;
        end
        default: begin
          core_stop_begin(30000.0);
          wait_ns(random_real(50.0, 500.0));
          acquire_reset();
          pulse_reset(CORE, random_real(minimum_reset(CORE), 3.0 * minimum_reset(CORE)));
          core_cycles(8);
          reset_lock = 1'b0;
          if (core_stop_ack !== 1'b1) begin
            fail("core_stop_ack fell during a core reset while stopped");
          end
          wait_ns(random_real(50.0, 500.0));
          core_stop_end(2000.0);
        end
      endcase
    end
  endtask

  task automatic stress_fft(realtime start, real slot_ns);
    int events[$];
    for (int i = 0; i < 14; i++) events.push_back(0);
    for (int i = 0; i < 2; i++) events.push_back(1);
    for (int i = 0; i < 2; i++) events.push_back(2);
    events.shuffle();
    foreach (events[i]) begin
      wait_slot(start, slot_ns, i);
      case (events[i])
        0: begin
          traffic_pause();
          fft_cycles($urandom_range(3));
          fft_stop_begin(30000.0);
          wait_ns(random_real(100.0, slot_ns * 0.2));
          fft_stop_end(2000.0);
          traffic_on = 1'b1;
        end
        1: begin
          acquire_reset();
          pulse_reset(FFT, random_real(minimum_reset(FFT), 3.0 * minimum_reset(FFT)));
          fft_cycles(8);
          reset_lock = 1'b0;
        end
        default: begin
          traffic_pause();
          fft_stop_begin(30000.0);
          wait_ns(random_real(50.0, 500.0));
          acquire_reset();
          pulse_reset(FFT, random_real(minimum_reset(FFT), 3.0 * minimum_reset(FFT)));
          fft_cycles(8);
          reset_lock = 1'b0;
          if (fft_stop_ack !== 1'b1) begin
            fail("fft_stop_ack fell during an fft reset while stopped");
          end
          wait_ns(random_real(50.0, 500.0));
          fft_stop_end(2000.0);
          traffic_on = 1'b1;
        end
      endcase
    end
  endtask

  task automatic stress_apb(realtime start, real slot_ns);
    int          events[$];
    logic [31:0] data;
    realtime     deadline;
    for (int i = 0; i < 4; i++) events.push_back(1);
    for (int i = 0; i < 16; i++) events.push_back(0);
    events.shuffle();
    foreach (events[i]) begin
      deadline = start + slot_ns * real'(i) + random_real(0.0, slot_ns * 0.8);
      while ($realtime < deadline) begin
        reg_read(REG_STATUS, data);
        apb_cycles($urandom_range(40, 10));
      end
      if (events[i] == 1) begin
        acquire_reset();
        pulse_reset(APB, random_real(minimum_reset(APB), 3.0 * minimum_reset(APB)));
        apb_cycles(8);
        reset_lock = 1'b0;
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after APB reset");
        reg_expect(REG_CTRL, 32'h0, 32'h0000_0003, "CTRL after APB reset");
      end else begin
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during stress");
      end
    end
  endtask

  task automatic test_stress();
    real     horizon;
    realtime start;
    bring_up(200.0, "stress");
    setup_tones(4, 24, 1'b0);
    horizon = 50000.0 * core_period;
    start = $realtime;
    traffic_start(2, 3);
    fork
      stress_core(start, horizon / 18.0);
      stress_fft(start, horizon / 18.0);
      stress_apb(start, horizon / 20.0);
    join
    $display("stress: %0.0f ns of %0.0f planned (50000 core cycles), %0d core, %0d fft, %0d apb resets",
             $realtime - start, horizon, core_reset_count, fft_reset_count, apb_reset_count);
    if ($realtime - start > horizon) begin
      fail($sformatf("stress events took %0.0f ns, over 50000 core cycles", $realtime - start));
    end
    drain(40000.0, "stress end");
    for (int i = 0; i < 8; i++) begin
      window_check(traffic_lines[i % 4], traffic_tones[$urandom_range(traffic_tones.size() - 1)], "stress state");
    end
  endtask

  // each reset alone and together at its minimum length
  int          prepared_tone;
  logic [63:0] prepared_value;

  task automatic prepare_core_access();
    prepared_tone = spare_tones[$urandom_range(3)];
    prepared_value = random_state();
    reg_write(REG_WINDOW_ADDR, {14'h0, 2'd1, 5'h0, 11'(prepared_tone)});
    reg_write(REG_WINDOW_WDATA_LO, prepared_value[31:0]);
    reg_write(REG_WINDOW_WDATA_HI, prepared_value[63:32]);
  endtask

  task automatic access_after_reset(int domain);
    logic [31:0] data;
    logic [63:0] rdata;
    logic        error;
    logic        done;
    logic [63:0] previous;
    logic [63:0] value;
    int          tone;
    case (domain)
      APB: begin
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after APB reset");
        reg_write(REG_IRQ_ENABLE, 32'h5);
        reg_expect(REG_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after APB reset");
        reg_write(REG_IRQ_ENABLE, 32'h0);
      end
      CORE: begin
        tone = prepared_tone;
        previous = board.state[1][tone];
        value = prepared_value;
        apb_access(1'b1, REG_WINDOW_CMD, 32'h1, 4'hF, data, error, done);
        if (!done) begin
          fail("window write after core reset never ended");
        end
        window_access(1'b0, 1, tone, 64'h0, rdata, error, done);
        if (!done || error) begin
          fail("window read after core reset failed");
        end else if (rdata !== value && rdata !== previous) begin
          fail($sformatf("window write in the first cycle after a core reset left %016h, expected %016h or %016h",
                         rdata, value, previous));
        end
        board.state[1][tone] = rdata;
      end
      default: begin
        force_word = 1'b1;
      end
    endcase
  endtask

  // fft reset while engine words leave between bypass words
  // Issue hold queues engine words in the input FIFO, and force_bypass sends the words that follow past them, so
  // once the hold is released the output FIFO is read between bypass words and its words wait behind them.
  task automatic fft_reset_behind_bypass(int position);
    longint engine_before;
    realtime start;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(4);
    traffic_start(2, 2);
    wait (traffic_sent >= 40);
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass before an fft reset");
    engine_before = engine_seen;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);

    start = $realtime;
    while (engine_seen < engine_before + 4 && $realtime - start < 5000.0) begin
      @(posedge clk_fft);
    end
    if (engine_seen < engine_before + 4) begin
      fail("no engine words after the issue hold was released");
    end
    fft_cycles(position);
    #(random_real(0.1, 0.9) * fft_period);
    pulse_reset(FFT, minimum_reset(FFT));
    wait_ns(1500.0);

    traffic_pause();
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "path after an fft reset behind bypass words");
    drain(20000.0, $sformatf("fft reset %0d cycles into engine words between bypass words", position));
  endtask

  task automatic test_resets();
    int     order[3] = '{CORE, FFT, APB};
    longint bypass_before;
    bring_up(80.0, "resets");
    setup_tones(4, 16, 1'b0);
    traffic_start(2, 4);

    for (int round = 0; round < 2; round++) begin
      order.shuffle();
      foreach (order[i]) begin
        wait_ns(random_real(500.0, 3000.0));
        if (order[i] == CORE) begin
          prepare_core_access();
        end
        #(random_real(0.0, 20.0));
        pulse_reset(order[i], minimum_reset(order[i]));
        access_after_reset(order[i]);
      end
    end

    // all domain resets together
    wait_ns(random_real(500.0, 3000.0));
    fork
      pulse_reset(CORE, minimum_reset(CORE));
      pulse_reset(FFT, minimum_reset(FFT));
      pulse_reset(APB, minimum_reset(APB));
    join
    fork
      access_after_reset(APB);
      access_after_reset(FFT);
    join
    prepare_core_access();
    pulse_reset(CORE, minimum_reset(CORE));
    access_after_reset(CORE);
    wait_ns(2000.0);
    drain(20000.0, "domain resets");
    for (int i = 0; i < 4; i++) begin
      window_check(i, traffic_tones[i], "state after domain resets");
    end
    for (int position = 0; position < 12; position++) begin
      fft_reset_behind_bypass(position);
    end

    // power-on reset at its minimum length in mid-traffic
    traffic_start(2, 2);
    wait_ns(random_real(1000.0, 3000.0));
    power_on_reset(80.0);
    bypass_before = bypass_seen;
    traffic_pause();
    wait_clear_done("power-on reset in traffic");
    drain(20000.0, "words after power-on reset");
    reg_expect(REG_CTRL, 32'h0, 32'h0000_0103, "CTRL after power-on reset");
    reg_expect(REG_OVERFLOW_COUNT, 32'h0, 32'h0000_FFFF, "OVERFLOW_COUNT after power-on reset");
    reg_expect(REG_BYPASS_COUNT, count_after(32'h0, bypass_seen - bypass_before), 32'h0000_FFFF,
               "BYPASS_COUNT after power-on reset");
    setup_tones(2, 8, 1'b1);
    traffic_start(2, 2);
    wait (traffic_sent >= 400);
    drain(20000.0, "after power-on reset");
  endtask

  // resets in each cycle of transfers between clocks
  task automatic test_crossing();
    config_t     next;
    config_t     reset_values;
    logic [63:0] rdata;
    logic [63:0] previous;
    logic [63:0] value;
    logic        error;
    logic        write_error;
    logic        done;
    logic [31:0] data;
    int          tone;
    bit          saw_primary;

    bring_up(80.0, "crossing");
    setup_tones(2, 6, 1'b1);
    reset_values = reset_config();

    // a tone word through both FIFOs, with an fft reset at each cycle
    engine_expected = 1'b1;
    for (int k = 0; k < 40; k++) begin
      send_word(next_traffic_word());
      fft_cycles(k);
      pulse_reset(FFT, minimum_reset(FFT));
      drain(5000.0, $sformatf("fft reset %0d cycles after a word", k));
    end

    // and with a core reset at each cycle
    for (int k = 0; k < 46; k++) begin
      send_word(next_traffic_word());
      core_cycles(k);
      pulse_reset(CORE, minimum_reset(CORE));
      drain(5000.0, $sformatf("core reset %0d cycles after a word", k));
    end
    engine_expected = 1'b0;

    // configuration set under a core reset at each cycle: the written set takes effect
    for (int k = 0; k < 12; k++) begin
      next.tones_per_symbol = $urandom_range(2048, 1);
      next.lambda_shift = $urandom_range(10, 1);
      next.smooth_shift = $urandom_range(7);
      reg_write(REG_CONFIG, config_register(next));
      core_cycles(k);
      pulse_reset(CORE, minimum_reset(CORE));
      apb_cycles(20);
      settings = next;
      traffic_position = 0;
      traffic_start(2, 2);
      wait (traffic_sent >= 12);
      drain(5000.0, $sformatf("configuration with a core reset after %0d cycles", k));
    end
    set_config(reset_values);
    traffic_start(2, 2);
    wait (traffic_sent >= 12);
    drain(5000.0, "reset values");

    // configuration set under an APB reset at each cycle: the written set at most once, then reset values
    setup_tones_probe();
    for (int k = 0; k < 10; k++) begin
      next.tones_per_symbol = 341;
      next.lambda_shift = (k % 2) ? 2 : 9;
      next.smooth_shift = (k % 2) ? 0 : 7;
      reg_write(REG_CONFIG, config_register(next));
      apb_cycles(k);
      pulse_reset(APB, minimum_reset(APB));
      apb_cycles(4);
      saw_primary = 1'b0;
      for (int symbol = 0; symbol < 3; symbol++) begin
        board.used_alternative = 1'b0;
        board.used_primary = 1'b0;
        settings = reset_values;
        for (int i = 0; i < traffic_tones.size(); i++) begin
          send_word(tone_word(sample12(), sample12(), 700 + i, -600, traffic_tones[i], 0, i == 0));
          board.allow_alternative(next);
        end
        drain(5000.0, $sformatf("configuration with an APB reset after %0d cycles", k));
        if (board.used_alternative && board.used_primary) begin
          fail($sformatf("one symbol saw two configuration sets (APB reset %0d cycles after CONFIG)", k));
        end
        if (board.used_alternative && saw_primary) begin
          fail($sformatf("written set took effect after the reset values (APB reset %0d cycles after CONFIG)", k));
        end
        saw_primary |= board.used_primary;
      end
      if (!saw_primary) begin
        fail($sformatf("reset values not in effect three symbols after an APB reset %0d cycles after CONFIG", k));
      end
    end

    // window write under an APB reset at each cycle
    for (int k = 0; k < 12; k++) begin
      tone = spare_tones[k % 4];
      previous = board.state[2][tone];
      value = random_state();
      reg_write(REG_WINDOW_ADDR, {14'h0, 2'd2, 5'h0, 11'(tone)});
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
      fork
        apb_access(1'b1, REG_WINDOW_CMD, 32'h1, 4'hF, data, error, done);
        begin
          apb_cycles(k + 1);
          #(random_real(0.0, apb_period));
          pulse_reset(APB, minimum_reset(APB));
        end
      join
      window_access(1'b0, 2, tone, 64'h0, rdata, error, done);
      if (!done || error) begin
        fail($sformatf("window read after an APB reset in a window write (%0d cycles) failed", k));
      end else if (rdata !== value && rdata !== previous) begin
        fail($sformatf("APB reset %0d cycles into a window write left %016h, expected %016h or %016h",
                       k, rdata, value, previous));
      end
      board.state[2][tone] = rdata;
    end

    // window write under a core reset at each cycle
    for (int k = 0; k < 24; k++) begin
      tone = spare_tones[k % 4];
      previous = board.state[3][tone];
      value = random_state();
      reg_write(REG_WINDOW_ADDR, {14'h0, 2'd3, 5'h0, 11'(tone)});
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
      fork
        apb_access(1'b1, REG_WINDOW_CMD, 32'h1, 4'hF, data, write_error, done);
        begin
          @(posedge clk_apb);
          core_cycles(k);
          pulse_reset(CORE, minimum_reset(CORE));
        end
      join
      if (!done) begin
        fail($sformatf("window write with a core reset %0d cycles in never ended", k));
      end
      reg_read(REG_IRQ_STATUS, data);
      if (data[IRQ_WINDOW_ERROR] !== write_error) begin
        fail($sformatf("IRQ_STATUS.window_error is %0d after a window write that ended with error %0d",
                       data[IRQ_WINDOW_ERROR], write_error));
      end
      reg_write(REG_IRQ_STATUS, 32'h4);
      window_access(1'b0, 3, tone, 64'h0, rdata, error, done);
      if (!done || error) begin
        fail($sformatf("window read after a core reset in a window write (%0d cycles) failed", k));
      end else if (rdata !== value && (write_error == 1'b0 || rdata !== previous)) begin
        fail($sformatf("core reset %0d cycles into a window write left %016h, expected %016h%s",
                       k, rdata, value, write_error ? " or the old word" : ""));
      end
      board.state[3][tone] = rdata;
    end
  endtask

  // tones above 341 that are in range only with the reset values
  task automatic setup_tones_probe();
    traffic_tones.delete();
    traffic_tones.push_back(341);
    traffic_tones.push_back(1000);
    traffic_tones.push_back(2047);
    traffic_tones.push_back(512);
    foreach (traffic_tones[i]) begin
      window_write(0, traffic_tones[i], state_word(1'b1, 16'h2000 + i * 16'h0100, -16'h1800 + i * 16'h0040, 0, 0, 0));
    end
  endtask

  // resets in the last ns before commit, FIFO write and tone_out edges
  task automatic test_edges();
    bring_up(200.0, "edges");
    setup_tones(4, 16, 1'b1);
    traffic_start(2, 2);
    wait_ns(2000.0);

    // core resets, about half of all core edges commit under this traffic
    for (int i = 0; i < 16; i++) begin
      core_cycles($urandom_range(60, 5));
      reset_before_edge(CORE, random_real(0.02, 0.98), i % 2 ? minimum_reset(CORE) : random_real(50.0, 120.0));
    end
    drain(20000.0, "core resets before edges");

    // fft resets before the edge that delivers a tone_out word
    traffic_start(2, 2);
    for (int i = 0; i < 12; i++) begin
      fft_cycles($urandom_range(40, 5));
      do begin
        @(posedge clk_fft);
        #0.5;
      end while (tone_out_valid !== 1'b1);
      #(fft_period - 0.5 - random_real(0.02, 0.98));
      pulse_reset(FFT, i % 2 ? minimum_reset(FFT) : random_real(60.0, 150.0));
    end

    // fft resets before the input FIFO write edges of a word
    for (int i = 0; i < 12; i++) begin
      fft_cycles($urandom_range(40, 5));
      while (tone_in_valid !== 1'b1) begin
        @(posedge clk_fft);
      end
      fft_cycles(i % 3);
      #(fft_period - random_real(0.02, 0.98));
      pulse_reset(FFT, minimum_reset(FFT));
    end
    drain(20000.0, "fft resets before edges");

    // fft resets while bypass words and a backlog of engine words share tone_out
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(10);
    traffic_start(2, 2);
    traffic_limit = 160;
    wait (traffic_sent == 160);
    traffic_pause();
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass with words held");
    bypass_expected = 1'b1;
    traffic_start(2, 2);
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    for (int i = 0; i < 8; i++) begin
      fft_cycles($urandom_range(30, 8));
      #(random_real(0.02, 0.98) * fft_period);
      pulse_reset(FFT, minimum_reset(FFT));
    end
    traffic_pause();
    bypass_expected = 1'b0;
    drain(20000.0, "fft resets with bypass and engine words");
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "force_bypass released");

    // apb resets before the edge that ends a read
    for (int i = 0; i < 6; i++) begin
      logic [31:0] data;
      logic        error;
      logic        done;
      fork
        apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error, done);
        begin
          // before the edge that ends the setup cycle, or the first access cycle
          @(posedge apb_psel);
          if (i % 2) begin
            @(posedge apb_penable);
          end
          #(apb_period - 1.0 - random_real(0.02, 0.98));
          pulse_reset(APB, minimum_reset(APB));
        end
      join
      if (done && data !== ID_VALUE) begin
        fail($sformatf("ID read ended across an APB reset with %h", data));
      end
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after APB reset before an edge");
    end

    // every domain again, mid-traffic
    traffic_start(2, 2);
    for (int i = 0; i < 6; i++) begin
      fft_cycles($urandom_range(80, 20));
      reset_before_edge(i % 3, random_real(0.02, 0.98), minimum_reset(i % 3));
    end
    drain(20000.0, "resets before edges");
    for (int i = 0; i < 8; i++) begin
      window_check(traffic_lines[i % 4], traffic_tones[i], "state after resets before edges");
    end
  endtask

  // A line and tone issues again 16 core cycles after its previous issue at the earliest (ENGINE_DEPTH 15, later in a
  // deeper engine), so one line of fewer tones than input words in 16 cycles backs up the input FIFO. The overflow
  // stream takes the most such tones, 6 at 85 MHz and 5 at 100 MHz.
  function automatic int overflow_tones(real period);
    return $rtoi(16.0 * period / (2.0 * fft_period));
  endfunction

  // least backlog growth per input word
  function automatic real overflow_growth(real period);
    return 1.0 - real'(overflow_tones(period)) * 2.0 * fft_period / (16.0 * period);
  endfunction

  // short symbols at the repeat bound and beyond it
  task automatic test_symbols();
    config_t     value;
    logic [31:0] overflow_before;
    logic [31:0] bypass_before;
    logic [31:0] overflow_after;
    logic [31:0] bypass_after;
    longint      bypass_words_before;
    longint      limit;
    longint      overflow_wait;
    int          tones;
    int          line_counts[3] = '{1, 2, 4};
    bring_up(200.0, "symbols");

    // at the bound: 8 line and tone pairs as 1 line of 8 tones, 2 lines of 4 and 4 lines of 2
    value = reset_config();
    value.lambda_shift = 4;
    reg_read(REG_OVERFLOW_COUNT, overflow_before);
    engine_expected = 1'b1;
    foreach (line_counts[i]) begin
      value.tones_per_symbol = 8 / line_counts[i];
      set_config(value);
      setup_tones(line_counts[i], 8 / line_counts[i], 1'b1);
      latency_timed = 1'b1;
      traffic_start(2, 2);
      wait (traffic_sent >= 1000);
      drain(20000.0, "repeat bound");
      latency_timed = 1'b0;
      $display("symbols: %0d lines of %0d tones, %0d words, latency up to %0.1f ns", line_counts[i],
               8 / line_counts[i], traffic_sent, board.latency_max);
    end
    engine_expected = 1'b0;
    reg_expect(REG_OVERFLOW_COUNT, overflow_before, 32'h0000_FFFF, "no overflow at the repeat bound");
    if (board.latency_max > 600.0) begin
      fail($sformatf("latency %0.1f ns at the repeat bound", board.latency_max));
    end

    // beyond it: one line of too few tones
    tones = overflow_tones(core_period);
    value.tones_per_symbol = tones;
    set_config(value);
    traffic_lines.delete();
    traffic_lines.push_back(3);
    traffic_tones.delete();
    for (int t = 0; t < tones; t++) begin
      traffic_tones.push_back(t);
      window_write(3, t, random_state());
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_read(REG_OVERFLOW_COUNT, overflow_before);
    reg_read(REG_BYPASS_COUNT, bypass_before);
    bypass_words_before = bypass_seen;

    // counters read at three points, so that each of their bits is seen
    for (int part = 0; part < 3; part++) begin
      traffic_start(2, 2);
      if (part == 0) begin
        // The backlog grows by at least 9.8% of the input at 85 MHz and 11.5% at 100 MHz, so the FIFO fills within
        // some 5,200 and 4,400 words. The wait of 8,000 words at 85 MHz is scaled by the growth.
        overflow_wait = $rtoi(8000.0 * overflow_growth(11.764) / overflow_growth(core_period) + 0.5);
        wait (irq === 1'b1 || traffic_sent >= overflow_wait);
        if (irq !== 1'b1) begin
          fail($sformatf("irq not raised by input FIFO overflow after %0d words", traffic_sent));
        end
        $display("symbols: 1 line of %0d tones, overflow after %0d words", tones, traffic_sent);
      end
      limit = traffic_sent + (part == 0 ? 600 : 1000);
      wait (traffic_sent >= limit);
      traffic_pause();
      if (part == 2) begin
        drain(80000.0, "overflow");
      end
      apb_cycles(20);
      reg_read(REG_OVERFLOW_COUNT, overflow_after);
      reg_read(REG_BYPASS_COUNT, bypass_after);
      $display("symbols: 1 line of %0d tones, part %0d, %0d took the bypass", tones, part,
               bypass_seen - bypass_words_before);
      if (bypass_seen == bypass_words_before) begin
        fail("no word took the bypass beyond the repeat bound");
      end
      if (overflow_after[15:0] !== count_after(overflow_before, bypass_seen - bypass_words_before)) begin
        fail($sformatf("OVERFLOW_COUNT went from %0d to %0d, %0d words took the bypass", overflow_before[15:0],
                       overflow_after[15:0], bypass_seen - bypass_words_before));
      end
      if (bypass_after[15:0] !== count_after(bypass_before, bypass_seen - bypass_words_before)) begin
        fail($sformatf("BYPASS_COUNT went from %0d to %0d, %0d words took the bypass", bypass_before[15:0],
                       bypass_after[15:0], bypass_seen - bypass_words_before));
      end
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.overflow");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS.overflow cleared");
    apb_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS.overflow was cleared");
    end
    for (int t = 0; t < tones; t++) begin
      window_check(3, t, "state after overflow");
    end
  endtask

`ifdef RFC_BENCH_PROBES
`ifndef RFC_ISSUE_PHASE
`define RFC_ISSUE_PHASE dut.u_sequencer.issue_phase
`endif
  // Cover points from the issue register and the commit register, for builds that define RFC_BENCH_PROBES. They
  // count what the directed cases reached and judge nothing that the ports and the model already judge.
  longint      probe_stalls[4];
  longint      probe_window_read_stalls;
  longint      probe_reads_into_writes;
  longint      probe_repeats;
  int          probe_closest;
  longint      probe_window_writes_behind;
  longint      probe_window_reads_behind;
  longint      probe_cycle;
  longint      probe_last_entry[4][2048];
  logic [3:0]  probe_idle_writes[$];
  int          probe_idle_phases[$];
  longint      probe_idle_cycles[$];

  function automatic void clear_probe_counts();
    foreach (probe_stalls[p]) begin
      probe_stalls[p] = 0;
    end
    probe_window_read_stalls = 0;
    probe_reads_into_writes = 0;
    probe_repeats = 0;
    probe_closest = 1000;
    probe_window_writes_behind = 0;
    probe_window_reads_behind = 0;
  endfunction

  function automatic void report_probe_counts(string what);
    $display("probes %s: conflict stalls in phases 0 to 3: %0d %0d %0d %0d, of window reads %0d", what,
             probe_stalls[0], probe_stalls[1], probe_stalls[2], probe_stalls[3], probe_window_read_stalls);
    $display("probes %s: reads issued into a bank being written %0d", what, probe_reads_into_writes);
    $display("probes %s: line and tone again within %0d cycles %0d times, closest %0d", what,
             rfc_pkg::ENGINE_DEPTH + 4, probe_repeats, probe_closest);
    $display("probes %s: window writes %0d and reads %0d issued right behind an update of their line and tone", what,
             probe_window_writes_behind, probe_window_reads_behind);
    if (what == "conflicts" && mult_count == 12 && (probe_stalls[0] == 0 || probe_stalls[1] == 0)) begin
      fail("cover: no conflict stall in phase 0 or in phase 1");
    end
    if (what == "interlock" && (probe_closest != rfc_pkg::ENGINE_DEPTH + 1 || probe_window_writes_behind == 0)) begin
      fail($sformatf("cover: closest repeat %0d cycles, expected %0d, and %0d window writes behind an update",
                     probe_closest, rfc_pkg::ENGINE_DEPTH + 1, probe_window_writes_behind));
    end
    if (what == "window" && (probe_window_writes_behind < 12 || probe_window_reads_behind < 12)) begin
      fail($sformatf("cover: %0d of 12 window writes and %0d of 12 reads met an update in flight",
                     probe_window_writes_behind, probe_window_reads_behind));
    end
  endfunction

  initial begin
    clear_probe_counts();
    probe_cycle = 0;
    foreach (probe_last_entry[l, t]) begin
      probe_last_entry[l][t] = -1000;
    end
  end

  // A read that issues within three cycles of idle slots in which the commit register wrote its bank counts those
  // slots as stalls.
  function automatic bit probe_slot(int phase);
    return mult_count == 12 ? phase != 3 : phase % 2 == 0;
  endfunction

  // Tone words and window writes show in issue_valid, and every bank read in bank_read_en.
  always @(negedge dut.gclk_core) begin
    int  line;
    int  tone;
    int  phase;
    bit  read;
    bit  window_read;
    phase = int'(`RFC_ISSUE_PHASE);
    probe_cycle++;
    read = dut.bank_read_en !== 4'b0;
    window_read = read && dut.issue_valid !== 1'b1;
    if (read) begin
      line = dut.bank_read_en[3] ? 3 : dut.bank_read_en[2] ? 2 : dut.bank_read_en[1] ? 1 : 0;
      tone = int'(dut.bank_read_addr);
    end else begin
      line = int'(dut.issue_line);
      tone = int'(dut.issue_tone);
    end
    if (dut.issue_valid === 1'b1 || read) begin
      if ((dut.bank_read_en & dut.commit_bank_we) !== 4'b0) begin
        probe_reads_into_writes++;
      end
      if (read) begin
        foreach (probe_idle_writes[i]) begin
          if (probe_idle_writes[i][line] && probe_idle_cycles[i] >= probe_cycle - 3) begin
            probe_stalls[probe_idle_phases[i]]++;
            if (window_read) begin
              probe_window_read_stalls++;
            end
          end
        end
      end
      if (dut.issue_op != rfc_pkg::OP_CLEAR && probe_cycle - probe_last_entry[line][tone] <= rfc_pkg::ENGINE_DEPTH + 4) begin
        if (window_read) begin
          probe_window_reads_behind++;
        end else if (dut.issue_op == rfc_pkg::OP_WINDOW_WRITE) begin
          probe_window_writes_behind++;
        end else begin
          probe_repeats++;
          if (probe_cycle - probe_last_entry[line][tone] < probe_closest) begin
            probe_closest = int'(probe_cycle - probe_last_entry[line][tone]);
          end
        end
      end
      if (!window_read && dut.issue_op != rfc_pkg::OP_CLEAR) begin
        probe_last_entry[line][tone] = probe_cycle;
      end
      probe_idle_writes.delete();
      probe_idle_phases.delete();
      probe_idle_cycles.delete();
    end else if (dut.commit_bank_we !== 4'b0 && probe_slot(phase)) begin
      if (probe_idle_writes.size() == 3) begin
        void'(probe_idle_writes.pop_front());
        void'(probe_idle_phases.pop_front());
        void'(probe_idle_cycles.pop_front());
      end
      probe_idle_writes.push_back(dut.commit_bank_we);
      probe_idle_phases.push_back(phase);
      probe_idle_cycles.push_back(probe_cycle);
    end
  end
`else
  function automatic void clear_probe_counts();
  endfunction

  function automatic void report_probe_counts(string what);
  endfunction
`endif

  // a tone word whose common-mode value is never zero, so that every update moves the state
  function automatic logic [63:0] moving_word(int line, int tone, bit start);
    return tone_word(sample12(), sample12(), sample12() | 1, sample12(), tone, line, start);
  endfunction

  // Words whose lines follow a pattern of A and B, or a random choice of the two for "?". Each line steps
  // through traffic_tones, so that a line and tone comes back only after as many words of its line.
  task automatic pattern_words(input string pattern, input int line_a, input int line_b, input int count,
                               output logic [63:0] words[$]);
    int next_tone[4] = '{0, 0, 0, 0};
    int line;
    bit first_b;
    words.delete();
    for (int i = 0; i < count; i++) begin
      if (pattern == "?") begin
        first_b = $urandom_range(1);
      end else begin
        first_b = pattern[i % pattern.len()] == "B";
      end
      line = first_b ? line_b : line_a;
      words.push_back(moving_word(line, traffic_tones[next_tone[line] % traffic_tones.size()], i == 0));
      next_tone[line]++;
    end
  endtask

  // bank conflicts: reads that meet commit writes of their own bank, behind an issue hold
  task automatic test_conflicts();
    logic [63:0] words[$];
    logic [63:0] value;
    string       patterns[5] = '{"AABB", "AAAB", "ABBB", "AAABBB", "?"};
    real         rate;
    real         low;
    real         high;
    int          line_a;
    int          line_b;
    int          accesses;

    bring_up(200.0, "conflicts");
    setup_tones(4, 24, 1'b1);
    engine_expected = 1'b1;
    clear_probe_counts();

    // one line alone: its reads in phases 0 and 1 meet the writes of the update 15 cycles back
    for (int line = 0; line < 4; line++) begin
      pattern_words("A", line, line, 240, words);
      held_drain(words, $sformatf("line %0d alone", line));
      if (capture_times.size() == 240) begin
        rate = fitted_rate(32);
        low = rate_bound(2.0, 240 - 32, 0.5);
        high = rate_bound(2.0, 240 - 32, -0.5);
        $display("conflicts: line %0d alone drains at %0.3f per us", line, rate);
        if (rate < low || rate > high) begin
          fail($sformatf("line %0d alone drains at %0.3f per us, expected %0.3f to %0.3f", line, rate, low, high));
        end
      end
    end

    // two lines in patterns that make reads wait in either phase
    foreach (patterns[i]) begin
      line_a = $urandom_range(3);
      line_b = (line_a + 1 + $urandom_range(2)) % 4;
      pattern_words(patterns[i], line_a, line_b, 240, words);
      held_drain(words, $sformatf("lines %0d and %0d as %s", line_a, line_b, patterns[i]));
      if (capture_times.size() == 240) begin
        rate = fitted_rate(32);
        low = rate_bound(2.0, 240 - 32, 0.5);
        high = rate_bound(peak_cycles_per_word(), 240 - 32, -0.5);
        $display("conflicts: lines %0d and %0d in order %s drain at %0.3f per us", line_a, line_b,
                 patterns[i] == "?" ? "random" : patterns[i], rate);
        if (rate < low || rate > high) begin
          fail($sformatf("lines %0d and %0d in order %s drain at %0.3f per us, expected %0.3f to %0.3f", line_a,
                         line_b, patterns[i] == "?" ? "random" : patterns[i], rate, low, high));
        end
      end
    end

    // window reads and writes of the line that drains alone
    window_write(2, spare_tones[0], random_state());
    pattern_words("A", 2, 2, 240, words);
    accesses = 0;
    fork
      held_drain(words, "window accesses during a drain of their line");
      begin
        wait (capture_engine === 1'b1);
        while (capture_engine === 1'b1 && accesses < 8) begin
          wait_ns(random_real(20.0, 200.0));
          window_check(2, spare_tones[0], "window read during a drain of its line");
          value = random_state();
          window_write(2, spare_tones[1 + accesses % 3], value);
          accesses++;
        end
      end
    join
    $display("conflicts: %0d window read and write pairs during a drain of their line", accesses);
    if (accesses == 0) begin
      fail("no window access during the drain of its line");
    end
    for (int t = 0; t < 4; t++) begin
      window_check(2, spare_tones[t], "window access during a drain of its line");
    end

    // bypass words pass engine words that wait on conflicts, and the output FIFO backs up
    pattern_words("AAABBB", 1, 3, 240, words);
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(10);
    foreach (words[i]) begin
      direct_words.push_back(words[i]);
    end
    traffic_pause();
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass with conflicting words held");
    engine_expected = 1'b0;
    bypass_expected = 1'b1;
    traffic_start(2, 2);
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_ns(8000.0);
    traffic_pause();
    bypass_expected = 1'b0;
    drain(20000.0, "bypass words past conflicting engine words");
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "force_bypass released");

    foreach (traffic_lines[l]) begin
      foreach (traffic_tones[t]) begin
        window_check(traffic_lines[l], traffic_tones[t], "state after conflicts");
      end
    end
    report_probe_counts("conflicts");
  endtask

  // Words of one line and tone, X, with Y another tone of its line and A, B, C its tone on the other lines.
  task automatic interlock_words(input string pattern, input int line, input int tone, input int other_tone,
                                 output logic [63:0] words[$]);
    words.delete();
    for (int i = 0; i < pattern.len(); i++) begin
      case (pattern[i])
        "X": words.push_back(moving_word(line, tone, i == 0));
        "Y": words.push_back(moving_word(line, other_tone, i == 0));
        "A": words.push_back(moving_word((line + 1) % 4, tone, i == 0));
        "B": words.push_back(moving_word((line + 2) % 4, tone, i == 0));
        default: words.push_back(moving_word((line + 3) % 4, tone, i == 0));
      endcase
    end
  endtask

  // one line and tone again as soon as the interlock lets it, and window writes into such a chain
  task automatic test_interlock();
    logic [63:0] words[$];
    logic [63:0] value;
    logic [31:0] data;
    logic        error;
    logic        done;
    string       patterns[10] = '{"XX", "XXX", "XAX", "XABX", "XABCX", "XYX", "XAXA", "XXAA", "XAXBX", "XYXY"};
    int          line;
    int          tone;
    longint      earlier;

    bring_up(200.0, "interlock");
    setup_tones(4, 12, 1'b1);
    engine_expected = 1'b1;
    clear_probe_counts();

    // behind an issue hold, so that the words issue back to back, then at the full input rate
    for (int round = 0; round < 6; round++) begin
      foreach (patterns[p]) begin
        line = (round + p) % 4;
        tone = traffic_tones[(2 * round + p) % 12];
        interlock_words(patterns[p], line, tone, traffic_tones[(2 * round + p + 1) % 12], words);
        if (round < 4) begin
          held_drain(words, $sformatf("%s behind issue hold", patterns[p]));
        end else begin
          foreach (words[i]) begin
            direct_words.push_back(words[i]);
          end
          drain(5000.0, $sformatf("%s at the full input rate", patterns[p]));
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 12; t++) begin
        window_check(l, traffic_tones[t], "state after repeated words");
      end
    end

    // a window write lands between two updates of a chain of six, never inside one
    for (int i = 0; i < 8; i++) begin
      line = i % 4;
      tone = spare_tones[i % 4];
      window_write(line, tone, random_state());
      value = random_state();
      reg_write(REG_WINDOW_ADDR, {14'h0, 2'(line), 5'h0, 11'(tone)});
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
      ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
      reg_write(REG_CTRL, ctrl_value);
      apb_cycles(10);
      for (int k = 0; k < 6; k++) begin
        direct_words.push_back(moving_word(line, tone, k == 0));
      end
      traffic_pause();
      core_cycles(40);
      board.expect_landing(line, tone, value);
      ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
      reg_write(REG_CTRL, ctrl_value);
      wait_ns(real'(i) * 110.0);
      apb_access(1'b1, REG_WINDOW_CMD, 32'h1, 4'hF, data, error, done);
      if (!done || error) begin
        fail($sformatf("window write %0d into a chain of updates failed", i));
      end
      drain(5000.0, "window write into a chain of updates");
      earlier = board.settle_landing();
      $display("interlock: window write %0.0f ns after the release landed after %0d of 6 updates",
               real'(i) * 110.0, earlier);
      window_check(line, tone, "window write into a chain of updates");
      send_word(moving_word(line, tone, 1'b0));
      drain(5000.0, "word after a window write into a chain");
    end
    report_probe_counts("interlock");
  endtask

  // Two words of one line and tone, X1 and X2, wait behind issue hold, and a window access follows the release by
  // spacing clk_apb cycles. X2 issues 16 core cycles after X1, once X1 is in the commit register. The access must
  // come after X1, and after X2 only where the crossing bounds below put it behind the issue of X2.
  task automatic window_into_chain(input int line, input int tone, input int spacing, input bit write,
                                   output int after_count, output bit strict);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] states[3];
    logic [63:0] out;
    logic [63:0] landed_out;
    logic [63:0] landed_state;
    logic [63:0] value;
    logic [63:0] rdata;
    logic [31:0] data;
    logic        error;
    logic        done;
    bit          changed;
    real         gap;
    int          low;
    int          high;
    realtime     start;

    window_write(line, tone, random_state());
    states[0] = board.state[line][tone];
    do begin
      first = moving_word(line, tone, 1'b0);
      second = moving_word(line, tone, 1'b0);
      update(states[0], first, settings.lambda_shift, settings.smooth_shift, 1'b1, out, states[1], changed);
      update(states[1], second, settings.lambda_shift, settings.smooth_shift, 1'b1, out, states[2], changed);
    end while (states[1] === states[0] || states[2] === states[1] || states[2] === states[0]);

    // the board tells where a write landed from the output of X2 alone
    do begin
      value = random_state();
      update(value, second, settings.lambda_shift, settings.smooth_shift, 1'b1, landed_out, landed_state, changed);
    end while (landed_out === out);

    reg_write(REG_WINDOW_ADDR, {14'h0, 2'(line), 5'h0, 11'(tone)});
    if (write) begin
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
    end
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(10);
    direct_words.push_back(first);
    direct_words.push_back(second);
    traffic_pause();
    core_cycles(16);
    if (write) begin
      board.expect_landing(line, tone, value);
    end

    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    apb_cycles(spacing);
    apb_access(1'b1, REG_WINDOW_CMD, {31'h0, write}, 4'hF, data, error, done);
    if (!done || error) begin
      fail($sformatf("window %s of line %0d tone %0d into a chain failed", write ? "write" : "read", line, tone));
    end
    if (!write) begin
      reg_read(REG_WINDOW_RDATA_LO, rdata[31:0]);
      reg_read(REG_WINDOW_RDATA_HI, rdata[63:32]);
    end

    // X1 enters the issue register 2 to 4 core cycles after the release edge, through the hold synchronizer, and the
    // access reaches the sequencer 2 to 3 core cycles after the clk_apb edge that follows its command edge. An access
    // that arrives by the cycle in which X2 is chosen goes first.
    gap = command_write_edge - ctrl_write_edge;
    low = 1;
    high = 2;
    if (gap + apb_period + 3.0 * core_period <= 17.0 * core_period) begin
      high = 1;
    end
    if (gap + apb_period + 2.0 * core_period >= 20.0 * core_period) begin
      low = 2;
    end
    strict = low == high;

    start = $realtime;
    while (board.required() != 0 && $realtime - start < 5000.0) begin
      fft_cycles(4);
    end
    if (board.required() != 0) begin
      fail($sformatf("chain of line %0d tone %0d not delivered after 5000 ns", line, tone));
    end

    after_count = -1;
    if (write) begin
      after_count = int'(board.settle_landing());
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (rdata === states[k]) begin
          after_count = k;
        end
      end
    end
    if (after_count < low || after_count > high) begin
      fail($sformatf("window %s of line %0d tone %0d, %0.1f ns after the release, came after %0d of 2 updates, %s%0d",
                     write ? "write" : "read", line, tone, gap, after_count, strict ? "expected " : "expected 1 or ",
                     high));
    end
    if (write) begin
      window_check(line, tone, "window write into a chain");
    end
  endtask

  // state window against updates in flight, enables clear, range and zero common mode
  task automatic test_window();
    logic [63:0] rdata;
    logic [63:0] previous;
    logic [63:0] after;
    logic [63:0] value;
    logic [63:0] word;
    logic [63:0] out;
    logic        error;
    logic        done;
    logic [31:0] data;
    bit          write;
    config_t     value_config;
    real         delay;
    int          tone;
    int          places[4][2] = '{'{3, 2047}, '{0, 0}, '{1, 682}, '{2, 1365}};
    int          after_count;
    bit          strict;
    int          strict_count;
    int          after_counts[3];

    bring_up(200.0, "window");

    // enables clear after the state clear: every word still commits
    setup_tones(4, 32, 1'b0);
    foreach (traffic_tones[t]) begin
      foreach (traffic_lines[l]) begin
        board.state[traffic_lines[l]][traffic_tones[t]] = CLEARED_STATE;
      end
    end
    ctrl_value[CTRL_CLEAR] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    ctrl_value[CTRL_CLEAR] = 1'b0;
    window_check(0, traffic_tones[0], "window read during a state clear");
    wait_clear_done("clear with tones enabled");
    engine_expected = 1'b1;
    traffic_start(2, 2);
    wait (traffic_sent >= 1200);
    drain(20000.0, "enables clear");
    reg_expect(REG_OVERFLOW_COUNT, 32'h0, 32'h0000_FFFF, "no overflow with enables clear");

    $display("window: %0d words with enables clear", traffic_sent);

    // out-of-range tones
    value_config = reset_config();
    value_config.tones_per_symbol = 64;
    set_config(value_config);
    traffic_lines.delete();
    traffic_tones.delete();
    for (int line = 0; line < 4; line++) traffic_lines.push_back(line);
    for (int t = 0; t < 8; t++) begin
      traffic_tones.push_back(t < 4 ? 60 + t : 64 + $urandom_range(1983));
      for (int line = 0; line < 4; line++) begin
        window_write(line, traffic_tones[t], random_state());
      end
    end
    traffic_start(2, 2);
    wait (traffic_sent >= 1800);
    drain(20000.0, "out-of-range tones");
    for (int t = 4; t < 8; t++) begin
      window_check(t % 4, traffic_tones[t], "out-of-range tone state");
    end
    set_config(reset_config());
    $display("window: out-of-range tones done at %0.0f ns", $realtime);

    // window access to a tone with an update in flight
    clear_probe_counts();
    for (int i = 0; i < 24; i++) begin
      tone = spare_tones[i % 4];
      window_write(i % 4, tone, random_state());
      previous = board.state[i % 4][tone];
      word = tone_word(sample12(), sample12(), sample12(), sample12() | 1, tone, i % 4, 1'b1);
      update(previous, word, settings.lambda_shift, settings.smooth_shift, 1'b1, out, after, write);
      value = i % 3 == 0 ? state_word(1'b0, $urandom(), $urandom(), $urandom(), $urandom(), $urandom()) : random_state();
      reg_write(REG_WINDOW_ADDR, {14'h0, 2'(i % 4), 5'h0, 11'(tone)});
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
      // the request must meet the update between its issue and its commit
      delay = 100.0 + 6.0 * real'(i % 12) + random_real(0.0, 4.0);
      direct_words.push_back(word);
      while (direct_words.size() > 0) @(posedge clk_fft);
      @(posedge clk_fft);
      wait_ns(delay);
      apb_access(1'b1, REG_WINDOW_CMD, {31'h0, i < 12}, 4'hF, data, error, done);
      if (!done || error) begin
        fail($sformatf("window access %0d with an update in flight failed", i));
      end
      if (i < 12) begin
        // the update commits first, then the written word lands
        drain(5000.0, "window write with an update in flight");
        board.state[i % 4][tone] = value;
        window_check(i % 4, tone, $sformatf("window write %0.0f ns after an update", delay));
      end else begin
        reg_read(REG_WINDOW_RDATA_LO, rdata[31:0]);
        reg_read(REG_WINDOW_RDATA_HI, rdata[63:32]);
        drain(5000.0, "window read with an update in flight");
        if (rdata !== after) begin
          fail($sformatf("window read %0.0f ns after an update returned %016h, expected the state after it, %016h",
                         delay, rdata, after));
        end
      end
      // a later word sees the written state
      send_word(tone_word(sample12(), sample12(), sample12(), sample12(), tone, i % 4, 1'b0));
      drain(5000.0, "word after window access");
    end

    $display("window: accesses with updates in flight done at %0.0f ns", $realtime);
    report_probe_counts("window");

    // accesses swept across a chain of two updates, on tones whose bits take both values
    strict_count = 0;
    after_counts = '{0, 0, 0};
    foreach (places[p]) begin
      for (int spacing = 0; spacing < 18; spacing++) begin
        window_into_chain(places[p][0], places[p][1], spacing, (spacing + p) % 3 == 2, after_count, strict);
        strict_count += strict;
        if (after_count >= 0) begin
          after_counts[after_count]++;
        end
      end
    end
    $display("window: %0d accesses into chains, %0d with one outcome allowed, after 0, 1 and 2 updates: %0d %0d %0d",
             4 * 18, strict_count, after_counts[0], after_counts[1], after_counts[2]);

    // zero common mode past the P clamp, then adaptation
    value_config = reset_config();
    value_config.lambda_shift = 3;
    set_config(value_config);
    traffic_lines.delete();
    traffic_tones.delete();
    traffic_lines.push_back(0);
    traffic_lines.push_back(2);
    for (int t = 0; t < 6; t++) begin
      traffic_tones.push_back(100 + 7 * t);
      window_write(0, 100 + 7 * t, state_word(1'b1, 4096 - 300 * t, 200 * t, $urandom_range(4095), 20, 100));
      window_write(2, 100 + 7 * t, state_word(1'b1, -2048, 1024, 0, 24, 3000));
    end
    traffic_data = 1;
    traffic_start(2, 2);
    wait (traffic_sent >= 12 * 170);
    drain(20000.0, "zero common mode");
    for (int t = 0; t < 2; t++) begin
      if (board.state[0][traffic_tones[t]][STATE_P_FRAC +: 17] !== 17'h0) begin
        fail($sformatf("P of line 0 tone %0d is not at its clamp after 170 updates with zero common mode",
                       traffic_tones[t]));
      end
      window_check(0, traffic_tones[t], "P clamp");
    end
    traffic_data = 0;
    traffic_start(2, 2);
    wait (traffic_sent >= 12 * 200);
    drain(20000.0, "adaptation after zero common mode");
    window_check(2, traffic_tones[1], "adaptation after the clamp");

    // P at its lower clamp, where a large common-mode value makes lambda + u exceed 1
    value_config = reset_config();
    value_config.lambda_shift = 10;
    set_config(value_config);
    for (int i = 0; i < 4; i++) begin
      tone = spare_tones[i];
      window_write(i, tone, state_word(1'b1, $urandom_range(4000), -$urandom_range(4000), $urandom_range(3), 31,
                                        $urandom_range(16383)));
      send_word(tone_word(sample12(), sample12(), 2047 - i, -2000 + i, tone, i, i == 0));
    end
    drain(5000.0, "P at its lower clamp");
    for (int i = 0; i < 4; i++) begin
      if (board.state[i][spare_tones[i]][STATE_P_FRAC +: 17] !== {5'd31, 12'd0}) begin
        fail($sformatf("P of line %0d tone %0d is %h, expected its lower clamp", i, spare_tones[i],
                       board.state[i][spare_tones[i]][STATE_P_FRAC +: 17]));
      end
      window_check(i, spare_tones[i], "P at its lower clamp");
    end
    set_config(reset_config());
  endtask

  // stop handshakes of an idle block, edge by edge through the synchronizers, the quiet report and the drain
  bit      edge_record;
  realtime core_edge_times[$];
  realtime fft_edge_times[$];

  always @(posedge clk_core) begin
    if (edge_record) begin
      core_edge_times.push_back($realtime);
    end
  end

  always @(posedge clk_fft) begin
    if (edge_record) begin
      fft_edge_times.push_back($realtime);
    end
  end

  // time of the count-th recorded edge after a time, or -1
  function automatic realtime edge_after(const ref realtime edges[$], input realtime after, input int count);
    int seen;
    seen = 0;
    foreach (edges[i]) begin
      if (edges[i] > after) begin
        seen++;
        if (seen == count) begin
          return edges[i];
        end
      end
    end
    return -1.0;
  endfunction

  task automatic wait_ack(int domain, logic level, real limit_ns);
    realtime start;
    start = $realtime;
    while ((domain == CORE ? core_stop_ack : fft_stop_ack) !== level && $realtime - start < limit_ns) begin
      @(core_stop_ack or fft_stop_ack or clk_apb);
    end
  endtask

  task automatic check_stop_timing(int domain);
    realtime request;
    realtime seen;
    realtime expected;
    realtime path_closed;
    realtime accepting_seen_low;
    realtime quiet;
    string   name;
    name = domain == CORE ? "core_stop_ack" : "fft_stop_ack";
    core_edge_times.delete();
    fft_edge_times.delete();
    @(posedge clk_core);
    #(random_real(0.1, 0.9) * core_period);
    edge_record = 1'b1;
    request = $realtime;
    if (domain == CORE) begin
      core_stop_req = 1'b1;
    end else begin
      fft_stop_req = 1'b1;
    end
    wait_ack(domain, 1'b1, 2000.0);
    seen = $realtime;
    if (domain == CORE) begin
      // core_accepting falls as the controller leaves running, then the quiet report rises and crosses back
      path_closed = edge_after(fft_edge_times, request, 3);
      accepting_seen_low = edge_after(fft_edge_times, edge_after(core_edge_times, request, 3), 2);
      quiet = edge_after(fft_edge_times, path_closed > accepting_seen_low ? path_closed : accepting_seen_low, 2);
      expected = edge_after(core_edge_times, quiet, 4);
    end else begin
      expected = edge_after(fft_edge_times, request, 6);
    end
    if (seen != expected) begin
      fail($sformatf("%s rose at %0.3f ns for a request at %0.3f ns in an idle block, expected %0.3f ns", name, seen,
                     request, expected));
    end
    wait_ns(random_real(50.0, 200.0));
    request = $realtime;
    if (domain == CORE) begin
      core_stop_req = 1'b0;
    end else begin
      fft_stop_req = 1'b0;
    end
    wait_ack(domain, 1'b0, 2000.0);
    seen = $realtime;
    if (domain == CORE) begin
      expected = edge_after(core_edge_times, request, 3);
    end else begin
      expected = edge_after(fft_edge_times, request, 3);
    end
    edge_record = 1'b0;
    if (seen != expected) begin
      fail($sformatf("%s fell at %0.3f ns for a release at %0.3f ns, expected %0.3f ns", name, seen, request, expected));
    end
    wait_ns(500.0);
  endtask

  // a stop request that falls while its controller drains ends without an acknowledge
  task automatic withdrawn_stop(int domain, real hold_ns);
    if (domain == CORE) begin
      core_stop_req = 1'b1;
    end else begin
      fft_stop_req = 1'b1;
    end
    wait_ns(hold_ns);
    if ((domain == CORE ? core_stop_ack : fft_stop_ack) !== 1'b0) begin
      fail($sformatf("%s stop acknowledged within %0.0f ns with words in flight", domain == CORE ? "core" : "fft",
                     hold_ns));
    end
    if (domain == CORE) begin
      core_stop_req = 1'b0;
    end else begin
      fft_stop_req = 1'b0;
    end
  endtask

  // earliest acknowledge for a request raised just after a clock edge
  // The request passes two synchronizer stages at edges 1 and 2 and moves the controller into draining at edge 3.
  // The drain count starts only then, so core_stop_ack (two drained edges) may rise at edge 5 and fft_stop_ack
  // (three drained edges) at edge 6, however long the block was drained before.
  task automatic raise_stop_checked(int domain, string what);
    int earliest;
    earliest = domain == CORE ? 5 : 6;
    if (domain == CORE) begin
      @(posedge clk_core);
      #0.5;
      core_stop_req = 1'b1;
    end else begin
      @(posedge clk_fft);
      #0.5;
      fft_stop_req = 1'b1;
    end
    for (int edge_count = 1; edge_count < earliest; edge_count++) begin
      if (domain == CORE) begin
        @(posedge clk_core);
        @(negedge clk_core);
      end else begin
        @(posedge clk_fft);
        @(negedge clk_fft);
      end
      if ((domain == CORE ? core_stop_ack : fft_stop_ack) !== 1'b0) begin
        fail($sformatf("%s: %s high after edge %0d of the request, earliest edge %0d", what,
                       domain == CORE ? "core_stop_ack" : "fft_stop_ack", edge_count, earliest));
        return;
      end
    end
    wait_ack(domain, 1'b1, 20000.0);
    if ((domain == CORE ? core_stop_ack : fft_stop_ack) !== 1'b1) begin
      fail($sformatf("%s: stop not acknowledged", what));
    end
    if (domain == CORE) begin
      @(posedge clk_core);
    end else begin
      @(posedge clk_fft);
    end
  endtask

  // core stop requested across a minimum core reset, the path open before it
  task automatic core_stop_around_reset(int delay);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "path before a core reset and stop");
    @(posedge clk_core);
    #0.5;
    fork
      pulse_reset(CORE, minimum_reset(CORE));
      begin
        core_cycles(delay);
        raise_stop_checked(CORE, $sformatf("core stop %0d core cycles after a core reset", delay));
      end
    join
    core_stop_end(2000.0);
  endtask

  // core stop withdrawn while it drains, then raised again
  task automatic core_stop_raised_again(int low_edge, int high_edge);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "path before a withdrawn core stop");
    core_cycles(20);
    @(posedge clk_core);
    #0.5;
    core_stop_req = 1'b1;
    core_cycles(low_edge);
    #0.5;
    core_stop_req = 1'b0;
    core_cycles(high_edge - low_edge - 1);
    raise_stop_checked(CORE, $sformatf("core stop withdrawn at edge %0d and raised again at edge %0d", low_edge,
                                       high_edge));
    core_stop_end(2000.0);
  endtask

  // stops against window accesses, issue hold and each other, and an APB reset at a symbol start
  task automatic test_stops();
    logic [63:0] rdata;
    logic [63:0] value;
    logic        error;
    logic        done;
    logic [31:0] data;
    config_t     next;
    int          tone;

    bring_up(200.0, "stops");
    setup_tones(4, 12, 1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h4);

    // acknowledge timing in an idle block
    apb_cycles(20);
    for (int i = 0; i < 6; i++) begin
      check_stop_timing(CORE);
      check_stop_timing(FFT);
    end

    // earliest acknowledge with the block drained before the request
    for (int delay = 0; delay < 24; delay++) begin
      core_stop_around_reset(delay);
    end
    for (int low_edge = 1; low_edge < 4; low_edge++) begin
      for (int high_edge = low_edge + 1; high_edge < low_edge + 10; high_edge++) begin
        core_stop_raised_again(low_edge, high_edge);
      end
    end
    for (int i = 0; i < 4; i++) begin
      core_stop_begin(20000.0);
      core_stop_end(2000.0);
      raise_stop_checked(CORE, "core stop raised again after a release");
      core_stop_end(2000.0);
      fft_stop_begin(20000.0);
      fft_stop_end(2000.0);
      raise_stop_checked(FFT, "fft stop raised again after a release");
      fft_stop_end(2000.0);
    end

    // no tone word has issued since the last set, so only the stopped clock keeps this one waiting
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 2000.0, "configuration set before a core stop");
    core_stop_begin(20000.0);
    reg_write(REG_CONFIG, config_register(settings));
    wait_ns(2000.0);
    reg_expect(REG_STATUS, 32'h0000_0024, 32'h0000_0024, "config_pending with clk_core stopped");
    core_stop_end(2000.0);
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 2000.0, "configuration set after a core stop");

    // window access while clk_core is stopped
    traffic_start(2, 2);
    wait_ns(1500.0);
    core_stop_begin(20000.0);
    apb_cycles(4);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0016, "STATUS with clk_core stopped");
    tone = spare_tones[0];
    value = random_state();
    window_access(1'b1, 0, tone, value, rdata, error, done);
    if (!done || !error) begin
      fail("window write with clk_core stopped did not end with apb_pslverr");
    end
    window_access(1'b0, 0, tone, 64'h0, rdata, error, done);
    if (!done || !error) begin
      fail("window read with clk_core stopped did not end with apb_pslverr");
    end
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "window_error after an access during a stop");
    apb_cycles(2);
    if (irq !== 1'b1) begin
      fail("irq not raised by window_error");
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
    apb_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq still high after window_error was cleared");
    end
    wait_ns(1000.0);
    core_stop_end(2000.0);
    wait_ns(1000.0);
    window_check(0, tone, "bank untouched by a window write during a stop");

    // window access while a stop is requested, and a stop against an accepted access
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          window_access(1'b0, 1, traffic_tones[0], 64'h0, rdata, error, done);
          if (!done) begin
            fail("window read across a stop request never ended");
          end
        end
        begin
          apb_cycles(4 + i);
          core_stop_begin(20000.0);
        end
      join
      reg_write(REG_IRQ_STATUS, 32'h4);
      core_stop_end(2000.0);
    end

    // overlapping stops in both orders
    traffic_pause();
    fft_stop_begin(20000.0);
    core_stop_begin(20000.0);
    fft_stop_end(2000.0);
    traffic_on = 1'b1;
    wait_ns(1000.0);
    core_stop_end(2000.0);
    wait_ns(1000.0);
    core_stop_begin(20000.0);
    traffic_pause();
    fft_stop_begin(20000.0);
    core_stop_end(2000.0);
    wait_ns(500.0);
    fft_stop_end(2000.0);
    traffic_on = 1'b1;
    wait_ns(1000.0);

    // issue hold does not block either stop
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_ns(3000.0);
    core_stop_begin(30000.0);
    core_stop_end(2000.0);
    wait_ns(2000.0);
    traffic_pause();
    fft_stop_begin(30000.0);
    fft_stop_end(2000.0);
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);

    // stop requests withdrawn while their controllers drain
    traffic_start(2, 2);
    for (int i = 0; i < 3; i++) begin
      wait_ns(random_real(500.0, 1000.0));
      withdrawn_stop(CORE, random_real(50.0, 100.0));
      wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "path after a withdrawn core stop");
    end
    for (int i = 0; i < 3; i++) begin
      wait_ns(random_real(500.0, 1000.0));
      traffic_pause();
      withdrawn_stop(FFT, random_real(50.0, 100.0));
      traffic_on = 1'b1;
    end

    // force_bypass closes the engine path
    traffic_on = 1'b1;
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass");
    drain(20000.0, "force_bypass");
    bypass_expected = 1'b1;
    traffic_start(2, 2);
    wait_ns(3000.0);
    traffic_pause();
    bypass_expected = 1'b0;
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "force_bypass released");
    drain(20000.0, "force_bypass released");

    // APB reset around the symbol start that takes a new configuration set
    setup_tones_probe();
    for (int k = 0; k < 12; k++) begin
      next.tones_per_symbol = 341;
      next.lambda_shift = 1 + k % 10;
      next.smooth_shift = k % 8;
      reg_write(REG_CONFIG, config_register(next));
      apb_cycles(10);
      board.used_alternative = 1'b0;
      board.used_primary = 1'b0;
      settings = reset_config();
      fork
        for (int i = 0; i < traffic_tones.size(); i++) begin
          send_word(tone_word(sample12(), sample12(), 500 + i, 900, traffic_tones[i], 0, i == 0));
          board.allow_alternative(next);
        end
        begin
          fft_cycles(2);
          core_cycles(k * 2);
          pulse_reset(APB, minimum_reset(APB));
        end
      join
      drain(5000.0, "APB reset at a symbol start");
      if (board.used_alternative && board.used_primary) begin
        fail($sformatf("one symbol saw two configuration sets (APB reset %0d core cycles into it)", k));
      end
      for (int symbol = 0; symbol < 2; symbol++) begin
        board.used_alternative = 1'b0;
        for (int i = 0; i < traffic_tones.size(); i++) begin
          send_word(tone_word(sample12(), sample12(), 300 - i, -800, traffic_tones[i], 0, i == 0));
          if (symbol == 0) begin
            board.allow_alternative(next);
          end
        end
        drain(5000.0, "symbols after an APB reset");
      end
    end

    // core reset during a state clear restarts it
    ctrl_value[CTRL_CLEAR] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    ctrl_value[CTRL_CLEAR] = 1'b0;
    core_cycles(1500);
    pulse_reset(CORE, minimum_reset(CORE));
    wait_clear_done("clear after a core reset");
    for (int i = 0; i < traffic_tones.size(); i++) begin
      window_check(0, traffic_tones[i], "state cleared across a core reset");
    end
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic        done;
    logic [11:0] address;
    logic [31:0] value;
    logic [11:0] read_only[7] = '{REG_ID, REG_STATUS, REG_OVERFLOW_COUNT, REG_BYPASS_COUNT, REG_WINDOW_RDATA_LO,
                                 REG_WINDOW_RDATA_HI, REG_CAPABILITY};

    // reset values, with a read waiting from the first edge after rst_por_n
    fork
      power_on_reset(200.0);
      first_read_after_power_on();
    join
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    capability_register();
    reg_expect(REG_CTRL, 32'h100, 32'h0000_0103, "CTRL during the state clear");
    reg_expect(REG_CONFIG, config_register(reset_config()), 32'h0F0F_0FFF, "CONFIG reset value");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.clear_busy during the clear");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE reset value");
    reg_expect(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF, "OVERFLOW_COUNT reset value");
    reg_expect(REG_BYPASS_COUNT, 32'h0, 32'hFFFF, "BYPASS_COUNT reset value");
    reg_expect(REG_WINDOW_ADDR, 32'h0, 32'h0003_07FF, "WINDOW_ADDR reset value");
    reg_expect(REG_WINDOW_WDATA_LO, 32'h0, 32'hFFFF_FFFF, "WINDOW_WDATA_LO reset value");
    reg_expect(REG_WINDOW_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "WINDOW_WDATA_HI reset value");
    reg_expect(REG_WINDOW_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_LO reset value");
    reg_expect(REG_WINDOW_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_HI reset value");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    wait_clear_done("registers");
    reg_expect(REG_CTRL, 32'h0, 32'h0000_0103, "CTRL after the state clear");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h7, "clear_done");
    apb_cycles(2);
    if (irq !== 1'b1) begin
      fail("irq not raised by clear_done");
    end
    reg_expect(REG_STATUS, 32'h0000_0012, 32'h0000_007F, "STATUS when running");
    idle_bus_ignored();

    // read-write registers with strobes
    for (int i = 0; i < 24; i++) begin
      logic [31:0] old_value;
      logic [31:0] mask;
      logic [3:0]  strobe;
      case (i % 4)
        0: begin
          address = REG_WINDOW_ADDR;
          mask = 32'h0003_07FF;
        end
        1: begin
          address = REG_WINDOW_WDATA_LO;
          mask = 32'hFFFF_FFFF;
        end
        2: begin
          address = REG_WINDOW_WDATA_HI;
          mask = 32'hFFFF_FFFF;
        end
        default: begin
          address = REG_IRQ_ENABLE;
          mask = 32'h7;
        end
      endcase
      reg_read(address, old_value);
      value = $urandom();
      strobe = 4'($urandom());
      apb_access(1'b1, address, value, strobe, data, error, done);
      if (!done || error) begin
        fail($sformatf("write to %h failed", address));
      end
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          old_value[8 * b +: 8] = value[8 * b +: 8];
        end
      end
      reg_expect(address, old_value, mask, $sformatf("strobe %b", strobe));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      apb_access(1'b1, read_only[i], ~value, 4'hF, data, error, done);
      if (!done || error) begin
        fail($sformatf("write to read-only %h ended with an error", read_only[i]));
      end
      if (read_only[i] != REG_STATUS) begin
        reg_expect(read_only[i], value, 32'hFFFF_FFFF, "read-only register after a write");
      end
    end

    // unmapped offsets
    for (int i = 0; i < 24; i++) begin
      address = i < 8 ? 12'h03C + 12'(4 * i) : 12'($urandom_range(4095, 60)) & 12'hFFC;
      if (address < 12'h03C) begin
        address = 12'hFFC;
      end
      apb_access(i % 2 == 0, address, $urandom(), 4'hF, data, error, done);
      if (!done || !error) begin
        fail($sformatf("access to unmapped %h did not end with apb_pslverr", address));
      end
    end

    // CONFIG byte strobes and the lambda_shift range
    for (int i = 0; i < 16; i++) begin
      logic [31:0] old_value;
      logic [3:0]  strobe;
      reg_read(REG_CONFIG, old_value);
      value = $urandom();
      strobe = 4'($urandom());
      apb_access(1'b1, REG_CONFIG, value, strobe, data, error, done);
      if (!done || error) begin
        fail("write to CONFIG failed");
      end
      if (strobe[0]) begin
        old_value[7:0] = value[7:0];
      end
      if (strobe[1]) begin
        old_value[11:8] = value[11:8];
      end
      if (strobe[2] && value[19:16] >= 4'd1 && value[19:16] <= 4'd10) begin
        old_value[19:16] = value[19:16];
      end
      if (strobe[3]) begin
        old_value[26:24] = value[26:24];
      end
      reg_expect(REG_CONFIG, old_value, 32'h070F_0FFF, $sformatf("CONFIG after %h with strobe %b", value, strobe));
    end

    // CONFIG fields, set crossing and clear writes
    value = {4'h0, 4'h7, 4'h0, 4'hA, 4'h0, 12'h123};
    reg_write(REG_CONFIG, value);
    reg_expect(REG_CONFIG, value, 32'h0F0F_0FFF, "CONFIG");
    // no tone word has issued since the last set, so the core takes this one at once
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 2000.0, "config_pending with no symbol under way");
    settings.tones_per_symbol = 12'h123;
    settings.lambda_shift = 10;
    settings.smooth_shift = 7;
    traffic_lines.delete();
    traffic_tones.delete();
    traffic_lines.push_back(1);
    traffic_tones.push_back(12'h122);
    traffic_tones.push_back(12'h123);
    window_write(1, 12'h122, random_state());
    window_write(1, 12'h123, random_state());
    traffic_position = 0;
    traffic_start(2, 2);
    wait (traffic_sent >= 40);
    drain(5000.0, "CONFIG in effect");
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 2000.0, "config_pending after a symbol start");
    window_check(1, 12'h123, "tone at tones_per_symbol untouched");

    // clear_done and its interrupt enable
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_CTRL, 32'h100);
    reg_expect(REG_CTRL, 32'h100, 32'h100, "CTRL.clear while clearing");
    reg_write(REG_CTRL, 32'h100);
    reg_write(REG_CTRL, 32'h000);
    reg_expect(REG_CTRL, 32'h100, 32'h100, "CTRL.clear after writing 0");
    if (irq !== 1'b0) begin
      fail("irq high before clear_done");
    end
    wait_clear_done("clear written through CTRL");
    board.clear_state();
    apb_cycles(2);
    if (irq !== 1'b1) begin
      fail("irq not raised by clear_done");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    apb_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    window_check(1, 12'h122, "state after CTRL.clear");

    // counters follow force_bypass
    reg_read(REG_BYPASS_COUNT, value);
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass");
    bypass_expected = 1'b1;
    traffic_sent = 0;
    traffic_start(2, 5);
    wait (traffic_sent >= 100);
    drain(5000.0, "force_bypass words");
    bypass_expected = 1'b0;
    reg_expect(REG_BYPASS_COUNT, count_after(value, 100), 32'hFFFF, "BYPASS_COUNT after 100 forced words");
    reg_expect(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF, "OVERFLOW_COUNT unchanged by force_bypass");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "no overflow from force_bypass");
    ctrl_value = '0;
    reg_write(REG_CTRL, ctrl_value);

    // an APB reset clears the window read data, and a window write leaves it alone
    window_write(1, 12'h122, state_word(1'b1, 16'h1234, -16'h0567, 12'h89A, 9, 12345));
    window_check(1, 12'h122, "state before an APB reset");
    reg_expect(REG_WINDOW_RDATA_HI, board.state[1][12'h122][63:32], 32'hFFFF_FFFF, "WINDOW_RDATA_HI after a read");
    pulse_reset(APB, minimum_reset(APB));
    apb_cycles(4);
    reg_expect(REG_WINDOW_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_LO after an APB reset");
    reg_expect(REG_WINDOW_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_HI after an APB reset");
    reg_expect(REG_CAPABILITY, capability_expected(), 32'hFFFF_FFFF, "CAPABILITY after an APB reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an APB reset");
    window_write(1, 12'h121, state_word(1'b1, -16'h0ABC, 16'h0DEF, 12'h123, 17, 4321));
    reg_expect(REG_WINDOW_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_LO after a window write");
    reg_expect(REG_WINDOW_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "WINDOW_RDATA_HI after a window write");
    window_check(1, 12'h121, "state written after an APB reset");
    settings = reset_config();
  endtask

  // a build that sets MULT_COUNT must show it, else the reset value of the register table applies
  function automatic logic [31:0] capability_expected();
`ifdef RFC_MULT_COUNT
    return {16'h0, 8'(LINE_COUNT), 8'(`RFC_MULT_COUNT)};
`else
    return CAPABILITY_VALUE;
`endif
  endfunction

  // CAPABILITY at its offset, writes ignored without error, and its bytes not decoded alone
  task automatic capability_register();
    logic [31:0] data;
    logic        error;
    logic        done;
    logic [31:0] values[3] = '{32'hFFFF_FFFF, 32'h0, $urandom()};
    reg_expect(REG_CAPABILITY, capability_expected(), 32'hFFFF_FFFF, "CAPABILITY reset value");
    read_capability("registers");
    foreach (values[i]) begin
      apb_access(1'b1, REG_CAPABILITY, values[i], i == 2 ? 4'($urandom()) : 4'hF, data, error, done);
      if (!done || error) begin
        fail($sformatf("write of %h to CAPABILITY ended with an error or not at all", values[i]));
      end
      reg_expect(REG_CAPABILITY, capability_expected(), 32'hFFFF_FFFF, "CAPABILITY after a write");
    end
    for (int offset = 1; offset < 4; offset++) begin
      apb_access(offset % 2 == 1, REG_CAPABILITY + 12'(offset), 32'hFFFF_FFFF, 4'hF, data, error, done);
      if (!done || !error) begin
        fail($sformatf("access to %h inside CAPABILITY did not end with apb_pslverr", REG_CAPABILITY + 12'(offset)));
      end
    end
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID next to CAPABILITY");
  endtask

  // apb_pready first rises in the access cycle after the one that follows the clk_apb domain's release
  task automatic first_read_after_power_on();
    logic [31:0] data;
    logic        error;
    logic        done;
    logic        ready[8];
    wait (rst_por_n === 1'b1);
    fork
      apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error, done);
      for (int cycle = 0; cycle < 8; cycle++) begin
        @(posedge clk_apb);
        @(negedge clk_apb);
        ready[cycle] = apb_pready;
      end
    join
    for (int cycle = 0; cycle < 8; cycle++) begin
      if (ready[cycle] !== (cycle == 6)) begin
        fail($sformatf("apb_pready is %b in clk_apb cycle %0d after rst_por_n rose, expected %b", ready[cycle],
                       cycle + 1, cycle == 6));
      end
    end
    if (!done || error || data !== ID_VALUE) begin
      fail($sformatf("first read after power-on reset returned %h (done %0d, error %0d)", data, done, error));
    end
  endtask

  // writes shown on the bus with psel low change nothing
  task automatic idle_bus_ignored();
    logic [11:0] writable[8] = '{REG_CTRL, REG_CONFIG, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_WINDOW_ADDR,
                                 REG_WINDOW_WDATA_LO, REG_WINDOW_WDATA_HI, REG_WINDOW_CMD};
    logic [31:0] earlier[8];
    logic [31:0] status;
    foreach (writable[i]) begin
      earlier[i] = '0;
      if (writable[i] != REG_WINDOW_CMD) begin
        reg_read(writable[i], earlier[i]);
      end
    end
    while (apb_lock) begin
      @(posedge clk_apb);
    end
    apb_lock = 1'b1;
    foreach (writable[i]) begin
      u_apb.idle_write(writable[i], ~earlier[i] ^ 32'(i), 3);
    end
    apb_lock = 1'b0;
    foreach (writable[i]) begin
      if (writable[i] != REG_WINDOW_CMD) begin
        reg_expect(writable[i], earlier[i], 32'hFFFF_FFFF, "register after writes with psel low");
      end
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_WINDOW_BUSY] !== 1'b0 || status[STATUS_CONFIG_PENDING] !== 1'b0) begin
      fail($sformatf("STATUS %h after writes with psel low, window_busy and config_pending should be 0", status));
    end
  endtask

  // counters past 0xFFFF
  localparam int SATURATION_FORCED = 300;
  localparam int SATURATION_MARGIN = 16;
  localparam int SATURATION_MORE = 128;
  localparam int SATURATION_RISE = 64;
  localparam int SMALL_FORCED = 5;
  localparam int SMALL_OVERFLOWS = 4;
  localparam int INPUT_FIFO_WORDS = 512;
  localparam int COUNT_SLACK = 8;

  // A count read while words arrive may lag the words seen at tone_out by the synchronizer and the transfer, and may
  // lead them by the words between the input register and tone_out, so it is held to the events seen before and after
  // the read, COUNT_SLACK either way.
  task automatic count_in_traffic(input logic [11:0] address, input string name, input string events,
                                  input longint base, output logic [31:0] value);
    longint      seen;
    logic [31:0] low;
    logic [31:0] high;
    seen = bypass_seen - base;
    low = count_after(32'h0, seen > COUNT_SLACK ? seen - COUNT_SLACK : 0);
    reg_read(address, value);
    high = count_after(32'h0, bypass_seen - base + COUNT_SLACK);
    if ($isunknown(value) || value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("%s reads %h after %0d %s, expected %h", name, value, seen, events, low));
      end else begin
        fail($sformatf("%s reads %h after %0d %s, expected %h to %h", name, value, seen, events, low, high));
      end
    end
  endtask

  // A saturated count read from the first cycle after rst_apb_n: the register bank's copy is
  // cleared by that reset, so it reads 0 until the retained count has crossed again, within four
  // clk_apb cycles of the release, and 0xFFFF from then on.
  task automatic read_after_apb_reset(logic [11:0] address, string name);
    realtime released;
    realtime last_zero;
    logic [31:0] data;
    bit full_seen;
    released = $realtime;
    last_zero = -1.0;
    full_seen = 0;
    for (int read = 0; read < 6; read++) begin
      reg_read(address, data);
      if (data === 32'h0000_FFFF) begin
        full_seen = 1;
      end else if (data === 32'h0 && !full_seen) begin
        last_zero = $realtime;
      end else begin
        fail($sformatf("%s reads %h in read %0d after rst_apb_n at saturation, expected 0 then 0000ffff", name, data, read));
      end
    end
    if (!full_seen) begin
      fail($sformatf("%s reads 0 for 6 reads after rst_apb_n at saturation", name));
    end
    if (last_zero >= 0.0 && last_zero - released > 6.0 * apb_period) begin
      fail($sformatf("%s read 0 at %.1f ns after rst_apb_n, later than four clk_apb cycles and the read itself",
                     name, last_zero - released));
    end
    $display("saturation: %s after rst_apb_n, last 0 at %.1f ns, then 0000ffff", name,
             last_zero < 0.0 ? -1.0 : last_zero - released);
  endtask

  task automatic expect_counts(longint overflows, longint bypass_words, string what);
    reg_expect(REG_OVERFLOW_COUNT, count_after(32'h0, overflows), 32'hFFFF_FFFF, {"OVERFLOW_COUNT ", what});
    reg_expect(REG_BYPASS_COUNT, count_after(32'h0, bypass_words), 32'hFFFF_FFFF, {"BYPASS_COUNT ", what});
  endtask

  // force_bypass words at the highest rate
  task automatic forced_words(int count);
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b1;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b0, 5000.0, "force_bypass");
    bypass_expected = 1'b1;
    traffic_start(2, 2);
    traffic_limit = count;
    wait (traffic_sent == count);
    drain(5000.0, "force_bypass words");
    bypass_expected = 1'b0;
  endtask

  // issue hold keeps the input FIFO full with the engine path open, so every later word overflows
  task automatic hold_with_path_open();
    ctrl_value[CTRL_FORCE_BYPASS] = 1'b0;
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_PATH_OPEN, 1'b1, 5000.0, "path open under issue hold");
  endtask

  task automatic release_hold(longint engine_before, string what);
    ctrl_value[CTRL_ISSUE_HOLD] = 1'b0;
    reg_write(REG_CTRL, ctrl_value);
    drain(40000.0, what);
    if (engine_seen - engine_before != INPUT_FIFO_WORDS) begin
      fail($sformatf("%s: %0d engine words left the input FIFO, expected %0d", what, engine_seen - engine_before,
                     INPUT_FIFO_WORDS));
    end
  endtask

  task automatic test_saturation();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    longint      bypass_base;
    longint      overflow_base;
    longint      engine_before;
    longint      bypass_before;
    int          order[3] = '{CORE, FFT, APB};
    string       names[3] = '{"rst_core_n", "rst_fft_n", "rst_apb_n"};

    // ID is read last, so that a design of another revision fails on its counts
    power_on_reset(200.0);
    bypass_base = bypass_seen;
    read_capability("saturation");
    wait_clear_done("saturation state clear");
    setup_tones(4, 16, 1'b0);
    expect_counts(0, 0, "after power-on reset");

    // BYPASS_COUNT leads by the forced words
    forced_words(SATURATION_FORCED);
    expect_counts(0, bypass_seen - bypass_base, "after force_bypass words");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "no overflow from force_bypass");

    // BYPASS_COUNT holds 0xFFFF while OVERFLOW_COUNT still rises
    hold_with_path_open();
    overflow_base = bypass_seen;
    engine_before = engine_seen;
    traffic_start(2, 2);
    wait (bypass_seen - bypass_base >= COUNT_FULL + SATURATION_MARGIN);
    count_in_traffic(REG_BYPASS_COUNT, "BYPASS_COUNT", "bypass words", bypass_base, value);
    count_in_traffic(REG_OVERFLOW_COUNT, "OVERFLOW_COUNT", "overflows", overflow_base, first);
    fft_cycles(2 * SATURATION_RISE);
    count_in_traffic(REG_OVERFLOW_COUNT, "OVERFLOW_COUNT", "overflows", overflow_base, second);
    count_in_traffic(REG_BYPASS_COUNT, "BYPASS_COUNT", "bypass words", bypass_base, value);
    $display("saturation: BYPASS_COUNT %h, OVERFLOW_COUNT %h then %h", value, first, second);
    if (!(first < COUNT_FULL && second < COUNT_FULL && second > first)) begin
      fail($sformatf("OVERFLOW_COUNT read %h then %h while BYPASS_COUNT held ffff, expected it below ffff and rising",
                     first, second));
    end

    // both held, and still held after further overflows
    wait (bypass_seen - overflow_base >= COUNT_FULL + SATURATION_MARGIN);
    count_in_traffic(REG_OVERFLOW_COUNT, "OVERFLOW_COUNT", "overflows", overflow_base, value);
    count_in_traffic(REG_BYPASS_COUNT, "BYPASS_COUNT", "bypass words", bypass_base, value);
    traffic_limit = traffic_sent + SATURATION_MORE;
    wait (traffic_sent == traffic_limit);
    traffic_pause();
    apb_cycles(8);
    $display("saturation: %0d overflows, %0d bypass words", bypass_seen - overflow_base, bypass_seen - bypass_base);
    expect_counts(bypass_seen - overflow_base, bypass_seen - bypass_base, "after further overflows");

    // IRQ_STATUS.overflow is set again by an overflow past saturation
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS.overflow cleared at saturation");
    apb_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS.overflow was cleared");
    end
    bypass_before = bypass_seen;
    send_word(next_traffic_word());
    apb_cycles(12);
    if (bypass_seen != bypass_before + 1) begin
      fail($sformatf("%0d words took the bypass after one word into a full input FIFO", bypass_seen - bypass_before));
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.overflow from an overflow past saturation");
    if (irq !== 1'b1) begin
      fail("irq not raised by an overflow past saturation");
    end
    expect_counts(bypass_seen - overflow_base, bypass_seen - bypass_base, "after an overflow past saturation");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    release_hold(engine_before, "input FIFO after saturation");

    // each domain reset alone, in traffic, at its minimum length
    traffic_start(2, 2);
    order.shuffle();
    foreach (order[i]) begin
      wait_ns(random_real(500.0, 1500.0));
      pulse_reset(order[i], minimum_reset(order[i]));
      if (order[i] == APB) begin
        read_after_apb_reset(REG_OVERFLOW_COUNT, "OVERFLOW_COUNT");
        read_after_apb_reset(REG_BYPASS_COUNT, "BYPASS_COUNT");
      end
      apb_cycles(8);
      expect_counts(bypass_seen - overflow_base, bypass_seen - bypass_base, {"after ", names[order[i]]});
    end
    drain(20000.0, "domain resets at saturation");

    // rst_por_n clears both, and they count again from 0
    power_on_reset(80.0);
    bypass_base = bypass_seen;
    expect_counts(0, 0, "after power-on reset at saturation");
    wait_clear_done("state clear after power-on reset");
    forced_words(SMALL_FORCED);
    hold_with_path_open();
    overflow_base = bypass_seen;
    engine_before = engine_seen;
    traffic_start(2, 2);
    traffic_limit = INPUT_FIFO_WORDS + SMALL_OVERFLOWS;
    wait (traffic_sent == traffic_limit);
    traffic_pause();
    apb_cycles(8);
    if (bypass_seen - overflow_base != SMALL_OVERFLOWS) begin
      fail($sformatf("%0d of %0d words took the bypass into a full input FIFO, expected %0d", bypass_seen - overflow_base,
                     traffic_limit, SMALL_OVERFLOWS));
    end
    expect_counts(bypass_seen - overflow_base, bypass_seen - bypass_base, "after a few words from 0");
    release_hold(engine_before, "input FIFO after the count from 0");

    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  // Window accesses during a state clear, each met by a core reset at its minimum length. The reset falls from six
  // clk_core periods before the edge at which the WINDOW_CMD write takes effect to 10 ns after it, swept for reads
  // and for writes, so that the request reaches the core before, during and just after the core's reset.
  localparam int WINDOW_CLEAR_ATTEMPTS = 32;

  task automatic test_window_clear();
    logic [63:0] prior;
    logic [63:0] value;
    logic [63:0] rdata;
    logic [63:0] last_read;
    logic [31:0] data;
    logic        error;
    logic        done;
    bit          write;
    int          line;
    int          tone;
    real         lead;
    realtime     fall;
    realtime     finish;
    int          outcomes[2][2];
    string       kind;
    string       note;

    bring_up(200.0, "window_clear");
    outcomes = '{'{0, 0}, '{0, 0}};
    for (int i = 0; i < WINDOW_CLEAR_ATTEMPTS; i++) begin
      write = i % 2;
      kind = "read";
      if (write) begin
        kind = "write";
      end
      line = $urandom_range(3);
      tone = $urandom_range(2047);
      prior = random_state();
      do begin
        value = random_state();
      end while (value === prior);
      window_write(line, tone, prior);

      // clear, then the access partway through it
      reg_write(REG_IRQ_STATUS, 32'h6);
      ctrl_value[CTRL_CLEAR] = 1'b1;
      reg_write(REG_CTRL, ctrl_value);
      ctrl_value[CTRL_CLEAR] = 1'b0;
      wait_ns(random_real(2000.0, 10000.0));
      reg_write(REG_WINDOW_ADDR, {14'h0, 2'(line), 5'h0, 11'(tone)});
      reg_write(REG_WINDOW_WDATA_LO, value[31:0]);
      reg_write(REG_WINDOW_WDATA_HI, value[63:32]);
      if (!write) begin
        reg_read(REG_WINDOW_RDATA_LO, last_read[31:0]);
        reg_read(REG_WINDOW_RDATA_HI, last_read[63:32]);
      end

      // the WINDOW_CMD write takes effect at the fifth clk_apb edge from here
      lead = 6.0 * core_period - (6.0 * core_period + 10.0) * (real'(i / 2) + random_real(0.0, 1.0)) /
             real'(WINDOW_CLEAR_ATTEMPTS / 2);
      fork
        begin
          apb_cycles(3);
          #1;
          apb_access(1'b1, REG_WINDOW_CMD, {31'h0, write}, 4'hF, data, error, done);
          finish = $realtime;
        end
        begin
          @(posedge clk_apb);
          #(4.0 * apb_period - lead);
          fall = $realtime;
          pulse_reset(CORE, minimum_reset(CORE));
        end
      join
      lead = command_write_edge - fall;

      // An access that ends without error has waited for the clear handshake, which sets clear_done as the request
      // falls, before the sequencer may issue it.
      if (!done) begin
        fail($sformatf("attempt %0d: window %s during a clear, core reset %0.2f ns before its command, never ended",
                       i, kind, lead));
      end else begin
        reg_read(REG_IRQ_STATUS, data);
        if (!error && data[IRQ_CLEAR_DONE] !== 1'b1) begin
          fail($sformatf("attempt %0d: window %s of line %0d tone %0d ended without error %0.0f ns after its command, before the state clear had finished (core reset %0.2f ns before the command)",
                         i, kind, line, tone, finish - command_write_edge, lead));
        end
        if (data[IRQ_WINDOW_ERROR] !== error) begin
          fail($sformatf("IRQ_STATUS.window_error is %0d after a window %s that ended with error %0d",
                         data[IRQ_WINDOW_ERROR], kind, error));
        end
        reg_write(REG_IRQ_STATUS, 32'h4);
        if (!write) begin
          reg_read(REG_WINDOW_RDATA_LO, rdata[31:0]);
          reg_read(REG_WINDOW_RDATA_HI, rdata[63:32]);
          if (error && rdata !== last_read) begin
            fail($sformatf("window read that ended with apb_pslverr changed WINDOW_RDATA from %016h to %016h",
                           last_read, rdata));
          end else if (!error && rdata !== CLEARED_STATE) begin
            note = "";
            if (rdata === prior) begin
              note = ", the word from before the clear";
            end
            fail($sformatf("attempt %0d: window read of line %0d tone %0d during a clear returned %016h%s, expected the cleared word (core reset %0.2f ns before the command)",
                           i, line, tone, rdata, note, lead));
          end
        end
        outcomes[write][error]++;
      end

      // a write that ended without error lands after the clear and stays
      wait_clear_done($sformatf("clear after a window %s with a core reset", kind));
      if (write && done && !error) begin
        board.state[line][tone] = value;
      end
      window_check(line, tone, $sformatf("window %s during a clear, core reset %0.2f ns before the command, error %0d",
                                         kind, lead, error));
      send_word(tone_word(sample12(), sample12(), strong_sample(), strong_sample(), tone, line, 1'b0));
      drain(5000.0, "word after a window access during a clear");
    end
    $display("window_clear: reads %0d without error, %0d with error; writes %0d without error, %0d with error",
             outcomes[0][0], outcomes[0][1], outcomes[1][0], outcomes[1][1]);
  endtask

  // CONFIG written and taken, then an APB reset inside a symbol of flowing tone words, in every third case with a
  // core reset 95 to 130 ns before it. The stream stops inside that symbol, and one symbol 5 us later must take the
  // reset values and end their crossing.
  localparam int CONFIG_RESET_ATTEMPTS = 24;

  task automatic test_config_reset();
    config_t     written;
    config_t     reset_values;
    logic [31:0] data;
    bit          core_first;
    int          into;
    int          stop;
    int          first_word;
    int          tone;
    int          chosen[int];
    realtime     stopped;
    int          full_written;
    string       note;

    bring_up(200.0, "config_reset");
    reset_values = reset_config();

    // 16 enabled tones over four lines, all in range with the reset values only when CONFIG gives fewer tones
    traffic_lines.delete();
    traffic_tones.delete();
    for (int line = 0; line < 4; line++) begin
      traffic_lines.push_back(line);
    end
    while (traffic_tones.size() < 4) begin
      tone = $urandom_range(2047, 1024);
      if (!chosen.exists(tone)) begin
        chosen[tone] = 1;
        traffic_tones.push_back(tone);
      end
    end
    traffic_data = 2;
    full_written = 0;

    for (int i = 0; i < CONFIG_RESET_ATTEMPTS; i++) begin
      core_first = i % 3 == 2;
      note = "";
      if (core_first) begin
        note = ", core reset before it";
      end

      // weights far from zero, so that a word out of range under one set and in range under the other leaves
      // differently
      if (i == 0 || core_first) begin
        if (i != 0) begin
          foreach (traffic_tones[t]) begin
            foreach (traffic_lines[l]) begin
              window_check(traffic_lines[l], traffic_tones[t], "state before new weights");
            end
          end
        end
        foreach (traffic_tones[t]) begin
          foreach (traffic_lines[l]) begin
            window_write(traffic_lines[l], traffic_tones[t],
                         state_word(1'b1, strong_sample() * 8, strong_sample() * 8, $urandom_range(4095),
                                    $urandom_range(12), $urandom_range(16383)));
          end
        end
      end

      written.tones_per_symbol = !core_first && i % 4 == 0 ? 2048 : $urandom_range(1023, 1);
      do begin
        written.lambda_shift = $urandom_range(10, 1);
      end while (written.lambda_shift == reset_values.lambda_shift);
      do begin
        written.smooth_shift = $urandom_range(7);
      end while (written.smooth_shift == reset_values.smooth_shift);
      set_config(written);
      engine_expected = !core_first;
      traffic_start(2, 2);
      wait_status(STATUS_CONFIG_PENDING, 1'b0, 5000.0, "CONFIG taken at a symbol start");

      // reset inside the next symbol but one, which the stream leaves unfinished
      into = core_first ? $urandom_range(4, 1) : $urandom_range(7, 4);
      stop = $urandom_range(15, into + (core_first ? 11 : 7));
      first_word = (traffic_sent / 16 + 2) * 16;
      traffic_limit = first_word + stop;
      wait (traffic_sent == first_word + into);
      if (core_first) begin
        board.allow_alternative_all(reset_values);
        alternative_settings = reset_values;
        alternative_on = 1'b1;
        fork
          pulse_reset(CORE, minimum_reset(CORE));
        join_none
        wait_ns(random_real(95.0, 130.0));
      end
      pulse_reset(APB, random_real(4.0, 8.0) * apb_period);
      wait (traffic_sent == traffic_limit);
      traffic_pause();
      stopped = $realtime;
      alternative_on = 1'b0;

      // the reset values wait in the core for the next symbol start
      if (!core_first) begin
        reg_read(REG_STATUS, data);
        if (data[STATUS_CONFIG_PENDING] !== 1'b1) begin
          fail($sformatf("attempt %0d: config_pending reads 0 after an APB reset %0d words into a symbol, before the next symbol start",
                         i, into));
        end
      end
      reg_expect(REG_CONFIG, config_register(reset_values), 32'h0F0F_0FFF, "CONFIG after an APB reset");
      wait_ns(stopped + 5000.0 - $realtime);

      // one symbol under the reset values
      settings = reset_values;
      traffic_position = 0;
      traffic_start(2, 2);
      traffic_limit = 16;
      wait (traffic_sent == traffic_limit);
      drain(5000.0, "symbol after an APB reset");
      reg_read(REG_STATUS, data);
      if (data[STATUS_CONFIG_PENDING] !== 1'b0) begin
        fail($sformatf("attempt %0d: config_pending still reads 1 after the symbol that took the reset values (APB reset %0d words into a symbol cut at %0d words%s)",
                       i, into, stop, note));
      end
      full_written += written.tones_per_symbol == 2048;
    end
    engine_expected = 1'b0;
    traffic_data = 0;
    foreach (traffic_tones[t]) begin
      foreach (traffic_lines[l]) begin
        window_check(traffic_lines[l], traffic_tones[t], "state after APB resets");
      end
    end
    $display("config_reset: %0d APB resets, %0d with a core reset before them, %0d with 2048 tones written",
             CONFIG_RESET_ATTEMPTS, CONFIG_RESET_ATTEMPTS / 3, full_written);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stress": test_stress();
      "resets": test_resets();
      "crossing": test_crossing();
      "edges": test_edges();
      "symbols": test_symbols();
      "interlock": test_interlock();
      "conflicts": test_conflicts();
      "window": test_window();
      "stops": test_stops();
      "registers": test_registers();
      "saturation": test_saturation();
      "window_clear": test_window_clear();
      "config_reset": test_config_reset();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  function automatic real test_watchdog(string name);
    case (name)
      "stress": return 1500000.0;
      "saturation": return 2600000.0;
      "window_clear": return 2500000.0;
      default: return 1000000.0;
    endcase
  endfunction

  // comma-separated names or seeds
  function automatic void split_list(string text, ref string items[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // main
  // +test and +seed may list several tests and their seeds, which then run one after another in one run, each from
  // its own power-on reset.
  initial begin
    string tests[$];
    string seeds[$];
    string text;

    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    max_errors = 1;
    armed = 1'b0;
    clocks_ready = 1'b0;
    board = new();
    settings = reset_config();
    engine_expected = 1'b0;
    bypass_expected = 1'b0;
    latency_timed = 1'b0;
    fft_drop_window = 1'b0;
    capture_engine = 1'b0;
    capture_times.delete();
    outputs_seen = 0;
    engine_seen = 0;
    bypass_seen = 0;
    por_count = 0;
    apb_reset_count = 0;
    core_reset_count = 0;
    fft_reset_count = 0;
    reset_lock = 1'b0;
    apb_lock = 1'b0;
    ctrl_value = '0;
    mult_count = 0;
    traffic_on = 1'b0;
    traffic_gap_min = 2;
    traffic_gap_max = 2;
    traffic_position = 0;
    traffic_data = 0;
    traffic_sent = 0;
    traffic_limit = -1;
    alternative_on = 1'b0;
    force_word = 1'b0;
    direct_words.delete();
    traffic_lines.delete();
    traffic_tones.delete();
    spare_tones.delete();

    rst_por_n = 1'b0;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    rst_apb_n = 1'b1;
    core_stop_req = 1'b0;
    fft_stop_req = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", text)) begin
      text = "workload";
    end
    split_list(text, tests);
    if (!$value$plusargs("seed=%s", text)) begin
      text = "1";
    end
    split_list(text, seeds);
    test_name = tests[0];
    seed = seeds[0].atoi();
    void'($value$plusargs("max_errors=%d", max_errors));
    core_period = 11.764;
    void'($value$plusargs("period_ns=%f", core_period));
    fft_period = 14.153;
    apb_period = 20.0;
    void'($urandom(seed));
    core_phase = random_real(0.0, core_period);
    fft_phase = random_real(0.0, fft_period);
    apb_phase = random_real(0.0, apb_period);

    watchdog_ns = 0.0;
    foreach (tests[i]) begin
      watchdog_ns += test_watchdog(tests[i]);
    end
    if (seeds.size() != tests.size()) begin
      fail($sformatf("%0d tests and %0d seeds", tests.size(), seeds.size()));
    end

    begin
      string path;
      int    count;
      path = "tests/cases/update_vectors.txt";
      void'($value$plusargs("vectors=%s", path));
      count = check_vectors(path);
      if (count <= 0) begin
        fail("bench model does not match the reference vectors");
      end
      $display("bench model matches %0d reference vectors", count);
    end

    board.bypass_min_age = 1.5 * fft_period;
    $display("test %s seed %0d: clk_core %0.3f ns, clk_fft %0.3f ns, clk_apb %0.3f ns", test_name, seed, core_period,
             fft_period, apb_period);
    clocks_ready = 1'b1;

    foreach (tests[i]) begin
      if (i > 0) begin
        test_name = tests[i];
        seed = seeds[i].atoi();
        void'($urandom(seed));
        board = new();
        board.bypass_min_age = 1.5 * fft_period;
        engine_expected = 1'b0;
        bypass_expected = 1'b0;
        latency_timed = 1'b0;
        traffic_data = 0;
        $display("test %s seed %0d at %0.1f us", test_name, seed, $realtime / 1000.0);
      end
      run_test(test_name);

      drain(40000.0, "end of test");
`ifdef RFC_GATED_CLOCK_MONITOR
      if (i == tests.size() - 1) begin
        $display("gated clock pulses: clk_core %0d, clk_fft %0d", core_gate_pulses, fft_gate_pulses);
        if (core_gate_pulses == 0 || fft_gate_pulses == 0) begin
          fail("gated clock monitor saw no pulse");
        end
      end
`endif
      $display("test %s: %0d words sent, %0d through the engine, %0d bypassed, %0d dropped by fft resets, %0d updates",
               test_name, board.sent, board.engine_words, board.bypass_words, board.dropped, board.updates);
      if (board.pending.size() != 0) begin
        fail($sformatf("%0d words never delivered", board.pending.size()));
      end
    end
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d checks failed (test %s, seed %0d)", errors, test_name, seed);
      $error("bench check failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $error("watchdog");
    $finish;
  end

endmodule
