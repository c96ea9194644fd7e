module rfc_sram_1p_2048x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access;

  // no access while scan shifts through the address and data flops
  assign access = enable & ~scan_en;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(access),
    .A_WEN(access & write_enable),
    .A_REN(access & ~write_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(11'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
