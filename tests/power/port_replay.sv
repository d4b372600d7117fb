`timescale 1ps/1fs

// Drives the netlist with the port changes that port_probe recorded, and checks its outputs
module port_replay;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic frame_valid = 1'b0;
  logic weight_valid = 1'b0;
  logic token_valid = 1'b0;
  logic score_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [8:0] scan_in = '0;
  logic [31:0] token_data = '0;
  logic [127:0] frame_data = '0;
  logic [127:0] weight_data = '0;
  wire frame_ready;
  wire weight_ready;
  wire token_ready;
  wire score_valid;
  wire [63:0] score_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  shiprock_are dut (.*);

  wire [109:0] outputs = {frame_ready, weight_ready, token_ready, score_valid, cfg_ack, score_data, cfg_rdata,
                          scan_out};

  string path;
  integer record;
  longint time_ps;
  logic [352:0] next;
  logic [109:0] expected;
  logic [109:0] previous;
  int lines = 0;
  int mismatches = 0;

  initial begin
    if (!$value$plusargs("port_record=%s", path)) begin
      $fatal(1, "+port_record=PATH is required");
    end
    record = $fopen(path, "r");
    if (record == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(record, "%d %h %h\n", time_ps, next, expected) == 3) begin
      if (time_ps > $realtime) begin
        #(time_ps - $realtime);
      end

      // Outputs settled since the last change must be the recorded ones
      if (lines > 0 && outputs !== previous) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("REPLAY mismatch at %0d ps: outputs %h, recorded %h", $time, outputs, previous);
        end
      end

      // The other inputs follow the clocks by half a picosecond. The testbench changes them with
      // nonblocking writes at the edge, and Verilator does not order those against the netlist's
      // flops when a separate process drives both.
      clk = next[352];
      clk_cfg = next[351];
      #0.5;
      {rst_n, rst_cfg_n, frame_valid, weight_valid, token_valid, score_ready, cfg_req, cfg_we, scan_en, scan_mode,
       cfg_addr, cfg_wdata, scan_in, token_data, frame_data, weight_data} = next[350:0];
      previous = expected;
      lines++;
    end
    #1;
    if (outputs !== previous) begin
      mismatches++;
    end
    $fclose(record);
    if (lines == 0 || mismatches != 0) begin
      $display("REPLAY FAIL %0d lines, %0d output mismatches", lines, mismatches);
    end else begin
      $display("REPLAY PASS %0d lines", lines);
    end
    $finish;
  end

endmodule
