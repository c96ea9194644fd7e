module rfc_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk_operand,
  input  logic                              clk_product,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  logic signed [A_WIDTH-1:0] operand_a;
  logic signed [B_WIDTH-1:0] operand_b;

  always_ff @(posedge clk_operand) begin
    operand_a <= a;
    operand_b <= b;
  end

  always_ff @(posedge clk_product) begin
    product <= operand_a * operand_b;
  end

endmodule
