`timescale 1ns/1ps

module rfc_tb_apb_master (
  input  logic        clk,
  input  logic        abort,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // bus idle at time zero, also in gate simulation
  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // one transfer, with inputs changed 1 ns after a clk edge and slave outputs
  // read at the falling edge, so the bench never races the design; done is 0
  // when abort rose or wait_limit cycles passed without apb_pready.
  task automatic transfer(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] wdata,
    input  logic [3:0]  strobe,
    input  int          wait_limit,
    output logic [31:0] rdata,
    output logic        error,
    output logic        done,
    output int          wait_cycles
  );
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    wait_cycles = 0;

    // setup
    @(posedge clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : $urandom();
    pstrb = write ? strobe : 4'h0;
    pprot = 3'($urandom_range(7));

    // access
    @(posedge clk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge clk);
      if (abort) begin
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        done = 1'b1;
        break;
      end
      wait_cycles++;
      if (wait_cycles >= wait_limit) begin
        break;
      end
    end

    // the transfer ends at this edge
    @(posedge clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom());
    pwdata = $urandom();
    pstrb = 4'($urandom());
  endtask

  // psel low for some cycles while the other signals show a write to address
  task automatic idle_write(input logic [11:0] address, input logic [31:0] wdata, input int cycles);
    @(posedge clk);
    #1;
    psel = 1'b0;
    penable = 1'($urandom());
    pwrite = 1'b1;
    paddr = address;
    pwdata = wdata;
    pstrb = 4'hF;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      penable = ~penable;
    end
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

endmodule
