`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 40.0;

  logic        scan_clk;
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
    .clk_core       (scan_clk),
    .clk_fft        (scan_clk),
    .clk_apb        (scan_clk),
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

  int   recorded[CHAINS];
  logic sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];
  int   cycles;
  int   seed;
  int   failures;

  // first delay at which every later output bit equals the bit sent that many edges before
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < cycles - MARGIN; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        match = seen[chain][t] === sent[chain][t - delay];
      end
      if (match) begin
        return delay + 1;
      end
    end
    return 0;
  endfunction

  // shift mode: one scan clock on every clock pin, resets inactive, functional inputs quiet
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b1;
    rst_por_n = 1'b1;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    rst_apb_n = 1'b1;
    core_stop_req = 1'b0;
    fft_stop_req = 1'b0;
    tone_in_valid = 1'b0;
    tone_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_in = '0;
    failures = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), recorded[chain]) || recorded[chain] < 1) begin
        $display("SCAN FAIL: no recorded length for chain %0d", chain);
        $finish;
      end
      cycles = recorded[chain] + MARGIN > cycles ? recorded[chain] + MARGIN : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // new bits go in at the falling edge, and the output is read just before it
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = $urandom_range(1);
        scan_in[chain] = sent[chain][t];
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length == 0) begin
        failures++;
        $display("chain %0d: broken, no delay brings scan_in[%0d] to scan_out[%0d], recorded %0d",
                 chain, chain, chain, recorded[chain]);
      end else begin
        failures += length != recorded[chain];
        $display("chain %0d: measured %0d, recorded %0d%s", chain, length, recorded[chain],
                 length == recorded[chain] ? "" : ", wrong length");
      end
    end
    $display("shifted %0d cycles of %0.1f ns, seed %0d", cycles, SCAN_PERIOD, seed);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
