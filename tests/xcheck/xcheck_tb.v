`timescale 1ns/1ps
module xcheck_tb;

  reg clk = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg frame_valid = 1'b0;
  reg [127:0] frame_data = 128'd0;
  reg weight_valid = 1'b0;
  reg [127:0] weight_data = 128'd0;
  reg token_valid = 1'b0;
  reg [31:0] token_data = 32'd0;
  reg score_ready = 1'b0;
  reg cfg_req = 1'b0;
  reg cfg_we = 1'b0;
  reg [11:0] cfg_addr = 12'd0;
  reg [31:0] cfg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [8:0] scan_in = 9'd0;

  wire frame_ready;
  wire weight_ready;
  wire token_ready;
  wire score_valid;
  wire [63:0] score_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  integer errors = 0;
  integer checks = 0;
  integer cycle;

  always #0.4715 clk = ~clk;
  always #2.5 clk_cfg = ~clk_cfg;

  shiprock_are dut (
    .clk(clk), .rst_n(rst_n), .clk_cfg(clk_cfg), .rst_cfg_n(rst_cfg_n),
    .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
    .weight_valid(weight_valid), .weight_ready(weight_ready), .weight_data(weight_data),
    .token_valid(token_valid), .token_ready(token_ready), .token_data(token_data),
    .score_valid(score_valid), .score_ready(score_ready), .score_data(score_data),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // control outputs must be known
  task check_controls;
    input [8*16-1:0] where;
    begin
      checks = checks + 1;
      if ((^{frame_ready, weight_ready, token_ready, score_valid, cfg_ack}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK unknown control output at %0t (%0s): frame_ready=%b weight_ready=%b token_ready=%b score_valid=%b cfg_ack=%b",
                   $time, where, frame_ready, weight_ready, token_ready, score_valid, cfg_ack);
      end
    end
  endtask

  initial begin
    // resets at their minimum lengths, plus the synchronizers
    repeat (20) @(posedge clk);
    repeat (6) @(posedge clk_cfg);
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("in reset");
    end
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    frame_valid = 1'b1;
    weight_valid = 1'b1;
    token_valid = 1'b1;
    score_ready = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // one register read through the bridge
    @(posedge clk_cfg);
    cfg_addr <= 12'h000;
    cfg_we <= 1'b0;
    cfg_req <= 1'b1;
    for (cycle = 0; cycle < 400 && cfg_ack !== 1'b1; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("register read");
    end
    if (cfg_ack !== 1'b1) begin
      errors = errors + 1;
      $display("XCHECK register read was never acknowledged");
    end
    else if ((^cfg_rdata) === 1'bx) begin
      errors = errors + 1;
      $display("XCHECK unknown read data %h", cfg_rdata);
    end
    @(posedge clk_cfg);
    cfg_req <= 1'b0;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after access");
    end

    $display("XCHECK checks=%0d errors=%0d", checks, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
