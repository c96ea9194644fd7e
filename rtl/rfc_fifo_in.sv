module rfc_fifo_in (
  input  logic        scan_en,

  // write side
  input  logic        gclk_fft,
  input  logic        fft_rst_n,
  input  logic        fft_por_n,
  input  logic        in_push_valid,
  input  logic [63:0] in_push_data,
  output logic        in_full_fft,
  output logic        in_write_busy_fft,
  output logic        in_empty_fft,

  // read side
  input  logic        gclk_core,
  input  logic        core_rst_n,
  input  logic        core_por_n,
  output logic        in_pop_valid,
  output logic [63:0] in_pop_data,
  input  logic        in_pop_ready,
  input  logic        commit_pop,
  output logic        in_empty_core
);

  localparam int AW = 9;
  localparam int DEPTH = 3;
  localparam int CW = 2;

  // write register
  logic          write_valid;
  logic [AW-1:0] write_address;
  logic [63:0]   write_data;

  // retained write side pointers
  logic [AW:0]   write_pointer;
  logic [AW:0]   write_gray;
  logic [AW:0]   write_pointer_inc;
  logic [AW:0]   write_gray_next;
  logic [AW:0]   commit_gray_fft;

  // read side
  logic [AW:0]   write_gray_core;
  logic [AW:0]   read_pointer;
  logic [AW:0]   read_gray;
  logic [AW:0]   commit_pointer;
  logic [AW:0]   commit_pointer_inc;
  logic [AW:0]   commit_gray;
  logic          read_enable;
  logic [AW-1:0] read_address;
  logic          read_data_valid;
  logic [63:0]   read_data;
  logic          words_ready;
  logic          fetch;
  logic          pop;
  logic [CW-1:0] held;
  logic [CW-1:0] held_after_pop;
  logic [CW+1:0] claimed;
  logic [63:0]   buffer [DEPTH];
  logic [63:0]   buffer_next [DEPTH];

  // write register, cleared only at an edge
  always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
    if (!fft_rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= in_push_valid;
      if (in_push_valid) begin
        write_address <= write_pointer[AW-1:0];
        write_data <= in_push_data;
      end
    end
  end

  // the pointer moves at the edge that writes the word
  assign write_pointer_inc = write_pointer + 1'b1;
  assign write_gray_next = write_pointer_inc ^ (write_pointer_inc >> 1);

  always_ff @(posedge gclk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_inc;
      write_gray <= write_gray_next;
    end
  end

  rfc_sync #(.WIDTH(AW + 1)) u_commit_sync (
    .clk(gclk_fft),
    .rst_n(fft_por_n),
    .d(commit_gray),
    .q(commit_gray_fft)
  );

  // words arrive at most every other cycle, so the write register is empty whenever a word is placed
  assign in_full_fft = write_gray == {~commit_gray_fft[AW:AW-1], commit_gray_fft[AW-2:0]};

  assign in_write_busy_fft = write_valid;
  assign in_empty_fft = write_gray == commit_gray_fft;

  // storage
  rfc_sram_2p_512x32 u_fifo_in_lo (
    .scan_en(scan_en),
    .write_clk(gclk_fft),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_clk(gclk_core),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  rfc_sram_2p_512x32 u_fifo_in_hi (
    .scan_en(scan_en),
    .write_clk(gclk_fft),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[63:32]),
    .read_clk(gclk_core),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:32])
  );

  rfc_sync #(.WIDTH(AW + 1)) u_write_sync (
    .clk(gclk_core),
    .rst_n(core_por_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  // commit pointer
  assign commit_pointer_inc = commit_pointer + 1'b1;

  always_ff @(posedge gclk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      commit_pointer <= '0;
      commit_gray <= '0;
    end else if (commit_pop) begin
      commit_pointer <= commit_pointer_inc;
      commit_gray <= commit_pointer_inc ^ (commit_pointer_inc >> 1);
    end
  end

  assign in_empty_core = write_gray_core == commit_gray;

  // fetch ahead while the head buffer has room
  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign words_ready = write_gray_core != read_gray;
  assign pop = in_pop_valid & in_pop_ready;
  assign held_after_pop = held - CW'(pop);
  assign claimed = (CW + 2)'(held_after_pop) + (CW + 2)'(read_enable) + (CW + 2)'(read_data_valid);
  assign fetch = words_ready & (claimed < (CW + 2)'(DEPTH));

  // read pointer restarts from the commit pointer while the domain is in reset
  always_ff @(posedge gclk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      read_pointer <= '0;
    end else if (!core_rst_n) begin
      read_pointer <= commit_pointer;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_enable <= fetch;
      if (fetch) begin
        read_address <= read_pointer[AW-1:0];
      end
      read_data_valid <= read_enable;
    end
  end

  // head buffer, entry 0 drives in_pop_data
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        buffer_next[i] = buffer[i + 1];
      end else begin
        buffer_next[i] = buffer[i];
      end
      if (read_data_valid && held_after_pop == CW'(i)) begin
        buffer_next[i] = read_data;
      end
    end
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        buffer[i] <= '0;
      end
    end else begin
      held <= held_after_pop + CW'(read_data_valid);
      for (int i = 0; i < DEPTH; i++) begin
        buffer[i] <= buffer_next[i];
      end
    end
  end

  assign in_pop_valid = held != '0;
  assign in_pop_data = buffer[0];

endmodule
