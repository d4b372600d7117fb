// Clock gate, the kit's integrated clock-gating cell
module are_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA (enable),
    .SE  (test_enable),
    .CLK (clk)
  );

endmodule
