`timescale 1ps/1ps

// Records every change at the block's ports, for replay on the netlist
module port_probe (
  input logic clk,
  input logic rst_n,
  input logic frame_valid,
  input logic frame_ready,
  input logic [127:0] frame_data,
  input logic weight_valid,
  input logic weight_ready,
  input logic [127:0] weight_data,
  input logic token_valid,
  input logic token_ready,
  input logic [31:0] token_data,
  input logic score_valid,
  input logic score_ready,
  input logic [63:0] score_data,
  input logic clk_cfg,
  input logic rst_cfg_n,
  input logic cfg_req,
  input logic cfg_we,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic scan_en,
  input logic scan_mode,
  input logic [8:0] scan_in,
  input logic [8:0] scan_out
);

  wire [352:0] inputs = {clk, clk_cfg, rst_n, rst_cfg_n, frame_valid, weight_valid, token_valid, score_ready,
                         cfg_req, cfg_we, scan_en, scan_mode, cfg_addr, cfg_wdata, scan_in, token_data,
                         frame_data, weight_data};
  wire [109:0] outputs = {frame_ready, weight_ready, token_ready, score_valid, cfg_ack, score_data, cfg_rdata,
                          scan_out};

  string path;
  integer record = 0;
  longint last = -1;

  initial begin
    if ($value$plusargs("port_record=%s", path)) begin
      record = $fopen(path, "w");
      if (record == 0) begin
        $fatal(1, "cannot write %s", path);
      end
    end
  end

  // One line per time step with a change at an input, written once the step has settled
  always @(inputs) begin
    if (record != 0 && $time != last) begin
      last = $time;
      $fstrobe(record, "%0d %h %h", $time, inputs, outputs);
    end
  end

  final begin
    if (record != 0) begin
      $fclose(record);
    end
  end

endmodule

bind shiprock_are port_probe u_port_probe (.*);
