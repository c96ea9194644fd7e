`timescale 1ns/1ps

// testbench stand-in for rfc_sync: a changing bit may be taken one cycle late, as after metastability
module rfc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      late <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage1[i] && !late[i] && ($urandom % 2) == 0) begin
          late[i] <= 1'b1;
        end else begin
          stage1[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
