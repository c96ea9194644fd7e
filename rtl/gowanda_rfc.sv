module gowanda_rfc #(
  parameter int MULT_COUNT = 8
) (
  // clocks
  input  logic        clk_core,
  input  logic        clk_fft,
  input  logic        clk_apb,

  // resets
  input  logic        rst_por_n,
  input  logic        rst_core_n,
  input  logic        rst_fft_n,
  input  logic        rst_apb_n,

  // clock stop handshakes
  input  logic        core_stop_req,
  output logic        core_stop_ack,
  input  logic        fft_stop_req,
  output logic        fft_stop_ack,

  // tone stream in
  input  logic        tone_in_valid,
  input  logic [63:0] tone_in_data,

  // tone stream out
  output logic        tone_out_valid,
  output logic [63:0] tone_out_data,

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

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
