`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real FFT_PERIOD = 14.153;
  localparam real APB_PERIOD = 20.0;
  localparam real POR_MINIMUM = 80.0;
  localparam int  REPORT_LIMIT = 20;

  logic        clk_core;
  logic        clk_fft;
  logic        clk_apb;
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

  gowanda_rfc dut (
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

  int      seed;
  bit      checking;
  bit      traffic_on;
  longint  samples;
  int      unknowns;
  int      words_in;
  int      words_out;
  int      transfers;
  int      por_resets;
  int      core_resets;
  int      fft_resets;
  int      apb_resets;
  int      stop_failures;
  realtime check_start;

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(1000000)) / 1000000.0;
  endfunction

  // free-running clocks with random phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_core = 1'b0;
    clk_fft = 1'b0;
    clk_apb = 1'b0;
    fork
      begin
        #(random_real(0.0, CORE_PERIOD));
        forever begin
          clk_core = ~clk_core;
          #(CORE_PERIOD / 2.0);
        end
      end
      begin
        #(random_real(0.0, FFT_PERIOD));
        forever begin
          clk_fft = ~clk_fft;
          #(FFT_PERIOD / 2.0);
        end
      end
      begin
        #(random_real(0.0, APB_PERIOD));
        forever begin
          clk_apb = ~clk_apb;
          #(APB_PERIOD / 2.0);
        end
      end
    join_none
  end

  // outputs after reset: control and scan outputs always known, data known while its valid is known
  localparam int OUTPUTS = 9;
  string   output_names[OUTPUTS] = '{"tone_out_valid", "apb_pready", "apb_pslverr", "irq", "core_stop_ack",
                                     "fft_stop_ack", "scan_out", "tone_out_data", "apb_prdata"};
  int      output_unknowns[OUTPUTS];
  realtime output_last[OUTPUTS];

  task automatic sample(string clock);
    bit unknown[OUTPUTS];
    if (!checking) begin
      return;
    end
    samples++;
    unknown = '{$isunknown(tone_out_valid), $isunknown(apb_pready), $isunknown(apb_pslverr), $isunknown(irq),
                $isunknown(core_stop_ack), $isunknown(fft_stop_ack), $isunknown(scan_out),
                !$isunknown(tone_out_valid) && $isunknown(tone_out_data),
                !$isunknown(apb_pready) && $isunknown(apb_prdata)};
    if (unknown.or()) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("XCHECK FAIL: at %0.3f ns (falling %s): tone_out_valid %b apb_pready %b apb_pslverr %b irq %b core_stop_ack %b fft_stop_ack %b scan_out %b tone_out_data %h apb_prdata %h",
                 $realtime, clock, tone_out_valid, apb_pready, apb_pslverr, irq, core_stop_ack, fft_stop_ack,
                 scan_out, tone_out_data, apb_prdata);
      end
    end
    foreach (unknown[i]) begin
      if (unknown[i]) begin
        output_unknowns[i]++;
        output_last[i] = $realtime;
      end
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge clk_fft) sample("clk_fft");
  always @(negedge clk_apb) sample("clk_apb");

  always @(negedge clk_fft) begin
    words_out += checking && tone_out_valid === 1'b1;
  end

  // tone words at most every other clk_fft cycle
  initial begin
    tone_in_valid = 1'b0;
    tone_in_data = '0;
    forever begin
      @(posedge clk_fft);
      #1;
      if (traffic_on && tone_in_valid !== 1'b1 && $urandom_range(2) != 0) begin
        tone_in_valid = 1'b1;
        tone_in_data = {$urandom(), $urandom()};
        tone_in_data[63:59] = {2'b00, $urandom_range(1) == 0, 2'($urandom_range(3))};
        tone_in_data[58:48] = 11'($urandom_range(63));
        words_in++;
      end else begin
        tone_in_valid = 1'b0;
        tone_in_data = {$urandom(), $urandom()};
      end
    end
  end

  // register traffic, given up after a bounded wait
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(posedge clk_apb);
      #1;
      waits++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers++;
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    wait (traffic_on);
    forever begin
      case ($urandom_range(5))
        0: apb_transfer(1'b0, 12'h000, 32'h0);
        1: apb_transfer(1'b0, 12'h00C, 32'h0);
        2: apb_transfer(1'b0, 12'h010, 32'h0);
        3: apb_transfer(1'b1, 12'h014, 32'h7);
        4: apb_transfer(1'b0, 12'h018, 32'h0);
        default: apb_transfer(1'b0, 12'h004, 32'h0);
      endcase
      repeat ($urandom_range(8, 1)) @(posedge clk_apb);
    end
  end

  // resets at their minimum lengths, at random phases
  task automatic power_on_reset();
`ifndef XCHECK_SKIP_POWER_ON_RESET
    rst_por_n = 1'b0;
    por_resets++;
    #(POR_MINIMUM);
    rst_por_n = 1'b1;
`endif
  endtask

  task automatic domain_reset(int domain);
    #(random_real(0.0, APB_PERIOD));
    case (domain)
      0: begin
        rst_core_n = 1'b0;
        core_resets++;
        #(4.0 * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
      1: begin
        rst_fft_n = 1'b0;
        fft_resets++;
        #(4.0 * FFT_PERIOD);
        rst_fft_n = 1'b1;
      end
      default: begin
        rst_apb_n = 1'b0;
        apb_resets++;
        #(4.0 * APB_PERIOD);
        rst_apb_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    rst_por_n = 1'b1;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    rst_apb_n = 1'b1;
    core_stop_req = 1'b0;
    fft_stop_req = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    traffic_on = 1'b0;

    // every register starts unknown, with the clocks already running
    #(random_real(100.0, 200.0));
    power_on_reset();
    check_start = $realtime;
    checking = 1'b1;
    traffic_on = 1'b1;

    // state clear and traffic through the engine
    #(60000.0);

    // each domain reset alone, then all three together
    for (int domain = 0; domain < 3; domain++) begin
      domain_reset(domain);
      #(random_real(1000.0, 3000.0));
    end
    fork
      domain_reset(0);
      domain_reset(1);
      domain_reset(2);
    join
    #(random_real(1000.0, 3000.0));

    // a core stop and restart
    core_stop_req = 1'b1;
    stop_wait(1'b1);
    #(random_real(200.0, 600.0));
    core_stop_req = 1'b0;
    stop_wait(1'b0);
    #(random_real(1000.0, 2000.0));

    // power-on reset again in mid-traffic
    power_on_reset();
    #(random_real(3000.0, 5000.0));

    summary();
  end

  task automatic stop_wait(logic value);
    realtime start;
    start = $realtime;
    while (core_stop_ack !== value && $realtime - start < 20000.0) begin
      @(posedge clk_core);
    end
    if (core_stop_ack !== value) begin
      stop_failures++;
      $display("XCHECK FAIL: core_stop_ack is %b 20 us after core_stop_req went to %b", core_stop_ack, value);
    end
  endtask

  function automatic void summary();
    $display("xcheck seed %0d: %0d samples from %0.1f to %0.1f ns, %0d unknown", seed, samples, check_start,
             $realtime, unknowns);
    $display("xcheck resets: rst_por_n %0d, rst_core_n %0d, rst_fft_n %0d, rst_apb_n %0d", por_resets,
             core_resets, fft_resets, apb_resets);
    $display("xcheck traffic: %0d words in, %0d words out, %0d register transfers", words_in, words_out,
             transfers);
    foreach (output_names[i]) begin
      if (output_unknowns[i] != 0) begin
        $display("xcheck unknown %s: %0d samples, the last at %0.3f ns", output_names[i], output_unknowns[i],
                 output_last[i]);
      end
    end
    if (unknowns == 0 && stop_failures == 0 && por_resets == 2) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d stop handshakes not finished, %0d power-on resets", unknowns,
               stop_failures, por_resets);
    end
    $finish;
  endfunction

  initial begin
    #(200000.0);
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    summary();
  end

endmodule
