module rfc_state_bank (
  input  logic        gclk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // read from the sequencer issue register
  input  logic        read_enable,
  input  logic [10:0] read_address,

  // write from the engine commit register
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,

  // capture register
  output logic [63:0] read_data
);

  logic        enable;
  logic [10:0] address;
  logic [63:0] sram_read_data;

  // the sequencer never issues a read into a bank that the commit register writes in the same
  // cycle, so the write address takes the port whenever its enable is high
  assign enable = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  rfc_sram_1p_2048x64 u_sram (
    .clk          (gclk_core),
    .scan_en      (scan_en),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  // capture at the pin edge
  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

`ifndef SYNTHESIS
  // The check starts only once the domain reset has been asserted and released, because the
  // state before the first reset is arbitrary. The reset level is also sampled at each falling
  // clock edge, since a reset that is low from the start makes no edge in some simulators.
  logic reset_seen = 1'b0;

  always @(negedge gclk_core or negedge core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // One access per cycle. It is checked at the falling edge, where the enables and core_rst_n
  // have settled, so that it never races the rising edge at which the reset takes effect.
  port_shared : assert property (@(negedge gclk_core) disable iff (!core_rst_n || !reset_seen)
    !(read_enable === 1'b1 && write_enable === 1'b1));
`endif

endmodule
