// SHIPROCK-ARE attention rescoring engine, top level
module shiprock_are
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [127:0] frame_data,

  input  logic         weight_valid,
  output logic         weight_ready,
  input  logic [127:0] weight_data,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [31:0]  token_data,

  output logic         score_valid,
  input  logic         score_ready,
  output logic [63:0]  score_data,

  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int TAG_W = 16 + ROWS;

  // resets
  logic rst;
  logic rst_cfg;

  are_reset_sync u_rst_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_out(rst)
  );

  are_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_n_in(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out(rst_cfg)
  );

  // The chains are stitched into the netlist by the flow.
  assign scan_out = '0;

  // registers and crossing
  logic              acc_req;
  logic              acc_we;
  logic [11:0]       acc_addr;
  logic [31:0]       acc_wdata;
  logic [31:0]       acc_rdata;
  logic [8:0]        cfg_frames;
  logic [12:0]       cfg_vocab;
  logic [7:0]        cfg_live;
  logic [5*22-1:0]   cfg_rq;
  logic              start;
  logic              busy;
  logic              loading;
  logic              token_error_set;
  logic              start_ignored_set;
  logic [15:0]       step_count;
  logic [31:0]       step_cycles;

  // weight buffer and frame store
  logic              head_valid;
  logic [127:0]      head_data;
  logic              pop;
  logic              load_start;
  logic [8:0]        frames;
  logic              load_done;
  logic [3:0]        frame_rd_en;
  logic [31:0]       frame_rd_addr;
  logic [ROWS*2-1:0] row_bank;
  logic [ROWS*5-1:0] row_byte;
  logic              cap_en;
  logic [ROWS*8-1:0] row_bytes;

  // array, drain and requantizer
  logic                 op_valid;
  logic                 op_first;
  logic                 op_last;
  logic [ROWS*8-1:0]    row_data;
  logic [ROWS-1:0]      row_en;
  logic [63:0]          lane_data;
  logic [ROWS*32-1:0]   bias;
  logic [TAG_W-1:0]     group_tag;
  logic [7:0]           live;
  logic                 group_done;
  logic [TAG_W-1:0]     done_tag;
  logic [ROWS*8*32-1:0] acc;
  logic                 slot_go;
  logic                 slot_valid;
  logic [11:0]          slot_row;
  logic [2:0]           slot_hyp;
  logic [3:0]           slot_phase;
  logic                 slot_last;
  logic [31:0]          slot_acc;
  logic                 drain_room;
  logic                 drain_busy;
  logic [15:0]          rq_mult;
  logic [5:0]           rq_shift;
  logic                 res_go;
  logic                 res_valid;
  logic [11:0]          res_row;
  logic [2:0]           res_hyp;
  logic [3:0]           res_phase;
  logic                 res_last;
  logic [15:0]          res_value;
  logic                 requant_busy;

  // cell unit, normalizer and scorer
  logic              cold_load;
  logic              cold_sel;
  logic              lstm_busy;
  logic              score_start;
  logic              norm_start;
  logic              norm_done;
  logic              norm_busy;
  logic              ctx_exp_valid;
  logic [63:0]       att;
  logic              att_valid;
  logic              utt_start;
  logic              vocab_start;
  logic              vocab_end;
  logic              final_done;
  logic              scorer_busy;
  logic [12:0]       vocab;
  logic [95:0]       tokens;
  logic [2:0]        emit_hyp;
  logic [63:0]       emit_word;

  // state store
  logic              new_sel;
  logic              a_req;
  logic              a_old;
  logic              a_zero;
  logic [7:0]        a_addr;
  logic              a_rvalid;
  logic              b_req;
  logic [7:0]        b_addr;
  logic              b_ack;
  logic              b_rvalid;
  logic [127:0]      rd_data;
  logic              e_req;
  logic [7:0]        e_addr;
  logic [127:0]      e_data;
  logic              e_ack;
  logic              q_req;
  logic [7:0]        q_addr;
  logic [127:0]      q_data;
  logic              q_ack;
  logic              c_req;
  logic [7:0]        c_addr;
  logic [127:0]      c_data;
  logic              c_ack;
  logic              n_req;
  logic [7:0]        n_addr;
  logic [127:0]      n_data;
  logic              n_ack;

  are_cfg_bridge u_bridge (
    .clk(clk),
    .rst(rst),
    .clk_cfg(clk_cfg),
    .rst_cfg(rst_cfg),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  are_regs u_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .cfg_frames(cfg_frames),
    .cfg_vocab(cfg_vocab),
    .cfg_live(cfg_live),
    .cfg_rq(cfg_rq),
    .start(start),
    .busy(busy),
    .loading(loading),
    .token_error_set(token_error_set),
    .start_ignored_set(start_ignored_set),
    .step_count(step_count),
    .step_cycles(step_cycles)
  );

  are_seq u_seq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .cfg_frames(cfg_frames),
    .cfg_vocab(cfg_vocab),
    .cfg_live(cfg_live),
    .cfg_rq(cfg_rq),
    .busy(busy),
    .loading(loading),
    .token_error_set(token_error_set),
    .start_ignored_set(start_ignored_set),
    .step_count(step_count),
    .step_cycles(step_cycles),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .load_start(load_start),
    .frames(frames),
    .load_done(load_done),
    .frame_rd_en(frame_rd_en),
    .frame_rd_addr(frame_rd_addr),
    .row_bank(row_bank),
    .row_byte(row_byte),
    .cap_en(cap_en),
    .row_bytes(row_bytes),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .row_data(row_data),
    .row_en(row_en),
    .lane_data(lane_data),
    .bias(bias),
    .group_tag(group_tag),
    .live(live),
    .drain_room(drain_room),
    .drain_busy(drain_busy),
    .requant_busy(requant_busy),
    .rq_mult(rq_mult),
    .rq_shift(rq_shift),
    .lstm_busy(lstm_busy),
    .cold_load(cold_load),
    .cold_sel(cold_sel),
    .norm_busy(norm_busy),
    .norm_done(norm_done),
    .score_start(score_start),
    .norm_start(norm_start),
    .ctx_exp_valid(ctx_exp_valid),
    .att(att),
    .att_valid(att_valid),
    .scorer_busy(scorer_busy),
    .final_done(final_done),
    .utt_start(utt_start),
    .vocab_start(vocab_start),
    .vocab_end(vocab_end),
    .vocab(vocab),
    .tokens(tokens),
    .emit_hyp(emit_hyp),
    .emit_word(emit_word),
    .new_sel(new_sel),
    .a_req(a_req),
    .a_old(a_old),
    .a_zero(a_zero),
    .a_addr(a_addr),
    .a_rvalid(a_rvalid),
    .rd_data(rd_data),
    .e_req(e_req),
    .e_addr(e_addr),
    .e_data(e_data),
    .e_ack(e_ack)
  );

  are_weight_buffer u_weight_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .weight_valid(weight_valid),
    .weight_data(weight_data),
    .weight_ready(weight_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  are_frame_store #(
    .ROWS(ROWS)
  ) u_frame_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_ready(frame_ready),
    .load_start(load_start),
    .frames(frames),
    .load_done(load_done),
    .loading(),
    .rd_en(frame_rd_en),
    .rd_addr(frame_rd_addr),
    .row_bank(row_bank),
    .row_byte(row_byte),
    .cap_en(cap_en),
    .row_bytes(row_bytes)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  are_mac_array #(
    .ROWS(ROWS)
  ) u_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .row_data(row_data),
    .row_en(row_en),
    .lane_data(lane_data),
    .hyp_en(live),
    .bias(bias),
    .group_tag(group_tag),
    .group_done(group_done),
    .done_tag(done_tag),
    .acc(acc)
  );

  are_drain #(
    .ROWS(ROWS)
  ) u_drain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_done(group_done),
    .done_tag(done_tag),
    .acc(acc),
    .hyp_live(live),
    .slot_go(slot_go),
    .slot_valid(slot_valid),
    .slot_row(slot_row),
    .slot_hyp(slot_hyp),
    .slot_phase(slot_phase),
    .slot_last(slot_last),
    .slot_acc(slot_acc),
    .room(drain_room),
    .busy(drain_busy)
  );

  are_requant u_requant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_go(slot_go),
    .slot_valid(slot_valid),
    .slot_row(slot_row),
    .slot_hyp(slot_hyp),
    .slot_phase(slot_phase),
    .slot_last(slot_last),
    .slot_acc(slot_acc),
    .rq_mult(rq_mult),
    .rq_shift(rq_shift),
    .res_go(res_go),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_hyp(res_hyp),
    .res_phase(res_phase),
    .res_last(res_last),
    .res_value(res_value),
    .pk_wr_req(q_req),
    .pk_wr_addr(q_addr),
    .pk_wr_data(q_data),
    .pk_wr_ack(q_ack),
    .busy(requant_busy)
  );

  are_lstm_cell u_lstm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .res_go(res_go),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_hyp(res_hyp),
    .res_phase(res_phase),
    .res_last(res_last),
    .res_value(res_value),
    .cold_data(rd_data),
    .cold_load(cold_load),
    .cold_sel(cold_sel),
    .wr_req(c_req),
    .wr_addr(c_addr),
    .wr_data(c_data),
    .wr_ack(c_ack),
    .busy(lstm_busy)
  );

  are_normalizer u_norm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .res_go(res_go),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_hyp(res_hyp),
    .res_phase(res_phase),
    .res_last(res_last),
    .res_value(res_value),
    .frames(frames),
    .score_start(score_start),
    .norm_start(norm_start),
    .norm_done(norm_done),
    .ctx_exp_valid(ctx_exp_valid),
    .ctx_exp(rd_data),
    .att(att),
    .att_valid(att_valid),
    .wr_req(n_req),
    .wr_addr(n_addr),
    .wr_data(n_data),
    .wr_ack(n_ack),
    .rd_req(b_req),
    .rd_addr(b_addr),
    .rd_ack(b_ack),
    .rd_data(rd_data),
    .rd_valid(b_rvalid),
    .busy(norm_busy)
  );

  are_scorer u_scorer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .res_go(res_go),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_hyp(res_hyp),
    .res_phase(res_phase),
    .res_last(res_last),
    .res_value(res_value),
    .hyp_live(live),
    .vocab(vocab),
    .tokens(tokens),
    .utt_start(utt_start),
    .vocab_start(vocab_start),
    .vocab_end(vocab_end),
    .final_done(final_done),
    .emit_hyp(emit_hyp),
    .emit_word(emit_word),
    .busy(scorer_busy)
  );

  are_state_store u_state_store (
    .clk(clk),
    .rst(rst),
    .new_sel(new_sel),
    .a_req(a_req),
    .a_old(a_old),
    .a_addr(a_addr),
    .a_zero(a_zero),
    .b_req(b_req),
    .b_addr(b_addr),
    .b_ack(b_ack),
    .rd_data(rd_data),
    .a_rvalid(a_rvalid),
    .b_rvalid(b_rvalid),
    .e_req(e_req),
    .e_addr(e_addr),
    .e_data(e_data),
    .e_ack(e_ack),
    .q_req(q_req),
    .q_addr(q_addr),
    .q_data(q_data),
    .q_ack(q_ack),
    .c_req(c_req),
    .c_addr(c_addr),
    .c_data(c_data),
    .c_ack(c_ack),
    .n_req(n_req),
    .n_addr(n_addr),
    .n_data(n_data),
    .n_ack(n_ack)
  );

endmodule
