// Scan flop, clock gate and macro stubs for the shift simulation
`timescale 1ns/10ps

// The netlist has no delays, so a flop behind a clock gate or a clock buffer
// sees its edge a few delta cycles after the flop that feeds its SI. We update
// QN with a nonblocking assignment to keep the old value visible to every late
// edge in the same time step, as a real hold margin would.
module scan_flop (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// Latch open while CLK is low
module scan_clock_gate (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// SRAM macros
// Their pins are on no chain, so the read data stays undriven.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
endmodule
