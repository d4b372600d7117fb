// Deliberately faulty top for the four-state reset check: frame_ready comes from a
// flop that no reset reaches, so the check must report it unknown and fail.
module shiprock_are (
  input clk, input rst_n, input clk_cfg, input rst_cfg_n,
  input frame_valid, output frame_ready, input [127:0] frame_data,
  input weight_valid, output weight_ready, input [127:0] weight_data,
  input token_valid, output token_ready, input [31:0] token_data,
  output score_valid, input score_ready, output [63:0] score_data,
  input cfg_req, input cfg_we, input [11:0] cfg_addr, input [31:0] cfg_wdata,
  output cfg_ack, output [31:0] cfg_rdata,
  input scan_en, input scan_mode, input [8:0] scan_in, output [8:0] scan_out
);
  reg held;
  always @(posedge clk) held <= held;
  assign frame_ready = held;
  assign weight_ready = 1'b0;
  assign token_ready = 1'b0;
  assign score_valid = 1'b0;
  assign score_data = 64'd0;
  assign cfg_ack = cfg_req;
  assign cfg_rdata = 32'd0;
  assign scan_out = 9'd0;
endmodule
