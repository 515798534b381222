// ----------------------------------------------------------------------------
// random_start.sv
// Random SRAM contents and start check of the bench
// ----------------------------------------------------------------------------

// A random start gives every word of one array the same value, so the SRAM
// models are filled word by word here from the run's seed.

module sova_tb_fill_ram;
  initial
    for (int i = 0; i < 256; i++)
      fakeram_256x64.mem[i] = {$urandom, $urandom};
endmodule

module sova_tb_fill_regfile;
  initial
    for (int i = 0; i < 128; i++)
      fakeregfile_128x64.mem[i] = {$urandom, $urandom};
endmodule

// The output pins are registers, so they read zero before the first clock
// edge only when the flops did not start random.
module sova_tb_random_check;

  import sova_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    logic [193:0] pins;
    #0.01;
    pins = {sova_tb.llr_data[0], sova_tb.llr_data[1], sova_tb.llr_data[2], sova_tb.llr_data[3],
            sova_tb.llr_valid[0], sova_tb.llr_valid[1], sova_tb.llr_valid[2], sova_tb.llr_valid[3],
            sova_tb.llr_tap[0], sova_tb.llr_tap[1], sova_tb.llr_tap[2], sova_tb.llr_tap[3],
            sova_tb.ahb_hrdata, sova_tb.ahb_hreadyout, sova_tb.ahb_hresp};
    $display("RANDOM START output pins before the first clock edge 0x%0h", pins);
    if (pins == '0)
      fail("random start: every output pin is zero before the first clock edge");
  end

endmodule

bind fakeram_256x64 sova_tb_fill_ram u_fill ();
bind fakeregfile_128x64 sova_tb_fill_regfile u_fill ();
bind sova_tb sova_tb_random_check u_random_check ();
