`timescale 1ns/1ps

// wrappers: data through every macro, no access while scan_en is high
module sram_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic write_enable = 1'b0;
  logic [10:0] address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic in_write = 1'b0;
  logic in_read = 1'b0;
  logic [8:0] in_write_address = '0;
  logic [8:0] in_read_address = '0;
  logic [31:0] in_write_data = '0;
  logic [31:0] in_read_data;
  logic [7:0] out_write_address = '0;
  logic [7:0] out_read_address = '0;
  logic [31:0] out_read_data;
  int errors = 0;

  always #5 clk = ~clk;

  rfc_sram_1p_2048x64 u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  rfc_sram_2p_512x32 u_in (
    .scan_en(scan_en),
    .write_clk(clk),
    .write_enable(in_write),
    .write_address(in_write_address),
    .write_data(in_write_data),
    .read_clk(clk),
    .read_enable(in_read),
    .read_address(in_read_address),
    .read_data(in_read_data)
  );

  rfc_sram_2p_256x32 u_out (
    .scan_en(scan_en),
    .write_clk(clk),
    .write_enable(in_write),
    .write_address(out_write_address),
    .write_data(in_write_data),
    .read_clk(clk),
    .read_enable(in_read),
    .read_address(out_read_address),
    .read_data(out_read_data)
  );

  task automatic access(input bit write, input int where, input logic [63:0] value);
    @(negedge clk);
    enable = 1'b1;
    write_enable = write;
    address = 11'(where);
    write_data = value;
    in_write = write;
    in_read = !write;
    in_write_address = 9'(where);
    in_read_address = 9'(where);
    out_write_address = 8'(where);
    out_read_address = 8'(where);
    in_write_data = value[31:0];
    @(negedge clk);
    enable = 1'b0;
    in_write = 1'b0;
    in_read = 1'b0;
  endtask

  task automatic expect_data(input logic [63:0] value, input string what);
    if (read_data !== value) begin
      errors++;
      $display("ERROR %s: rfc_sram_1p_2048x64 read %h, expected %h", what, read_data, value);
    end
    if (in_read_data !== value[31:0]) begin
      errors++;
      $display("ERROR %s: rfc_sram_2p_512x32 read %h, expected %h", what, in_read_data, value[31:0]);
    end
    if (out_read_data !== value[31:0]) begin
      errors++;
      $display("ERROR %s: rfc_sram_2p_256x32 read %h, expected %h", what, out_read_data, value[31:0]);
    end
  endtask

  initial begin
    for (int i = 0; i < 8; i++) access(1'b1, i * 37, {32'hA5A5_0000 + 32'(i), 32'h0F0F_0000 + 32'(i)});
    for (int i = 0; i < 8; i++) begin
      access(1'b0, i * 37, '0);
      expect_data({32'hA5A5_0000 + 32'(i), 32'h0F0F_0000 + 32'(i)}, "read back");
    end

    // shift mode blocks writes and reads
    scan_en = 1'b1;
    access(1'b1, 37, '1);
    access(1'b0, 0, '0);
    scan_en = 1'b0;
    expect_data({32'hA5A5_0007, 32'h0F0F_0007}, "read in shift");
    access(1'b0, 37, '0);
    expect_data({32'hA5A5_0001, 32'h0F0F_0001}, "write in shift");

    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED");
    $finish;
  end

endmodule
