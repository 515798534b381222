// ----------------------------------------------------------------------------
// sova_tb_ahb.sv
// AHB-Lite master with response checks
// ----------------------------------------------------------------------------

module sova_tb_ahb
  import sova_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 4000;

  bit      busy              = 1'b0;
  bit      abandon           = 1'b0;
  int      last_waits        = 0;
  realtime last_address_time = 0.0;
  realtime last_done_time    = 0.0;
  int      transfers         = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hburst = 3'b000;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // Signals change at the falling edge and are sampled at the rising edge.
  // A transfer caught by the host reset is dropped, as a reset master would.
  task automatic transfer(input logic [31:0] address, input bit write, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output bit resp);
    int  waits;
    bit  first_error;
    while (busy)
      @(negedge hclk);
    busy = 1'b1;
    abandon = 1'b0;
    rdata = '0;
    resp = OKAY;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    while (!hreadyout && !abandon)
      @(posedge hclk);
    last_address_time = $realtime;

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'hDEAD_BEEF;
    waits = 0;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (abandon || !hrst_n)
        break;
      if (hreadyout)
        break;
      if (hresp)
        first_error = 1'b1;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB transfer at 0x%0h held off for %0d cycles", address, waits));
        break;
      end
    end
    resp = hresp;
    rdata = hrdata;
    if (!abandon && hrst_n && resp == ERROR && !first_error)
      fail($sformatf("AHB ERROR at 0x%0h without its first cycle", address));
    if (!abandon && hrst_n && resp == OKAY && first_error)
      fail($sformatf("AHB ERROR at 0x%0h withdrawn in its second cycle", address));
    last_waits = waits;
    last_done_time = $realtime;
    transfers++;
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Short forms
  // ==========================================================================

  task automatic read(input logic [31:0] address, output logic [31:0] data);
    bit resp;
    transfer(address, 1'b0, '0, 3'b010, data, resp);
    if (resp != OKAY)
      fail($sformatf("AHB read of 0x%0h ended in ERROR", address));
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          resp;
    transfer(address, 1'b1, data, 3'b010, unused, resp);
    if (resp != OKAY)
      fail($sformatf("AHB write of 0x%0h to 0x%0h ended in ERROR", data, address));
  endtask

  task automatic check(input string name, input logic [31:0] address, input logic [31:0] mask,
                       input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s at 0x%0h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, data, expected, mask));
    else
      passes++;
  endtask

  task automatic expect_error(input string name, input logic [31:0] address, input bit write,
                              input logic [31:0] data, input logic [2:0] size);
    logic [31:0] rdata;
    bit          resp;
    transfer(address, write, data, size, rdata, resp);
    if (resp != ERROR)
      fail($sformatf("%s at 0x%0h ended in OKAY, expected ERROR", name, address));
    else
      passes++;
  endtask

  // an address and data phase driven while the slave is in reset, with
  // no wait for an answer
  task automatic blind_write(input logic [31:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'b010;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    repeat (3)
      @(negedge hclk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // drop a transfer in flight when the host reset asserts
  always @(negedge hrst_n)
    if (busy)
      abandon = 1'b1;

endmodule
