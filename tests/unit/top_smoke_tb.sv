`timescale 1ns/1ps

// whole block after power-up: clear, window write and read, then words through the engine
// Every tone but one is disabled after the clear, so those words must leave with d and a zero estimate.
module top_smoke_tb;

  localparam int WORDS = 300;

  logic clk_core = 1'b0;
  logic clk_fft = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fft_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic core_stop_req = 1'b0;
  logic core_stop_ack;
  logic fft_stop_req = 1'b0;
  logic fft_stop_ack;
  logic tone_in_valid = 1'b0;
  logic [63:0] tone_in_data = '0;
  logic tone_out_valid;
  logic [63:0] tone_out_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int errors = 0;
  bit ports_judged = 1'b0;

  always #5.882 clk_core = ~clk_core;
  always #7.0765 clk_fft = ~clk_fft;
  always #10 clk_apb = ~clk_apb;

  gowanda_rfc u_dut (.*);

  function automatic void fail(string what);
    errors++;
    if (errors < 20) begin
      $display("top_smoke_tb %0t: %s", $time, what);
    end
  endfunction

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata, output bit err);
    int n;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    n = 0;
    while (1) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        break;
      end
      n++;
      if (n > 5000) begin
        fail($sformatf("apb transfer to %h never ended", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // words sent and received
  logic [63:0] sent [WORDS];
  int sent_count = 0;
  int received = 0;
  logic [63:0] state_word;

  always @(posedge clk_fft) begin
    if (ports_judged && tone_out_valid !== 1'b0 && tone_out_valid !== 1'b1) begin
      fail($sformatf("tone_out_valid %b", tone_out_valid));
    end
    if (ports_judged && tone_out_valid === 1'b1 && received >= sent_count) begin
      fail($sformatf("word %0d out with %0d words in", received, sent_count));
      received++;
    end else if (ports_judged && tone_out_valid === 1'b1) begin
      logic [63:0] in_word;
      logic [63:0] out_word;
      in_word = sent[received];
      out_word = tone_out_data;
      if (out_word[58:48] !== in_word[58:48] || out_word[60:59] !== in_word[60:59] || out_word[62] !== in_word[61]) begin
        fail($sformatf("word %0d: tone, line or symbol start differ", received));
      end
      if (out_word[61] !== 1'b1) begin
        fail($sformatf("word %0d: not corrected", received));
      end
      if (!(in_word[60:59] == 2'd1 && in_word[58:48] == 11'd3)) begin
        if (out_word[23:0] !== in_word[23:0] || out_word[47:24] !== 24'd0) begin
          fail($sformatf("word %0d: disabled tone changed", received));
        end
      end
      received++;
    end
  end

  initial begin
    logic [31:0] rdata;
    bit err;
    int n;

    // A register whose reset is low from the start sees no reset edge in a two-state simulation
    // and clears only at its first clock edge, so the ports are judged once rst_por_n has been
    // low for its minimum of four edges of every clock.
    fork
      repeat (4) @(posedge clk_core);
      repeat (4) @(posedge clk_fft);
      repeat (4) @(posedge clk_apb);
    join
    ports_judged = 1'b1;
    #30;
    rst_por_n = 1'b1;

    // power-up clear
    n = 0;
    do begin
      apb(0, 12'h004, 0, rdata, err);
      n++;
    end while (rdata[8] && n < 2000);
    if (rdata[8]) begin
      fail("state clear never finished");
    end
    apb(0, 12'h000, 0, rdata, err);
    if (rdata != 32'h5246_4302) begin
      fail("ID");
    end

    // window write of one enabled tone, then read back
    state_word = 64'h8000_0000_0000_1000;
    apb(1, 12'h020, 32'h0001_0003, rdata, err);
    apb(1, 12'h024, state_word[31:0], rdata, err);
    apb(1, 12'h028, state_word[63:32], rdata, err);
    apb(1, 12'h02C, 32'h1, rdata, err);
    if (err) begin
      fail("window write error");
    end
    apb(1, 12'h02C, 32'h0, rdata, err);
    apb(0, 12'h030, 0, rdata, err);
    if (rdata != state_word[31:0]) begin
      fail("window read low word");
    end
    apb(0, 12'h034, 0, rdata, err);
    if (rdata != state_word[63:32]) begin
      fail("window read high word");
    end

    // engine path open
    n = 0;
    do begin
      apb(0, 12'h00C, 0, rdata, err);
      n++;
    end while (!rdata[4] && n < 200);
    if (!rdata[4]) begin
      fail("engine path never opened");
    end

    // words at the fastest rate
    for (int k = 0; k < WORDS; k++) begin
      logic [63:0] w;
      @(posedge clk_fft);
      #1;
      w = {$urandom(), $urandom()};
      w[58:48] = (k % 16 == 5) ? 11'd3 : 11'($urandom_range(0, 63));
      w[60:59] = 2'($urandom_range(0, 3));
      w[61] = (k % 8) == 0;
      w[63:62] = 2'd0;
      sent[k] = w;
      sent_count = k + 1;
      tone_in_data = w;
      tone_in_valid = 1'b1;
      @(posedge clk_fft);
      #1;
      tone_in_valid = 1'b0;
    end
    n = 0;
    while (received < WORDS && n < 4000) begin
      @(posedge clk_fft);
      n++;
    end
    repeat (20) @(posedge clk_fft);
    if (received != WORDS) begin
      fail($sformatf("%0d words sent, %0d received", WORDS, received));
    end
    apb(0, 12'h01C, 0, rdata, err);
    if (rdata != 0) begin
      fail("words took the bypass");
    end

    // the updated tone has a new state
    apb(1, 12'h02C, 32'h0, rdata, err);
    apb(0, 12'h030, 0, rdata, err);
    $display("top_smoke_tb: %0d words, state of line 1 tone 3 low word %h", received, rdata);

    if (errors == 0) begin
      $display("TOP SMOKE PASS");
    end else begin
      $display("TOP SMOKE FAIL %0d errors", errors);
      $error("top smoke test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TOP SMOKE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
