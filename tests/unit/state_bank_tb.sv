`timescale 1ns/1ps

// port_shared on one state bank, from an all-ones start and on a read and a write in one cycle
module state_bank_tb;

  localparam real CORE_PERIOD = 11.764;

  logic        gclk_core = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        read_enable = 1'b1;
  logic [10:0] read_address = '1;
  logic        write_enable = 1'b1;
  logic [10:0] write_address = '1;
  logic [63:0] write_data = '1;
  logic [63:0] read_data;
  string       test;
  int          errors = 0;

  always #(CORE_PERIOD / 2.0) gclk_core = ~gclk_core;

  rfc_state_bank u_bank (.*);

  task automatic idle();
    read_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  // inputs change just after a rising edge, as the issue and commit registers do
  task automatic step();
    @(posedge gclk_core);
    #1;
  endtask

  task automatic write(int address, logic [63:0] data);
    step();
    idle();
    write_enable = 1'b1;
    write_address = 11'(address);
    write_data = data;
  endtask

  task automatic read(int address);
    step();
    idle();
    read_enable = 1'b1;
    read_address = 11'(address);
  endtask

  // the word read two edges earlier is in the capture register
  task automatic expect_word(logic [63:0] value);
    step();
    idle();
    step();
    if (read_data !== value) begin
      errors++;
      $error("read_data %h, expected %h", read_data, value);
    end
  endtask

  // writes and reads in alternate cycles, never both in one
  task automatic traffic();
    for (int index = 0; index < 16; index++) begin
      write(index * 97, {32'hC0DE_0000 + 32'(index), 32'h5A5A_0000 + 32'(index)});
      read((index + 1) * 97);
    end
    for (int index = 0; index < 16; index++) begin
      read(index * 97);
      expect_word({32'hC0DE_0000 + 32'(index), 32'h5A5A_0000 + 32'(index)});
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "ones";
    end

    case (test)
      // Every input, the clock and the capture register start at ones. The clock falls once
      // with both enables high before any reset, then reset is asserted and held for five
      // rising edges with the enables still high.
      "ones": begin
        force u_bank.read_data = '1;
        #1;
        release u_bank.read_data;
        @(negedge gclk_core);
        #1;
        core_rst_n = 1'b0;
        repeat (4) step();
        if (read_data !== '0) begin
          errors++;
          $error("capture register %h in reset", read_data);
        end
        step();
        idle();
        core_rst_n = 1'b1;
        traffic();
      end

      // a read and a write in the same cycle, three cycles after reset
      "collide": begin
        idle();
        core_rst_n = 1'b0;
        repeat (4) step();
        core_rst_n = 1'b1;
        repeat (3) step();
        read_enable = 1'b1;
        write_enable = 1'b1;
        $display("state_bank_tb collide: read and write enables high at %0.3f ns", $realtime);
        step();
        idle();
        repeat (2) step();
      end

      default: begin
        errors++;
        $error("unknown test %s", test);
      end
    endcase

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
    end
    $finish;
  end

endmodule
