// output fifo sram for the mutant proofs
// The read data is left to the miter, which drives both copies from one free input.
module rfc_sram_2p_256x32 (
  input  logic        scan_en,

  // write port
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // read port
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] free_data;

  assign read_data = free_data;

endmodule
