module rfc_fifo_out
  import rfc_pkg::*;
(
  input  logic        scan_en,

  // write side
  input  logic        gclk_core,
  input  logic        core_rst_n,
  input  logic        core_por_n,
  input  logic        commit_fifo_we,
  input  logic [63:0] commit_fifo_wdata,
  output logic        out_empty_core,
  output logic        out_room_core,

  // read side
  input  logic        gclk_fft,
  input  logic        fft_rst_n,
  input  logic        fft_por_n,
  output logic        out_pop_valid,
  output logic [63:0] out_pop_data,
  input  logic        out_pop_ready,
  input  logic        out_commit,
  output logic        out_empty_fft
);

  localparam int AW = 8;
  localparam int ROOM = ENGINE_DEPTH + 3;

  // retained write side pointers
  logic [AW:0]   write_pointer;
  logic [AW:0]   write_pointer_inc;
  logic [AW:0]   write_gray;
  logic [AW:0]   commit_gray_core;
  logic [AW:0]   commit_pointer_core;
  logic [AW:0]   used_core;

  // read side
  logic [AW:0]   write_gray_fft;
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
  logic          capture;
  logic          skid_valid;
  logic          skid_valid_next;
  logic [63:0]   skid;

  // the engine commit register drives the write port, so a commit writes whole or not at all
  assign write_pointer_inc = write_pointer + 1'b1;

  always_ff @(posedge gclk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (commit_fifo_we) begin
      write_pointer <= write_pointer_inc;
      write_gray <= write_pointer_inc ^ (write_pointer_inc >> 1);
    end
  end

  rfc_sync #(.WIDTH(AW + 1)) u_commit_sync (
    .clk(gclk_core),
    .rst_n(core_por_n),
    .d(commit_gray),
    .q(commit_gray_core)
  );

  assign out_empty_core = write_gray == commit_gray_core;

  // room for every operation that can still commit once issue stops
  // At most one tone word issues per cycle from the issue register to the commit register, and the
  // flag's own register and the choice before the slot add two cycles, so issue stops with room
  // for ENGINE_DEPTH + 3 words.
  always_comb begin
    commit_pointer_core[AW] = commit_gray_core[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      commit_pointer_core[i] = commit_pointer_core[i + 1] ^ commit_gray_core[i];
    end
  end

  assign used_core = write_pointer - commit_pointer_core;

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_room_core <= 1'b0;
    end else begin
      out_room_core <= used_core < (AW + 1)'(2 ** AW - ROOM);
    end
  end

  // storage
  rfc_sram_2p_256x32 u_fifo_out_lo (
    .scan_en(scan_en),
    .write_clk(gclk_core),
    .write_enable(commit_fifo_we),
    .write_address(write_pointer[AW-1:0]),
    .write_data(commit_fifo_wdata[31:0]),
    .read_clk(gclk_fft),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  rfc_sram_2p_256x32 u_fifo_out_hi (
    .scan_en(scan_en),
    .write_clk(gclk_core),
    .write_enable(commit_fifo_we),
    .write_address(write_pointer[AW-1:0]),
    .write_data(commit_fifo_wdata[63:32]),
    .read_clk(gclk_fft),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:32])
  );

  rfc_sync #(.WIDTH(AW + 1)) u_write_sync (
    .clk(gclk_fft),
    .rst_n(fft_por_n),
    .d(write_gray),
    .q(write_gray_fft)
  );

  // commit pointer moves when a fifo word has left on tone_out
  assign commit_pointer_inc = commit_pointer + 1'b1;

  always_ff @(posedge gclk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      commit_pointer <= '0;
      commit_gray <= '0;
    end else if (out_commit) begin
      commit_pointer <= commit_pointer_inc;
      commit_gray <= commit_pointer_inc ^ (commit_pointer_inc >> 1);
    end
  end

  assign out_empty_fft = write_gray_fft == commit_gray;

  // fetch ahead, one word on the read port and one in the skid register at most
  // Bypass words come at most every other cycle, so a fifo word is never held back twice in a row and one skid register is enough.
  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign words_ready = write_gray_fft != read_gray;
  assign pop = out_pop_valid & out_pop_ready;
  assign capture = read_data_valid & ~(pop & ~skid_valid);
  assign skid_valid_next = (skid_valid & ~pop) | capture;
  assign fetch = words_ready & ~(skid_valid_next & read_enable);

  // read pointer restarts from the commit pointer while the domain is in reset
  always_ff @(posedge gclk_fft or negedge fft_por_n) begin
    if (!fft_por_n) begin
      read_pointer <= '0;
    end else if (!fft_rst_n) begin
      read_pointer <= commit_pointer;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
    if (!fft_rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_data_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid <= '0;
    end else begin
      read_enable <= fetch;
      if (fetch) begin
        read_address <= read_pointer[AW-1:0];
      end
      read_data_valid <= read_enable;
      skid_valid <= skid_valid_next;
      if (capture) begin
        skid <= read_data;
      end
    end
  end

  // a word just read goes straight to the output stage unless an older one waits
  assign out_pop_valid = skid_valid | read_data_valid;
  assign out_pop_data = skid_valid ? skid : read_data;

endmodule
