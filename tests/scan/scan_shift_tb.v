// Shift testbench: patterns in, chain outputs out, one line per clock cycle
`timescale 1ns/1ps
module scan_shift_tb;

  reg clk = 1'b0;
  reg clk_cfg = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire frame_ready;
  wire weight_ready;
  wire token_ready;
  wire score_valid;
  wire [63:0] score_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  reg [8:0] pattern [0:65535];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] core_file;
  reg [8*512-1:0] config_file;
  integer core_cycles;
  integer config_cycles;
  integer core_trace;
  integer config_trace;
  integer core_done = 0;
  integer config_done = 0;

  // Both clocks at 100 MHz, out of phase
  always #5 clk = ~clk;
  initial begin
    #2;
    forever #5 clk_cfg = ~clk_cfg;
  end

  shiprock_are dut (
    .clk(clk), .rst_n(1'b1), .clk_cfg(clk_cfg), .rst_cfg_n(1'b1),
    .frame_valid(1'b0), .frame_ready(frame_ready), .frame_data(128'd0),
    .weight_valid(1'b0), .weight_ready(weight_ready), .weight_data(128'd0),
    .token_valid(1'b0), .token_ready(token_ready), .token_data(32'd0),
    .score_valid(score_valid), .score_ready(1'b0), .score_data(score_data),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'd0), .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("core_trace=%s", core_file)
        || !$value$plusargs("config_trace=%s", config_file) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("config_cycles=%d", config_cycles)) begin
      $display("SCAN TB missing plusargs");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, (core_cycles > config_cycles ? core_cycles : config_cycles) - 1);
    core_trace = $fopen(core_file, "w");
    config_trace = $fopen(config_file, "w");
  end

  // Drive at the falling edge, record what the rising edge shifted out
  initial begin : core_shift
    integer cycle;
    @(negedge clk);
    for (cycle = 0; cycle <= core_cycles; cycle = cycle + 1) begin
      if (cycle > 0)
        $fdisplay(core_trace, "%b", scan_out[7:0]);
      if (cycle < core_cycles)
        scan_in[7:0] = pattern[cycle][7:0];
      if (cycle < core_cycles)
        @(negedge clk);
    end
    core_done = 1;
  end

  initial begin : config_shift
    integer cycle;
    @(negedge clk_cfg);
    for (cycle = 0; cycle <= config_cycles; cycle = cycle + 1) begin
      if (cycle > 0)
        $fdisplay(config_trace, "%b", scan_out[8]);
      if (cycle < config_cycles)
        scan_in[8] = pattern[cycle][8];
      if (cycle < config_cycles)
        @(negedge clk_cfg);
    end
    config_done = 1;
  end

  initial begin
    wait (core_done && config_done);
    $fclose(core_trace);
    $fclose(config_trace);
    $display("SCAN TB done");
    $finish;
  end

endmodule
