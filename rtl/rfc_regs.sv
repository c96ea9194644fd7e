module rfc_regs #(
  parameter int MULT_COUNT = 12
) (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_por_n,

  // apb4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // control
  output logic        force_bypass,
  output logic        issue_hold,

  // configuration set
  output logic        cfg_req,
  output logic [11:0] cfg_tones_per_symbol,
  output logic [3:0]  cfg_lambda_shift,
  output logic [2:0]  cfg_smooth_shift,
  input  logic        cfg_ack,
  input  logic        cfg_need,

  // state clear
  output logic        clear_req,
  input  logic        clear_ack,

  // state window
  output logic        win_req,
  output logic        win_write,
  output logic [1:0]  win_line,
  output logic [10:0] win_tone,
  output logic [63:0] win_wdata,
  input  logic        win_ack,
  input  logic        win_err,
  input  logic [63:0] win_rdata,

  // status
  input  logic        core_accepting,
  input  logic        core_stop_ack,
  input  logic        fft_stop_ack,
  input  logic        path_open,

  // counters
  input  logic [15:0] overflow_count_gray,
  input  logic [15:0] bypass_count_gray,
  input  logic        overflow_toggle
);

  localparam logic [31:0] BLOCK_ID = 32'h5246_4302;
  localparam logic [11:0] TONES_RESET = 12'd2048;
  localparam logic [3:0]  LAMBDA_RESET = 4'd5;
  localparam logic [2:0]  SMOOTH_RESET = 3'd4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] ADDR_BYPASS_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_WINDOW_ADDR = 12'h020;
  localparam logic [11:0] ADDR_WINDOW_WDATA_LO = 12'h024;
  localparam logic [11:0] ADDR_WINDOW_WDATA_HI = 12'h028;
  localparam logic [11:0] ADDR_WINDOW_CMD = 12'h02C;
  localparam logic [11:0] ADDR_WINDOW_RDATA_LO = 12'h030;
  localparam logic [11:0] ADDR_WINDOW_RDATA_HI = 12'h034;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h038;

  // revision ties
  logic [7:0] revision;

  rfc_revision #(
    .REVISION (BLOCK_ID[7:0])
  ) u_revision (
    .value (revision)
  );

  // status synchronizers
  logic core_accepting_sync;
  logic core_stopped_sync;
  logic fft_stopped_sync;
  logic path_open_sync;
  logic cfg_need_sync;

  rfc_sync u_sync_core_accepting (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_accepting),
    .q     (core_accepting_sync)
  );

  rfc_sync u_sync_core_stopped (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_stop_ack),
    .q     (core_stopped_sync)
  );

  rfc_sync u_sync_fft_stopped (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (fft_stop_ack),
    .q     (fft_stopped_sync)
  );

  rfc_sync u_sync_path_open (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (path_open),
    .q     (path_open_sync)
  );

  rfc_sync u_sync_cfg_need (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (cfg_need),
    .q     (cfg_need_sync)
  );

  // Handshake acknowledges and the overflow toggle keep their synchronizers through an APB reset.
  // A synchronizer cleared while its source stays high would make a busy handshake look idle, or show a past overflow again.
  logic cfg_ack_sync;
  logic clear_ack_sync;
  logic win_ack_sync;
  logic overflow_toggle_sync;

  rfc_sync u_sync_cfg_ack (
    .clk   (clk_apb),
    .rst_n (apb_por_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  rfc_sync u_sync_clear_ack (
    .clk   (clk_apb),
    .rst_n (apb_por_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  rfc_sync u_sync_win_ack (
    .clk   (clk_apb),
    .rst_n (apb_por_n),
    .d     (win_ack),
    .q     (win_ack_sync)
  );

  rfc_sync u_sync_overflow_toggle (
    .clk   (clk_apb),
    .rst_n (apb_por_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  // counters, gray coded across the crossing
  logic [15:0] overflow_gray_sync;
  logic [15:0] bypass_gray_sync;
  logic [15:0] overflow_binary;
  logic [15:0] bypass_binary;
  logic [15:0] overflow_count;
  logic [15:0] bypass_count;

  rfc_sync #(
    .WIDTH (16)
  ) u_sync_overflow_count (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (overflow_count_gray),
    .q     (overflow_gray_sync)
  );

  rfc_sync #(
    .WIDTH (16)
  ) u_sync_bypass_count (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (bypass_count_gray),
    .q     (bypass_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      overflow_binary[i] = ^(overflow_gray_sync >> i);
      bypass_binary[i] = ^(bypass_gray_sync >> i);
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      overflow_count <= '0;
      bypass_count <= '0;
    end else begin
      overflow_count <= overflow_binary;
      bypass_count <= bypass_binary;
    end
  end

  // bus accepts transfers one cycle after reset
  logic bus_on;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bus_on <= 1'b0;
    end else begin
      bus_on <= 1'b1;
    end
  end

  // window command state
  logic command_pending;
  logic command_started;
  logic command_write;
  logic command_accept;
  logic win_idle;
  logic command_start;
  logic command_finish;

  // address decode in the setup cycle
  logic setup;
  logic write_setup;
  logic read_setup;
  logic hit_id;
  logic hit_ctrl;
  logic hit_config;
  logic hit_status;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_overflow_count;
  logic hit_bypass_count;
  logic hit_window_addr;
  logic hit_window_wdata_lo;
  logic hit_window_wdata_hi;
  logic hit_window_cmd;
  logic hit_window_rdata_lo;
  logic hit_window_rdata_hi;
  logic hit_capability;
  logic hit_any;

  // A transfer whose setup cycle fell inside the reset is taken in its access phase, so the bus never hangs.
  assign setup = bus_on && apb_psel && (!apb_penable || (!apb_pready && !command_pending));
  assign write_setup = setup && apb_pwrite;
  assign read_setup = setup && !apb_pwrite;

  assign hit_id = (apb_paddr == ADDR_ID);
  assign hit_ctrl = (apb_paddr == ADDR_CTRL);
  assign hit_config = (apb_paddr == ADDR_CONFIG);
  assign hit_status = (apb_paddr == ADDR_STATUS);
  assign hit_irq_status = (apb_paddr == ADDR_IRQ_STATUS);
  assign hit_irq_enable = (apb_paddr == ADDR_IRQ_ENABLE);
  assign hit_overflow_count = (apb_paddr == ADDR_OVERFLOW_COUNT);
  assign hit_bypass_count = (apb_paddr == ADDR_BYPASS_COUNT);
  assign hit_window_addr = (apb_paddr == ADDR_WINDOW_ADDR);
  assign hit_window_wdata_lo = (apb_paddr == ADDR_WINDOW_WDATA_LO);
  assign hit_window_wdata_hi = (apb_paddr == ADDR_WINDOW_WDATA_HI);
  assign hit_window_cmd = (apb_paddr == ADDR_WINDOW_CMD);
  assign hit_window_rdata_lo = (apb_paddr == ADDR_WINDOW_RDATA_LO);
  assign hit_window_rdata_hi = (apb_paddr == ADDR_WINDOW_RDATA_HI);
  assign hit_capability = (apb_paddr == ADDR_CAPABILITY);

  assign hit_any = hit_id | hit_ctrl | hit_config | hit_status | hit_irq_status | hit_irq_enable | hit_overflow_count | hit_bypass_count | hit_window_addr | hit_window_wdata_lo | hit_window_wdata_hi | hit_window_cmd | hit_window_rdata_lo | hit_window_rdata_hi | hit_capability;

  // byte lanes
  logic [31:0] write_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_mask[i] = apb_pstrb[i / 8];
    end
  end

  // control register
  logic write_ctrl;

  assign write_ctrl = write_setup && hit_ctrl;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      force_bypass <= 1'b0;
      issue_hold <= 1'b0;
    end else if (write_ctrl && apb_pstrb[0]) begin
      force_bypass <= apb_pwdata[0];
      issue_hold <= apb_pwdata[1];
    end
  end

  // configuration register
  logic        write_config;
  logic [11:0] tones_per_symbol;
  logic [3:0]  lambda_shift;
  logic [2:0]  smooth_shift;
  logic [31:0] config_value;

  logic        lambda_legal;

  assign write_config = write_setup && hit_config && (apb_pstrb != 4'b0000);
  assign lambda_legal = (apb_pwdata[19:16] >= 4'd1) && (apb_pwdata[19:16] <= 4'd10);
  assign config_value = {5'd0, smooth_shift, 4'd0, lambda_shift, 4'd0, tones_per_symbol};

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      tones_per_symbol <= TONES_RESET;
      lambda_shift <= LAMBDA_RESET;
      smooth_shift <= SMOOTH_RESET;
    end else if (write_setup && hit_config) begin
      if (apb_pstrb[0]) begin
        tones_per_symbol[7:0] <= apb_pwdata[7:0];
      end
      if (apb_pstrb[1]) begin
        tones_per_symbol[11:8] <= apb_pwdata[11:8];
      end
      if (apb_pstrb[2] && lambda_legal) begin
        lambda_shift <= apb_pwdata[19:16];
      end
      if (apb_pstrb[3]) begin
        smooth_shift <= apb_pwdata[26:24];
      end
    end
  end

  // configuration crossing
  // A reset leaves config_dirty set, so the reset values cross once the APB reset has ended. No set
  // is loaded during that reset, since config_dirty cannot clear then and the values would cross twice.
  logic config_dirty;
  logic cfg_idle;
  logic cfg_load;

  assign cfg_idle = !cfg_req && !cfg_ack_sync;
  assign cfg_load = bus_on && cfg_idle && (config_dirty || cfg_need_sync);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_dirty <= 1'b1;
    end else if (write_config) begin
      config_dirty <= 1'b1;
    end else if (cfg_load) begin
      config_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_load) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      cfg_tones_per_symbol <= TONES_RESET;
      cfg_lambda_shift <= LAMBDA_RESET;
      cfg_smooth_shift <= SMOOTH_RESET;
    end else if (cfg_load) begin
      cfg_tones_per_symbol <= tones_per_symbol;
      cfg_lambda_shift <= lambda_shift;
      cfg_smooth_shift <= smooth_shift;
    end
  end

  // state clear request, set at power-up
  logic clear_busy;
  logic clear_start;
  logic clear_done_event;

  assign clear_busy = clear_req || clear_ack_sync;
  assign clear_start = write_ctrl && apb_pstrb[1] && apb_pwdata[8] && !clear_busy;
  assign clear_done_event = clear_req && clear_ack_sync;

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      clear_req <= 1'b1;
    end else if (clear_start) begin
      clear_req <= 1'b1;
    end else if (clear_ack_sync) begin
      clear_req <= 1'b0;
    end
  end

  // window address and write data as software sees them
  logic [1:0]  window_line;
  logic [10:0] window_tone;
  logic [63:0] window_wdata;
  logic [31:0] window_addr_value;

  assign window_addr_value = {14'd0, window_line, 5'd0, window_tone};

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_line <= '0;
      window_tone <= '0;
    end else if (write_setup && hit_window_addr) begin
      if (apb_pstrb[0]) begin
        window_tone[7:0] <= apb_pwdata[7:0];
      end
      if (apb_pstrb[1]) begin
        window_tone[10:8] <= apb_pwdata[10:8];
      end
      if (apb_pstrb[2]) begin
        window_line <= apb_pwdata[17:16];
      end
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_wdata <= '0;
    end else if (write_setup && hit_window_wdata_lo) begin
      window_wdata[31:0] <= (window_wdata[31:0] & ~write_mask) | (apb_pwdata & write_mask);
    end else if (write_setup && hit_window_wdata_hi) begin
      window_wdata[63:32] <= (window_wdata[63:32] & ~write_mask) | (apb_pwdata & write_mask);
    end
  end

  // window command transfer
  // The transfer waits for an access left over from before an APB reset, then holds apb_pready low until the answer.

  assign command_accept = write_setup && hit_window_cmd && apb_pstrb[0];
  assign win_idle = !win_req && !win_ack_sync;
  assign command_start = command_pending && !command_started && win_idle;
  assign command_finish = command_started && win_req && win_ack_sync;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      command_pending <= 1'b0;
      command_started <= 1'b0;
      command_write <= 1'b0;
    end else if (command_accept) begin
      command_pending <= 1'b1;
      command_started <= 1'b0;
      command_write <= apb_pwdata[0];
    end else if (command_start) begin
      command_started <= 1'b1;
    end else if (command_finish) begin
      command_pending <= 1'b0;
      command_started <= 1'b0;
    end
  end

  // window handshake and its holding registers
  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      win_req <= 1'b0;
    end else if (command_start) begin
      win_req <= 1'b1;
    end else if (win_ack_sync) begin
      win_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      win_write <= 1'b0;
      win_line <= '0;
      win_tone <= '0;
      win_wdata <= '0;
    end else if (command_start) begin
      win_write <= command_write;
      win_line <= window_line;
      win_tone <= window_tone;
      win_wdata <= window_wdata;
    end
  end

  // window read data
  logic [63:0] window_rdata;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_rdata <= '0;
    end else if (command_finish && !win_write && !win_err) begin
      window_rdata <= win_rdata;
    end
  end

  // interrupt status
  logic       overflow_toggle_seen;
  logic       overflow_event;
  logic       window_error_event;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_event;
  logic [2:0] irq_clear;

  always_ff @(posedge clk_apb or negedge apb_por_n) begin
    if (!apb_por_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_sync;
    end
  end

  assign overflow_event = overflow_toggle_sync ^ overflow_toggle_seen;
  assign window_error_event = command_finish && win_err;
  assign irq_event = {window_error_event, clear_done_event, overflow_event};
  assign irq_clear = (write_setup && hit_irq_status && apb_pstrb[0]) ? apb_pwdata[2:0] : 3'b000;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_enable <= '0;
    end else if (write_setup && hit_irq_enable && apb_pstrb[0]) begin
      irq_enable <= apb_pwdata[2:0];
    end
  end

  // read multiplexer
  logic        config_pending;
  logic        window_busy;
  logic [31:0] status_value;
  logic [31:0] capability_value;
  logic [31:0] read_value;

  assign config_pending = config_dirty || cfg_req || cfg_ack_sync;
  assign window_busy = command_pending || win_req || win_ack_sync;
  assign status_value = {25'd0, window_busy, config_pending, path_open_sync, fft_stopped_sync, core_stopped_sync, core_accepting_sync, clear_busy};
  assign capability_value = {16'd0, 8'(rfc_pkg::LINE_COUNT), 8'(MULT_COUNT)};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {BLOCK_ID[31:8], revision};
    end
    if (hit_ctrl) begin
      read_value = {23'd0, clear_busy, 6'd0, issue_hold, force_bypass};
    end
    if (hit_config) begin
      read_value = config_value;
    end
    if (hit_status) begin
      read_value = status_value;
    end
    if (hit_irq_status) begin
      read_value = {29'd0, irq_status};
    end
    if (hit_irq_enable) begin
      read_value = {29'd0, irq_enable};
    end
    if (hit_overflow_count) begin
      read_value = {16'd0, overflow_count};
    end
    if (hit_bypass_count) begin
      read_value = {16'd0, bypass_count};
    end
    if (hit_window_addr) begin
      read_value = window_addr_value;
    end
    if (hit_window_wdata_lo) begin
      read_value = window_wdata[31:0];
    end
    if (hit_window_wdata_hi) begin
      read_value = window_wdata[63:32];
    end
    if (hit_window_rdata_lo) begin
      read_value = window_rdata[31:0];
    end
    if (hit_window_rdata_hi) begin
      read_value = window_rdata[63:32];
    end
    if (hit_capability) begin
      read_value = capability_value;
    end
  end

  // port registers, raised in the setup cycle
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (command_finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= win_err;
      apb_prdata <= '0;
    end else if (setup && !command_accept) begin
      apb_pready <= 1'b1;
      apb_pslverr <= !hit_any;
      apb_prdata <= (read_setup && hit_any) ? read_value : 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
