// Reset synchronizer, active-low pin to active-high synchronous reset
module are_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are synchronized, because no kit scan flop has an
  // asynchronous reset and every flop resets from rst_out.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // test mode drives the reset straight from the pin
  assign rst_out = scan_mode ? ~rst_n_in : stage2;

endmodule
