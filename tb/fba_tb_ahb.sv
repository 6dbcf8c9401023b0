`timescale 1ns/1ps
// AHB-Lite master of the top-level testbench: single transfers, wait states, two-cycle ERROR
module fba_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // a START may wait for the core's acknowledge, so allow a long data phase
  localparam int MAX_WAITS = 400;

  int errors = 0;
  int last_waits = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t ahb: %s", $time, message);
  endfunction

  // Inputs change 100 ps after the edge, so that no clock derived from hclk can race them.
  task automatic idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // One transfer, started right after a rising edge of hclk and ended right after
  // the edge that completes its data phase. aborted is set when hresetn falls.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output bit aborted);
    bit error_first;
    int waits;

    aborted = 0;
    error = 0;
    rdata = '0;

    // address phase
    #0.1;
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        idle();
        aborted = 1;
        return;
      end
      if (hreadyout)
        break;
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("HREADY low for %0d cycles before the address phase at %h", waits, addr));
        idle();
        aborted = 1;
        return;
      end
    end
    @(posedge hclk);

    // data phase
    #0.1;
    idle();
    if (write)
      hwdata = wdata;
    error_first = 0;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hreadyout)
        break;
      if (hresp)
        error_first = 1;
      else if (error_first)
        fail($sformatf("HRESP fell inside the ERROR response at %h", addr));
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("data phase at %h held for %0d cycles", addr, waits));
        aborted = 1;
        return;
      end
    end
    rdata = hrdata;
    error = hresp;
    if (error && !error_first)
      fail($sformatf("one-cycle ERROR response at %h", addr));
    if (!error && error_first)
      fail($sformatf("ERROR response at %h ended with OKAY", addr));
    last_waits = waits;
    @(posedge hclk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error, output bit aborted);
    logic [31:0] unused;
    transfer(1, addr, 3'b010, data, unused, error, aborted);
  endtask

  // byte (size 0) and halfword (size 1) writes, data on the lanes that the address selects
  task automatic write_sized(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                             output bit error, output bit aborted);
    logic [31:0] unused;
    transfer(1, addr, size, data, unused, error, aborted);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error, output bit aborted);
    transfer(0, addr, 3'b010, '0, data, error, aborted);
  endtask

endmodule
