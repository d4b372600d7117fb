// Configuration and status registers in the core domain
module are_regs
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // access from the bridge
  input  logic acc_req,
  input  logic acc_we,
  input  logic [11:0] acc_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] acc_rdata,

  // configuration to the sequencer
  output logic [8:0] cfg_frames,
  output logic [12:0] cfg_vocab,
  output logic [7:0] cfg_live,
  output logic [5*22-1:0] cfg_rq,
  output logic start,

  // status from the sequencer
  input  logic busy,
  input  logic loading,
  input  logic token_error_set,
  input  logic start_ignored_set,
  input  logic [15:0] step_count,
  input  logic [31:0] step_cycles
);

  logic write;
  logic gclk_write;
  logic token_error;
  logic start_ignored;
  logic status_write;

  assign write = acc_req & acc_we;
  assign status_write = write & (acc_addr == REG_STATUS);

  // read-write registers
  are_clock_gate u_cg_write (
    .clk        (clk),
    .enable     (write | rst),
    .test_enable(scan_en),
    .gclk       (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    if (rst) begin
      cfg_frames <= 9'd256;
      cfg_vocab <= 13'd4096;
      cfg_live <= 8'hFF;
      for (int i = 0; i < 5; i++) begin
        cfg_rq[22*i +: 22] <= 22'd1;
      end
    end else if (write) begin
      if (acc_addr == REG_FRAMES) begin
        cfg_frames <= acc_wdata[8:0];
      end
      if (acc_addr == REG_VOCAB) begin
        cfg_vocab <= acc_wdata[12:0];
      end
      if (acc_addr == REG_LIVE) begin
        cfg_live <= acc_wdata[7:0];
      end
      for (int i = 0; i < 5; i++) begin
        if (acc_addr == REG_RQ_LSTM + 12'(4 * i)) begin
          cfg_rq[22*i +: 22] <= acc_wdata[21:0];
        end
      end
    end
  end

  // start pulse and sticky status
  // A status event in the same cycle as its write-one-to-clear stays set, so no
  // event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      token_error <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      start <= write & (acc_addr == REG_CONTROL) & acc_wdata[0];
      token_error <= token_error_set | (token_error & ~(status_write & acc_wdata[2]));
      start_ignored <= start_ignored_set | (start_ignored & ~(status_write & acc_wdata[3]));
    end
  end

  // read mux
  always_comb begin
    case (acc_addr)
      REG_ID: acc_rdata = ID_VALUE;
      REG_STATUS: acc_rdata = {28'd0, start_ignored, token_error, loading, busy};
      REG_FRAMES: acc_rdata = {23'd0, cfg_frames};
      REG_VOCAB: acc_rdata = {19'd0, cfg_vocab};
      REG_LIVE: acc_rdata = {24'd0, cfg_live};
      REG_STEP: acc_rdata = {16'd0, step_count};
      REG_STEP_CYCLES: acc_rdata = step_cycles;
      REG_RQ_LSTM: acc_rdata = {10'd0, cfg_rq[21:0]};
      REG_RQ_QUERY: acc_rdata = {10'd0, cfg_rq[43:22]};
      REG_RQ_SCORE: acc_rdata = {10'd0, cfg_rq[65:44]};
      REG_RQ_CONTEXT: acc_rdata = {10'd0, cfg_rq[87:66]};
      REG_RQ_VOCAB: acc_rdata = {10'd0, cfg_rq[109:88]};
      default: acc_rdata = '0;
    endcase
  end

endmodule
