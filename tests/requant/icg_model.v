// Behavioural stand-in for the kit's clock-gating cell, for this bench only
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
