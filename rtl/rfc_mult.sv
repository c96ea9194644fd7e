module rfc_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0] low_partial;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_partial;

  // first stage: a times each half of b
  always_ff @(posedge clk) begin
    low_partial <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_partial <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // second stage: sum of the halves
  always_ff @(posedge clk) begin
    product <= ((A_WIDTH+B_WIDTH)'(high_partial) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(low_partial);
  end

endmodule
