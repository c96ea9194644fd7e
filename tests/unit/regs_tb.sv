`timescale 1ns/1ps

// register bank on its own, with the core side of each handshake modelled on a core clock, and a
// second build at MULT_COUNT 8 on the same bus that must answer alike but for CAPABILITY
module regs_tb;

  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_por_n = 1'b0;
  int   errors = 0;
  int   seed;

  always #10 clk_apb = ~clk_apb;
  always #6 clk_core = ~clk_core;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        force_bypass;
  logic        issue_hold;
  logic        cfg_req;
  logic [11:0] cfg_tones_per_symbol;
  logic [3:0]  cfg_lambda_shift;
  logic [2:0]  cfg_smooth_shift;
  logic        cfg_ack = 1'b0;
  logic        cfg_need = 1'b1;
  logic        clear_req;
  logic        clear_ack = 1'b0;
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_line;
  logic [10:0] win_tone;
  logic [63:0] win_wdata;
  logic        win_ack = 1'b0;
  logic        win_err = 1'b0;
  logic [63:0] win_rdata = '0;
  logic        core_accepting = 1'b0;
  logic        core_stop_ack = 1'b0;
  logic        fft_stop_ack = 1'b0;
  logic        path_open = 1'b0;
  logic [15:0] overflow_count_gray = '0;
  logic [15:0] bypass_count_gray = '0;
  logic        overflow_toggle = 1'b0;

  rfc_regs #(
    .MULT_COUNT (12)
  ) u_dut (.*);

  // build at MULT_COUNT 8
  localparam logic [11:0] ADDR_CAPABILITY = 12'h038;
  localparam logic [31:0] CAPABILITY_12 = 32'h0000_040C;
  localparam logic [31:0] CAPABILITY_8 = 32'h0000_0408;

  logic [31:0] apb_prdata_8;
  logic        apb_pready_8;
  logic        apb_pslverr_8;

  rfc_regs #(
    .MULT_COUNT (8)
  ) u_dut_8 (
    .apb_prdata           (apb_prdata_8),
    .apb_pready           (apb_pready_8),
    .apb_pslverr          (apb_pslverr_8),
    .irq                  (),
    .force_bypass         (),
    .issue_hold           (),
    .cfg_req              (),
    .cfg_tones_per_symbol (),
    .cfg_lambda_shift     (),
    .cfg_smooth_shift     (),
    .clear_req            (),
    .win_req              (),
    .win_write            (),
    .win_line             (),
    .win_tone             (),
    .win_wdata            (),
    .*
  );

  function automatic void fail(string what);
    errors++;
    if (errors < 30) begin
      $display("regs_tb %0t: %s", $time, what);
    end
  endfunction

  // apb master
  int wait_states;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [31:0] rdata, output bit err);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? strb : 4'b0000;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    wait_states = 0;
    while (1) begin
      @(posedge clk_apb);
      if (apb_pready) begin
        break;
      end
      wait_states++;
      if (wait_states > 2000) begin
        fail("transfer never ended");
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    check_build_8(write, addr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // the MULT_COUNT 8 build at the end of a transfer
  task automatic check_build_8(input bit write, input logic [11:0] addr);
    logic [31:0] expect_value;
    expect_value = (!write && addr == ADDR_CAPABILITY) ? CAPABILITY_8 : apb_prdata;
    if (apb_pready_8 !== apb_pready || apb_pslverr_8 !== apb_pslverr) begin
      fail($sformatf("MULT_COUNT 8 build at %h: pready %b pslverr %b", addr, apb_pready_8, apb_pslverr_8));
    end
    if (apb_prdata_8 !== expect_value) begin
      fail($sformatf("MULT_COUNT 8 build at %h: %h, expected %h", addr, apb_prdata_8, expect_value));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF, input bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    apb_transfer(1, addr, data, strb, rdata, err);
    if (err != expect_err) begin
      fail($sformatf("write %h: pslverr %0d", addr, err));
    end
    if (rdata != 32'd0) begin
      fail($sformatf("write %h: prdata not zero", addr));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expect_value, input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    apb_transfer(0, addr, 32'd0, 4'h0, rdata, err);
    if (err != expect_err) begin
      fail($sformatf("read %h: pslverr %0d", addr, err));
    end
    if (wait_states != 0) begin
      fail($sformatf("read %h: %0d wait states", addr, wait_states));
    end
    if ((rdata & mask) !== (expect_value & mask)) begin
      fail($sformatf("read %h: %h, expected %h", addr, rdata, expect_value));
    end
  endtask

  // core side of the configuration handshake
  logic [11:0] core_tps = '0;
  logic [3:0]  core_lambda = '0;
  logic [2:0]  core_smooth = '0;
  int          cfg_takes = 0;
  int          cfg_delay = 3;
  logic        cfg_req_seen;

  always @(posedge clk_core) begin
    cfg_req_seen <= cfg_req;
    if (cfg_req_seen && !cfg_ack) begin
      if (cfg_delay == 0) begin
        cfg_ack <= 1'b1;
        cfg_need <= 1'b0;
        core_tps <= cfg_tones_per_symbol;
        core_lambda <= cfg_lambda_shift;
        core_smooth <= cfg_smooth_shift;
        cfg_takes++;
        cfg_delay = 3;
      end else begin
        cfg_delay--;
      end
    end else if (!cfg_req_seen && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // configuration holding registers stay put while the request is up
  logic [18:0] cfg_held;

  always @(posedge clk_core) begin
    if (cfg_req && cfg_req_seen && cfg_held !== {cfg_tones_per_symbol, cfg_lambda_shift, cfg_smooth_shift}) begin
      fail("configuration changed under its request");
    end
    cfg_held <= {cfg_tones_per_symbol, cfg_lambda_shift, cfg_smooth_shift};
  end

  // core side of the state clear
  int release_latency = 0;
  int clear_delay = 0;
  int clear_release = 0;
  int clears = 0;
  logic clear_req_seen;

  always @(posedge clk_core) begin
    clear_req_seen <= clear_req;
    if (clear_req_seen && !clear_ack) begin
      if (clear_delay == 40) begin
        clear_ack <= 1'b1;
        clears++;
        clear_delay = 0;
      end else begin
        clear_delay++;
      end
    end else if (!clear_req_seen && clear_ack) begin
      if (clear_release >= release_latency) begin
        clear_release = 0;
        clear_ack <= 1'b0;
      end else begin
        clear_release++;
      end
    end
  end

  // four-phase rule: no request rises while its acknowledge is still up
  logic cfg_req_last = 1'b0;
  logic clear_req_last = 1'b0;
  logic win_req_last = 1'b0;

  always @(posedge clk_core) begin
    if (cfg_req && !cfg_req_last && cfg_ack) begin
      fail("cfg_req rose under cfg_ack");
    end
    if (clear_req && !clear_req_last && clear_ack) begin
      fail("clear_req rose under clear_ack");
    end
    if (win_req && !win_req_last && win_ack) begin
      fail("win_req rose under win_ack");
    end
    cfg_req_last <= cfg_req;
    clear_req_last <= clear_req;
    win_req_last <= win_req;
  end

  // window responder
  logic        win_req_seen;
  logic [63:0] bank_word [4][2048];
  int          window_delay = 0;
  int          window_latency = 10;
  int          window_release = 0;
  bit          window_fail = 0;
  int          windows = 0;
  logic [77:0] win_held;

  always @(posedge clk_core) begin
    win_req_seen <= win_req;
    if (win_req && win_req_seen && win_held !== {win_write, win_line, win_tone, win_wdata}) begin
      fail("window holding registers changed under the request");
    end
    win_held <= {win_write, win_line, win_tone, win_wdata};
    if (win_req_seen && !win_ack) begin
      if (window_delay >= window_latency) begin
        window_delay = 0;
        windows++;
        win_ack <= 1'b1;
        win_err <= window_fail;
        if (!window_fail) begin
          if (win_write) begin
            bank_word[win_line][win_tone] = win_wdata;
          end else begin
            win_rdata <= bank_word[win_line][win_tone];
          end
        end
      end else begin
        window_delay++;
      end
    end else if (!win_req_seen && win_ack) begin
      if (window_release >= release_latency) begin
        window_release = 0;
        win_ack <= 1'b0;
        win_err <= 1'b0;
      end else begin
        window_release++;
      end
    end
  end

  // gray coded counters from the fft side
  int overflow_value = 0;
  int bypass_value = 0;

  task automatic bump_counters(input int overflow_steps, input int bypass_steps);
    for (int n = 0; n < overflow_steps || n < bypass_steps; n++) begin
      @(posedge clk_core);
      if (n < overflow_steps) begin
        overflow_value = (overflow_value + 1) % 65536;
        overflow_count_gray = 16'(overflow_value ^ (overflow_value >> 1));
        overflow_toggle = !overflow_toggle;
      end
      if (n < bypass_steps) begin
        bypass_value = (bypass_value + 1) % 65536;
        bypass_count_gray = 16'(bypass_value ^ (bypass_value >> 1));
      end
    end
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge clk_apb);
    #1;
    apb_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_apb);
      #1;
      if (apb_pready || apb_prdata != 0 || apb_pslverr) begin
        fail("port register active in reset");
      end
    end
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_cfg_idle();
    int n;
    int quiet;
    n = 0;
    quiet = 0;
    while (quiet < 8 && n < 2000) begin
      @(posedge clk_apb);
      n++;
      if (cfg_req || cfg_ack) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (n >= 2000) begin
      fail("configuration handshake never went idle");
    end
  endtask

  initial begin
    logic [31:0] rdata;
    bit err;
    int takes;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(posedge clk_apb);
    #1;
    apb_por_n = 1'b1;
    apb_rst_n = 1'b1;

    // reset values; the clear and the first set are under way
    check_reg(12'h000, 32'h5246_4302);
    check_reg(12'h004, 32'h0000_0100);
    check_reg(12'h008, 32'h0405_0800);
    check_reg(12'h00C, 32'h0000_0001, 32'h0000_0041);
    check_reg(12'h010, 32'h0);
    check_reg(12'h014, 32'h0);
    check_reg(12'h018, 32'h0);
    check_reg(12'h01C, 32'h0);
    check_reg(12'h020, 32'h0);
    check_reg(12'h024, 32'h0);
    check_reg(12'h028, 32'h0);
    check_reg(12'h02C, 32'h0);
    check_reg(12'h030, 32'h0);
    check_reg(12'h034, 32'h0);
    check_reg(ADDR_CAPABILITY, CAPABILITY_12);

    // unmapped and misaligned offsets
    check_reg(12'h03C, 32'h0, 32'hFFFF_FFFF, 1);
    check_reg(12'hFFC, 32'h0, 32'hFFFF_FFFF, 1);
    check_reg(12'h001, 32'h0, 32'hFFFF_FFFF, 1);
    write_reg(12'h040, 32'hFFFF_FFFF, 4'hF, 1);

    // clear finishes, clear_done in IRQ_STATUS
    wait_cfg_idle();
    repeat (60) @(posedge clk_apb);
    check_reg(12'h004, 32'h0000_0000);
    check_reg(12'h010, 32'h0000_0002);
    if (clears != 1) begin
      fail("power-up clear not seen once");
    end
    if (core_tps != 12'd2048 || core_lambda != 4'd5 || core_smooth != 3'd4) begin
      fail("reset configuration not sent");
    end
    check_reg(12'h00C, 32'h0000_0000, 32'h0000_0061);

    // read-only registers ignore writes without error
    write_reg(12'h000, 32'h1234_5678);
    check_reg(12'h000, 32'h5246_4302);
    write_reg(12'h00C, 32'hFFFF_FFFF);
    write_reg(12'h018, 32'hFFFF_FFFF);
    check_reg(12'h018, 32'h0);
    write_reg(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    write_reg(ADDR_CAPABILITY, 32'h0000_0000, 4'b0011);
    check_reg(ADDR_CAPABILITY, CAPABILITY_12);

    // byte strobes
    write_reg(12'h024, 32'hA1B2_C3D4);
    write_reg(12'h024, 32'hFFFF_FFFF, 4'b0101);
    check_reg(12'h024, 32'hA1FF_C3FF);
    write_reg(12'h028, 32'h0000_0000, 4'b0000);
    write_reg(12'h020, 32'h0003_07FF, 4'b0011);
    check_reg(12'h020, 32'h0000_07FF);
    write_reg(12'h020, 32'h0002_0000, 4'b0100);
    check_reg(12'h020, 32'h0002_07FF);

    // configuration write crosses once, whole
    takes = cfg_takes;
    write_reg(12'h008, 32'h0703_0010);
    check_reg(12'h008, 32'h0703_0010);
    wait_cfg_idle();
    if (cfg_takes != takes + 1 || core_tps != 12'd16 || core_lambda != 4'd3 || core_smooth != 3'd7) begin
      fail("configuration write not taken whole");
    end
    write_reg(12'h008, 32'h0F0F_0FFF);
    check_reg(12'h008, 32'h0703_0FFF);
    write_reg(12'h008, 32'h0001_0020, 4'b0011);
    write_reg(12'h008, 32'h0002_0000, 4'b0100);
    wait_cfg_idle();
    if (core_tps != 12'd32 || core_lambda != 4'd2 || core_smooth != 3'd7) begin
      fail("last configuration write not taken");
    end

    // apb reset while a set is crossing: the set finishes, then the reset values cross
    write_reg(12'h008, 32'h0106_0100);
    repeat (2) @(posedge clk_apb);
    apb_reset(4);
    check_reg(12'h008, 32'h0405_0800);
    wait_cfg_idle();
    if (core_tps != 12'd2048 || core_lambda != 4'd5 || core_smooth != 3'd4) begin
      fail("reset values did not cross after an apb reset");
    end

    // core asks for a set after its own reset
    takes = cfg_takes;
    @(posedge clk_core);
    cfg_need = 1'b1;
    wait_cfg_idle();
    if (cfg_takes != takes + 1) begin
      fail("no set sent for cfg_need");
    end

    // control bits
    write_reg(12'h004, 32'h0000_0003);
    check_reg(12'h004, 32'h0000_0003);
    if (!force_bypass || !issue_hold) begin
      fail("control outputs");
    end
    write_reg(12'h004, 32'h0000_0000, 4'b0010);
    check_reg(12'h004, 32'h0000_0003);
    write_reg(12'h004, 32'h0000_0000);

    // state clear by software, a second write while it runs has no effect
    write_reg(12'h010, 32'h7);
    write_reg(12'h004, 32'h0000_0100);
    check_reg(12'h004, 32'h0000_0100);
    write_reg(12'h004, 32'h0000_0100);
    repeat (80) @(posedge clk_apb);
    check_reg(12'h004, 32'h0000_0000);
    if (clears != 2) begin
      fail($sformatf("%0d clears, expected 2", clears));
    end
    check_reg(12'h010, 32'h0000_0002);
    write_reg(12'h010, 32'h2);
    check_reg(12'h010, 32'h0);

    // window write and read back, apb_pready low until the answer
    write_reg(12'h020, 32'h0002_0401);
    write_reg(12'h024, 32'hDEAD_BEEF);
    write_reg(12'h028, 32'h0123_4567);
    write_reg(12'h02C, 32'h1);
    if (wait_states < 10) begin
      fail("window write did not wait for the answer");
    end
    if (bank_word[2][1025] !== 64'h0123_4567_DEAD_BEEF) begin
      fail("window write data");
    end
    write_reg(12'h024, 32'h0);
    write_reg(12'h028, 32'h0);
    write_reg(12'h02C, 32'h0);
    check_reg(12'h030, 32'hDEAD_BEEF);
    check_reg(12'h034, 32'h0123_4567);

    // window command without byte 0 starts nothing
    takes = windows;
    write_reg(12'h02C, 32'h1, 4'b1110);
    repeat (20) @(posedge clk_apb);
    if (windows != takes) begin
      fail("window started without its command byte");
    end

    // window error
    window_fail = 1;
    write_reg(12'h02C, 32'h0, 4'hF, 1);
    window_fail = 0;
    check_reg(12'h010, 32'h4);
    check_reg(12'h030, 32'hDEAD_BEEF);

    // interrupt output follows enabled status
    write_reg(12'h014, 32'h4);
    repeat (2) @(posedge clk_apb);
    if (!irq) begin
      fail("irq not raised");
    end
    write_reg(12'h010, 32'h4);
    repeat (2) @(posedge clk_apb);
    if (irq) begin
      fail("irq not cleared");
    end

    // counters and the overflow event
    bump_counters(300, 1000);
    repeat (6) @(posedge clk_apb);
    check_reg(12'h018, 32'd300);
    check_reg(12'h01C, 32'd1000);
    check_reg(12'h010, 32'h1);
    write_reg(12'h014, 32'h1);
    repeat (2) @(posedge clk_apb);
    if (!irq) begin
      fail("overflow irq not raised");
    end
    write_reg(12'h010, 32'h1);
    check_reg(12'h010, 32'h0);

    // status bits
    core_accepting = 1'b1;
    path_open = 1'b1;
    fft_stop_ack = 1'b1;
    repeat (4) @(posedge clk_apb);
    check_reg(12'h00C, 32'h0000_001A);
    core_accepting = 1'b0;
    path_open = 1'b0;
    fft_stop_ack = 1'b0;
    core_stop_ack = 1'b1;
    repeat (4) @(posedge clk_apb);
    check_reg(12'h00C, 32'h0000_0004);
    core_stop_ack = 1'b0;

    // apb reset abandons a window transfer; the next one waits for the core to finish
    window_latency = 80;
    write_reg(12'h020, 32'h0001_0005);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h02C;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'hF;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    repeat (8) begin
      @(posedge clk_apb);
      if (apb_pready) begin
        fail("window read ended before the reset");
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_reset(4);
    if (!win_req) begin
      fail("window request dropped by the apb reset");
    end
    check_reg(12'h00C, 32'h0000_0040, 32'h0000_0040);
    window_latency = 10;
    bank_word[0][0] = 64'h5555_6666_7777_8888;
    write_reg(12'h02C, 32'h0);
    check_reg(12'h030, 32'h7777_8888);
    check_reg(12'h00C, 32'h0000_0000, 32'h0000_0040);
    check_reg(12'h010, 32'h0);

    // slow acknowledge release: a clear written during the return phase is ignored
    release_latency = 12;
    write_reg(12'h004, 32'h0000_0100);
    wait (!clear_req);
    write_reg(12'h004, 32'h0000_0100);
    repeat (40) @(posedge clk_apb);
    check_reg(12'h004, 32'h0000_0000);
    if (clears != 3) begin
      fail($sformatf("%0d clears, expected 3", clears));
    end

    // apb reset in the window return phase, then a window write in the first cycle after it
    write_reg(12'h024, 32'h0000_0000);
    write_reg(12'h020, 32'h0000_0000);
    write_reg(12'h02C, 32'h1);
    bank_word[0][0] = 64'h1111_2222_3333_4444;
    apb_reset(3);
    write_reg(12'h02C, 32'h1);
    if (bank_word[0][0] !== 64'd0) begin
      fail("window write after an apb reset in the return phase was lost");
    end
    release_latency = 0;

    // a read whose setup falls inside the reset ends once the reset is over
    @(posedge clk_apb);
    #1;
    apb_rst_n = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    repeat (3) @(posedge clk_apb);
    #1;
    apb_rst_n = 1'b1;
    wait_states = 0;
    while (wait_states < 10) begin
      @(posedge clk_apb);
      if (apb_pready) begin
        break;
      end
      wait_states++;
    end
    if (!apb_pready || apb_prdata != 32'h5246_4302 || apb_pslverr) begin
      fail("read held across a reset did not end cleanly");
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // a transfer in the first cycle after reset
    apb_reset(4);
    check_reg(12'h000, 32'h5246_4302);
    check_reg(12'h018, 32'd300);

    if (errors == 0) begin
      $display("REGS TB PASS");
    end else begin
      $display("REGS TB FAIL %0d errors", errors);
      $error("register test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("REGS TB FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
