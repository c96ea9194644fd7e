`timescale 1ns/10fs

// one domain's reset against the plan's edge counts, cycle by cycle and between edges
module reset_monitor #(
  parameter string NAME = "core"
) (
  input logic clk,
  input logic rst_por_n,
  input logic port_n,
  input logic domain_rst_n
);

  int       edges = 0;
  logic [2:0] samples = '0;
  realtime  last_edge = -1.0;
  realtime  last_por_fall = 0.0;
  int       checks = 0;
  int       errors = 0;

  // the reset is released just after the fifth edge after rst_por_n rises, and follows its
  // port three edges late
  function automatic logic expected();
    return edges >= 5 && samples[2];
  endfunction

  always @(posedge clk) begin
    last_edge = $realtime;
    if (rst_por_n) begin
      edges++;
      samples = {samples[1:0], port_n};
    end
  end

  always @(negedge rst_por_n) begin
    edges = 0;
    samples = '0;
    last_por_fall = $realtime;
    #0.1;
    checks++;
    if (domain_rst_n !== 1'b0) begin
      errors++;
      $error("%s: domain reset %b 0.1 ns after rst_por_n fell", NAME, domain_rst_n);
    end
  end

  always @(negedge clk) begin
    checks++;
    if (domain_rst_n !== expected()) begin
      errors++;
      $error("%s: domain reset %b at %0d edges after rst_por_n rose, expected %b", NAME, domain_rst_n,
             edges, expected());
    end
  end

  always @(domain_rst_n) begin
    if ($realtime > 0.0 && $realtime != last_edge && $realtime != last_por_fall) begin
      errors++;
      $error("%s: domain reset changed to %b between clock edges", NAME, domain_rst_n);
    end
  end

endmodule

// rfc_clkrst power-on and domain resets: power-up before the clocks start, rst_por_n pulses
// while every clock runs and while every clock is stopped, and each domain port pulsed alone,
// all at random phases
module clkrst_reset_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real FFT_PERIOD = 14.153;
  localparam real APB_PERIOD = 20.0;
  localparam int ROUNDS = 20;

  int unsigned rnd_state = 32'h2468_ace1;
  function automatic int unsigned rnd_range(int unsigned lo, int unsigned hi);
    rnd_state = rnd_state ^ (rnd_state << 13);
    rnd_state = rnd_state ^ (rnd_state >> 17);
    rnd_state = rnd_state ^ (rnd_state << 5);
    return lo + (rnd_state % (hi - lo + 1));
  endfunction

  logic clk_core = 1'b0;
  logic clk_fft = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_por_n = 1'bx;
  logic rst_core_n = 1'b1;
  logic rst_fft_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic scan_en = 1'b0;
  logic core_stop_req = 1'b0;
  logic fft_stop_req = 1'b0;
  logic in_empty_core = 1'b1;
  logic out_empty_core = 1'b1;
  logic seq_idle = 1'b1;
  logic input_busy_fft = 1'b0;
  logic in_write_busy_fft = 1'b0;
  logic in_empty_fft = 1'b1;
  logic out_empty_fft = 1'b1;
  logic tone_out_valid = 1'b0;
  logic force_bypass = 1'b0;
  logic win_req = 1'b0;
  logic win_write = 1'b0;
  logic win_done = 1'b0;
  logic [63:0] win_done_rdata = '0;

  logic gclk_core, gclk_fft;
  logic core_por_n, fft_por_n, apb_por_n, core_rst_n, fft_rst_n, apb_rst_n;
  logic core_stop_ack, fft_stop_ack, stop_pending_core, core_accepting, path_open;
  logic win_go, win_ack, win_err;
  logic [63:0] win_rdata;

  // the PLLs' outputs, which may be stopped
  logic clocks_run = 1'b0;

  always #(CORE_PERIOD / 2.0) if (clocks_run) clk_core = ~clk_core;
  always #(FFT_PERIOD / 2.0) if (clocks_run) clk_fft = ~clk_fft;
  always #(APB_PERIOD / 2.0) if (clocks_run) clk_apb = ~clk_apb;

  rfc_clkrst u_clkrst (.*);

  reset_monitor #(.NAME("core")) u_core_monitor (
    .clk(clk_core), .rst_por_n(rst_por_n), .port_n(rst_core_n), .domain_rst_n(core_rst_n));
  reset_monitor #(.NAME("fft")) u_fft_monitor (
    .clk(clk_fft), .rst_por_n(rst_por_n), .port_n(rst_fft_n), .domain_rst_n(fft_rst_n));
  reset_monitor #(.NAME("apb")) u_apb_monitor (
    .clk(clk_apb), .rst_por_n(rst_por_n), .port_n(rst_apb_n), .domain_rst_n(apb_rst_n));

  // Every change lands a quarter picosecond past the picosecond grid, where no clock edge falls,
  // so that no reset change races an edge.
  task automatic wait_phase(int unsigned low_ns, int unsigned high_ns);
    realtime target;
    target = $floor(($realtime + real'(rnd_range(low_ns * 1000, high_ns * 1000)) / 1000.0) * 1000.0) / 1000.0
             + 0.00025;
    #(target - $realtime);
  endtask

  int counts[5];
  int checks;
  int errors;

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      rnd_state = rnd_state ^ seed;
    end

    // power-up with every flop unknown and no clock until after rst_por_n has risen
    // The reset leaves its unknown power-up level at a small time, so that the flops see a
    // falling edge.
    #0.1;
    rst_por_n = 1'b0;
    wait_phase(20, 60);
    rst_por_n = 1'b1;
    wait_phase(10, 300);
    clocks_run = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      int kind = round % 5;
      wait_phase(300, 900);
      counts[kind]++;
      case (kind)
        0: begin
          rst_por_n = 1'b0;
          wait_phase(80, 200);
          rst_por_n = 1'b1;
        end
        1: begin
          clocks_run = 1'b0;
          wait_phase(20, 100);
          rst_por_n = 1'b0;
          wait_phase(20, 100);
          rst_por_n = 1'b1;
          wait_phase(10, 300);
          clocks_run = 1'b1;
        end
        2: begin
          rst_core_n = 1'b0;
          wait_phase(48, 150);
          rst_core_n = 1'b1;
        end
        3: begin
          rst_fft_n = 1'b0;
          wait_phase(57, 150);
          rst_fft_n = 1'b1;
        end
        default: begin
          rst_apb_n = 1'b0;
          wait_phase(80, 200);
          rst_apb_n = 1'b1;
        end
      endcase
    end
    wait_phase(300, 400);

    checks = u_core_monitor.checks + u_fft_monitor.checks + u_apb_monitor.checks;
    errors = u_core_monitor.errors + u_fft_monitor.errors + u_apb_monitor.errors;
    $display("clkrst_reset: %0d rst_por_n pulses with running and %0d with stopped clocks, %0d core, %0d fft and %0d apb port pulses, %0d checks, %0d errors",
             counts[0], counts[1], counts[2], counts[3], counts[4], checks, errors);
    if (errors == 0 && checks > 1000) begin
      $display("CLKRST RESET PASS");
    end else begin
      $display("CLKRST RESET FAIL");
    end
    $finish;
  end

endmodule
