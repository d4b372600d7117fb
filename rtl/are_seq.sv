// Sequencer of the rescoring engine.
// An utterance runs LOAD and then decoder steps, each a fixed order of phases
// with a barrier between phases that waits until every unit has been idle for
// a few cycles. Inside an array phase the issue stage walks the row groups and
// the inner index k and unpacks the weight stream, and the operand pipeline
// turns each issue into reads and array operands four cycles later. A stall
// holds only the issue stage.
module are_seq
  import are_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // registers
  input  logic                   start,
  input  logic [8:0]             cfg_frames,
  input  logic [12:0]            cfg_vocab,
  input  logic [7:0]             cfg_live,
  input  logic [5*22-1:0]        cfg_rq,
  output logic                   busy,
  output logic                   loading,
  output logic                   token_error_set,
  output logic                   start_ignored_set,
  output logic [15:0]            step_count,
  output logic [31:0]            step_cycles,

  // token and score ports
  input  logic                   token_valid,
  output logic                   token_ready,
  input  logic [31:0]            token_data,
  output logic                   score_valid,
  input  logic                   score_ready,
  output logic [63:0]            score_data,

  // weight buffer
  input  logic                   head_valid,
  input  logic [127:0]           head_data,
  output logic                   pop,

  // frame store
  output logic                   load_start,
  output logic [8:0]             frames,
  input  logic                   load_done,
  output logic [3:0]             frame_rd_en,
  output logic [31:0]            frame_rd_addr,
  output logic [ROWS*2-1:0]      row_bank,
  output logic [ROWS*5-1:0]      row_byte,
  output logic                   cap_en,
  input  logic [ROWS*8-1:0]      row_bytes,

  // MAC array
  output logic                   op_valid,
  output logic                   op_first,
  output logic                   op_last,
  output logic [ROWS*8-1:0]      row_data,
  output logic [ROWS-1:0]        row_en,
  output logic [63:0]            lane_data,
  output logic [ROWS*32-1:0]     bias,
  output logic [16+ROWS-1:0]     group_tag,
  output logic [7:0]             live,

  // drain and requantizer
  input  logic                   drain_room,
  input  logic                   drain_busy,
  input  logic                   requant_busy,
  output logic [15:0]            rq_mult,
  output logic [5:0]             rq_shift,

  // LSTM cell unit
  input  logic                   lstm_busy,
  output logic                   cold_load,
  output logic                   cold_sel,

  // normalizer
  input  logic                   norm_busy,
  input  logic                   norm_done,
  output logic                   score_start,
  output logic                   norm_start,
  output logic                   ctx_exp_valid,
  input  logic [63:0]            att,
  input  logic                   att_valid,

  // scorer
  input  logic                   scorer_busy,
  input  logic                   final_done,
  output logic                   utt_start,
  output logic                   vocab_start,
  output logic                   vocab_end,
  output logic [12:0]            vocab,
  output logic [95:0]            tokens,
  output logic [2:0]             emit_hyp,
  input  logic [63:0]            emit_word,

  // state store
  output logic                   new_sel,
  output logic                   a_req,
  output logic                   a_old,
  output logic                   a_zero,
  output logic [7:0]             a_addr,
  input  logic                   a_rvalid,
  input  logic [127:0]           rd_data,
  output logic                   e_req,
  output logic [7:0]             e_addr,
  output logic [127:0]           e_data,
  input  logic                   e_ack
);

  localparam int SCORE_ROWS = (ROWS < 4) ? ROWS : 4;
  localparam int DRAIN_GAP = ROWS * HYPS;
  localparam int LSTM_BEATS = LSTM_K * ROWS / 16;
  localparam int HIDDEN_BEATS = HIDDEN * ROWS / 16;
  localparam int EMB_BEATS = EMBED / 2;

  typedef enum logic [1:0] {
    SUB_SETUP = 2'd0,
    SUB_RUN   = 2'd1,
    SUB_WAIT  = 2'd2,
    SUB_FINAL = 2'd3
  } sub_t;

  phase_t phase;
  phase_t phase_next;
  sub_t   sub;
  sub_t   sub_next;

  logic in_emb;
  logic in_lstm;
  logic in_query;
  logic in_score;
  logic in_context;
  logic in_vocab;
  logic weighted;
  logic framed;

  assign in_emb = phase == PH_EMB;
  assign in_lstm = phase == PH_LSTM;
  assign in_query = phase == PH_QUERY;
  assign in_score = phase == PH_SCORE;
  assign in_context = phase == PH_CONTEXT;
  assign in_vocab = phase == PH_VOCAB;
  assign weighted = in_lstm | in_query | in_vocab;
  assign framed = in_score | in_context;

  // working copies of the configuration
  logic [8:0]      frames_w;
  logic [12:0]     vocab_w;
  logic [7:0]      live_w;
  logic [5*22-1:0] rq_w;
  logic            first_step;
  logic            new_sel_q;
  logic [8:0]      frames_clamped;
  logic [12:0]     vocab_clamped;

  always_comb begin
    frames_clamped = cfg_frames;
    if (cfg_frames == 9'd0) begin
      frames_clamped = 9'd1;
    end else if (cfg_frames > 9'd256) begin
      frames_clamped = 9'd256;
    end
    vocab_clamped = cfg_vocab;
    if (cfg_vocab == 13'd0) begin
      vocab_clamped = 13'd1;
    end else if (cfg_vocab > 13'd4096) begin
      vocab_clamped = 13'd4096;
    end
  end

  // port side
  logic [7:0] token_last;
  logic       tokens_complete;
  logic       emit_done;
  logic       step_begin_q;
  logic       emit_go_q;

  are_seq_ports u_ports (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .take_tokens(busy & ~loading),
    .live(live_w),
    .step_begin(step_begin_q),
    .emit_go(emit_go_q),
    .tokens(tokens),
    .token_last(token_last),
    .tokens_complete(tokens_complete),
    .token_error_set(token_error_set),
    .emit_hyp(emit_hyp),
    .emit_word(emit_word),
    .emit_done(emit_done)
  );

  // issue stage state
  logic [8:0]            k;
  logic [11:0]           base;
  logic [5:0]            credit;
  logic [119:0]          residue;
  logic [3:0]            residue_count;
  logic [ROWS*32-1:0]    bias_q;
  logic                  bias_have;
  logic                  bias_index;
  logic [6:0]            beats_left;
  logic [21:0]           rq_current;
  logic [5:0]            emb_count;
  logic                  emb_full;
  logic [7:0]            emb_addr;
  logic [127:0]          emb_data;

  // group limits of the phase
  logic [8:0]  k_final;
  logic [12:0] row_limit;
  logic [12:0] base_step;
  logic        group_final;
  logic        k_first;
  logic        k_end;

  always_comb begin
    k_final = 9'd127;
    row_limit = 13'd0;
    case (phase)
      PH_LSTM: begin
        k_final = 9'(LSTM_K - 1);
        row_limit = 13'(LSTM_ROWS);
      end
      PH_QUERY: begin
        row_limit = 13'(QUERY_ROWS);
      end
      PH_SCORE: begin
        row_limit = {4'd0, frames_w};
      end
      PH_CONTEXT: begin
        k_final = frames_w - 9'd1;
        row_limit = 13'(HIDDEN);
      end
      PH_VOCAB: begin
        row_limit = vocab_w;
      end
      default: begin
      end
    endcase
  end

  // A CONTEXT group never crosses a 32-byte frame word, so the last group of
  // each word is short when ROWS does not divide 32.
  always_comb begin
    if (in_context) begin
      if ({1'b0, base[4:0]} + 6'(ROWS) >= 6'd32) begin
        base_step = {1'b0, base[11:5] + 7'd1, 5'd0};
      end else begin
        base_step = {1'b0, base} + 13'(ROWS);
      end
    end else if (in_score) begin
      base_step = {1'b0, base} + 13'(SCORE_ROWS);
    end else begin
      base_step = {1'b0, base} + 13'(ROWS);
    end
  end

  assign group_final = base_step >= row_limit;
  assign k_first = k == 9'd0;
  assign k_end = k == k_final;

  // row enables of the group
  logic [ROWS-1:0] row_on;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_on[r] = ({1'b0, base} + 13'(r)) < row_limit;
      if (in_score && r >= SCORE_ROWS) begin
        row_on[r] = 1'b0;
      end
      if (in_context && ({1'b0, base[4:0]} + 6'(r) >= 6'd32)) begin
        row_on[r] = 1'b0;
      end
    end
  end

  // issue decision
  logic running;
  logic need_beat;
  logic bias_wait;
  logic issue;
  logic issue_end;
  logic weight_pop;
  logic bias_pop;
  logic emb_load;
  logic emb_end;

  assign running = (sub == SUB_RUN) & (weighted | framed);
  assign need_beat = residue_count < 4'(ROWS);
  assign bias_wait = weighted & k_first & ~bias_have;
  assign issue = running & ~bias_wait & (~weighted | ~need_beat | head_valid) & (~k_end | (credit == 6'd0));
  assign issue_end = issue & k_end & group_final;
  assign weight_pop = issue & weighted & need_beat;

  // The next group's bias beats are fetched once the current group has taken
  // its last weight beat, in the cycles that need no beat.
  assign bias_pop = running & weighted & ~bias_have & head_valid & ~weight_pop & (k_first | ((beats_left == 7'd0) & ~group_final));

  assign emb_load = in_emb & (sub == SUB_RUN) & (emb_count != 6'(EMB_BEATS)) & head_valid & (~emb_full | e_ack);
  assign emb_end = in_emb & (sub == SUB_RUN) & (emb_count == 6'(EMB_BEATS)) & (~emb_full | e_ack);
  assign pop = weight_pop | bias_pop | emb_load;

  // weight unpacker
  logic [ROWS*8-1:0] weight_bytes;
  logic [119:0]      residue_next;
  logic [3:0]        residue_count_next;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      weight_bytes[8*i +: 8] = residue[8*i +: 8];
      for (int j = 0; j < ROWS; j++) begin
        if (residue_count == 4'(j) && i >= j) begin
          weight_bytes[8*i +: 8] = head_data[8*(i-j) +: 8];
        end
      end
    end
  end

  always_comb begin
    residue_next = residue >> (8 * ROWS);
    residue_count_next = residue_count - 4'(ROWS);
    for (int j = 0; j < ROWS; j++) begin
      if (residue_count == 4'(j)) begin
        residue_next = 120'(head_data >> (8 * (ROWS - j)));
        residue_count_next = 4'(16 - ROWS + j);
      end
    end
  end

  // enables and pulses
  logic run_en_q;
  logic weight_en_q;
  logic emb_en_q;
  logic utt_en_q;
  logic step_en_q;
  logic utt_start_q;
  logic load_start_q;
  logic score_start_q;
  logic norm_start_q;
  logic vocab_start_q;
  logic vocab_end_q;
  logic gclk_run;
  logic gclk_weight;
  logic gclk_emb;
  logic gclk_config;
  logic gclk_utt;
  logic gclk_step;
  logic start_take;
  logic step_end;
  logic barrier;
  logic [7:0] live_after;

  assign start_take = start & (phase == PH_IDLE) & (cfg_live != 8'd0);
  assign start_ignored_set = start & ~start_take;
  assign step_end = (phase == PH_EMIT) & (sub == SUB_RUN) & emit_done;
  assign live_after = live_w & ~token_last;

  // utterance and phase control
  always_comb begin
    phase_next = phase;
    sub_next = sub;
    case (phase)
      PH_IDLE: begin
        if (start_take) begin
          phase_next = PH_LOAD;
          sub_next = SUB_SETUP;
        end
      end
      PH_LOAD: begin
        if (sub == SUB_SETUP) begin
          sub_next = SUB_RUN;
        end else if (load_done) begin
          phase_next = PH_EMB;
          sub_next = SUB_SETUP;
        end
      end
      PH_EMIT: begin
        if (sub == SUB_SETUP) begin
          sub_next = SUB_RUN;
        end else if (step_end) begin
          phase_next = PH_EMB;
          sub_next = SUB_SETUP;
          if (live_after == 8'd0) begin
            phase_next = PH_IDLE;
          end
        end
      end
      default: begin
        case (sub)
          SUB_SETUP: begin
            sub_next = SUB_RUN;
          end
          SUB_RUN: begin
            if (issue_end || emb_end || (phase == PH_NORM && norm_done)) begin
              sub_next = SUB_WAIT;
            end
          end
          SUB_WAIT: begin
            if (barrier) begin
              sub_next = SUB_SETUP;
              case (phase)
                PH_EMB: phase_next = PH_LSTM;
                PH_LSTM: phase_next = PH_QUERY;
                PH_QUERY: phase_next = PH_SCORE;
                PH_SCORE: phase_next = PH_NORM;
                PH_NORM: phase_next = PH_CONTEXT;
                default: phase_next = PH_VOCAB;
              endcase
              if (phase == PH_VOCAB) begin
                sub_next = SUB_FINAL;
              end else if (phase == PH_CONTEXT && !tokens_complete) begin
                phase_next = phase;
                sub_next = SUB_WAIT;
              end
            end
          end
          default: begin
            if (final_done) begin
              phase_next = PH_EMIT;
              sub_next = SUB_SETUP;
            end
          end
        endcase
      end
    endcase
  end

  // EMB and the array phases walk the issue stage
  logic array_next;
  logic weighted_next;

  assign array_next = phase_next != PH_IDLE && phase_next != PH_LOAD && phase_next != PH_NORM && phase_next != PH_EMIT;
  assign weighted_next = phase_next == PH_LSTM || phase_next == PH_QUERY || phase_next == PH_VOCAB;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      sub <= SUB_SETUP;
      run_en_q <= 1'b0;
      weight_en_q <= 1'b0;
      emb_en_q <= 1'b0;
      utt_en_q <= 1'b0;
      step_en_q <= 1'b0;
      utt_start_q <= 1'b0;
      load_start_q <= 1'b0;
      step_begin_q <= 1'b0;
      score_start_q <= 1'b0;
      norm_start_q <= 1'b0;
      vocab_start_q <= 1'b0;
      vocab_end_q <= 1'b0;
      emit_go_q <= 1'b0;
    end else begin
      phase <= phase_next;
      sub <= sub_next;
      run_en_q <= ((sub_next == SUB_SETUP) || (sub_next == SUB_RUN)) && array_next;
      weight_en_q <= ((sub_next == SUB_SETUP) && array_next) || ((sub_next == SUB_RUN) && weighted_next);
      emb_en_q <= (sub_next == SUB_RUN) && (phase_next == PH_EMB);
      utt_en_q <= (phase_next == PH_EMIT) || (phase_next == PH_LOAD && sub_next == SUB_SETUP);
      step_en_q <= (phase_next != PH_IDLE && phase_next != PH_LOAD) || (phase_next == PH_LOAD && sub_next == SUB_SETUP);
      utt_start_q <= phase_next == PH_LOAD && sub_next == SUB_SETUP;
      load_start_q <= phase == PH_LOAD && sub == SUB_SETUP;
      step_begin_q <= phase_next == PH_EMB && sub_next == SUB_SETUP;
      score_start_q <= phase_next == PH_SCORE && sub_next == SUB_SETUP;
      norm_start_q <= phase_next == PH_NORM && sub_next == SUB_SETUP;
      vocab_start_q <= phase_next == PH_VOCAB && sub_next == SUB_SETUP;
      vocab_end_q <= sub_next == SUB_FINAL && sub != SUB_FINAL;
      emit_go_q <= phase_next == PH_EMIT && sub_next == SUB_SETUP;
    end
  end

  assign busy = phase != PH_IDLE;
  assign loading = phase == PH_LOAD;
  assign utt_start = utt_start_q;
  assign load_start = load_start_q;
  assign score_start = score_start_q;
  assign norm_start = norm_start_q;
  assign vocab_start = vocab_start_q;
  assign vocab_end = vocab_end_q;

  // configuration copy at START
  are_clock_gate u_cg_config (
    .clk(clk),
    .enable(utt_start_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_config)
  );

  always_ff @(posedge gclk_config) begin
    if (rst) begin
      frames_w <= 9'd256;
      vocab_w <= 13'd4096;
      rq_w <= '0;
    end else if (utt_start_q) begin
      frames_w <= frames_clamped;
      vocab_w <= vocab_clamped;
      rq_w <= cfg_rq;
    end
  end

  // live mask and ping-pong
  are_clock_gate u_cg_utt (
    .clk(clk),
    .enable(utt_en_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_utt)
  );

  always_ff @(posedge gclk_utt) begin
    if (rst) begin
      live_w <= '0;
      new_sel_q <= 1'b0;
      first_step <= 1'b1;
    end else if (utt_start_q) begin
      live_w <= cfg_live;
      new_sel_q <= 1'b0;
      first_step <= 1'b1;
    end else if (step_end) begin
      live_w <= live_after;
      new_sel_q <= ~new_sel_q;
      first_step <= 1'b0;
    end
  end

  assign frames = frames_w;
  assign vocab = vocab_w;
  assign live = live_w;
  assign new_sel = new_sel_q;

  // step counters
  logic [31:0] cycle_count;

  are_clock_gate u_cg_step (
    .clk(clk),
    .enable(step_en_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_step)
  );

  always_ff @(posedge gclk_step) begin
    if (rst) begin
      cycle_count <= '0;
      step_cycles <= '0;
      step_count <= '0;
    end else begin
      if (step_begin_q) begin
        cycle_count <= 32'd1;
      end else begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (utt_start_q) begin
        step_count <= '0;
      end else if (step_end) begin
        step_count <= step_count + 16'd1;
        step_cycles <= cycle_count + 32'd1;
      end
    end
  end

  // issue stage registers
  are_clock_gate u_cg_run (
    .clk(clk),
    .enable(run_en_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_run)
  );

  always_ff @(posedge gclk_run) begin
    if (rst) begin
      k <= '0;
      base <= '0;
      credit <= '0;
      residue_count <= '0;
      bias_have <= 1'b0;
      bias_index <= 1'b0;
      beats_left <= '0;
      rq_current <= 22'd1;
      emb_count <= '0;
      emb_full <= 1'b0;
    end else if (sub == SUB_SETUP) begin
      k <= '0;
      base <= '0;
      credit <= '0;
      residue_count <= '0;
      bias_have <= 1'b0;
      bias_index <= 1'b0;
      beats_left <= '0;
      emb_count <= '0;
      emb_full <= 1'b0;
      case (phase)
        PH_LSTM: rq_current <= rq_w[0*22 +: 22];
        PH_QUERY: rq_current <= rq_w[1*22 +: 22];
        PH_SCORE: rq_current <= rq_w[2*22 +: 22];
        PH_CONTEXT: rq_current <= rq_w[3*22 +: 22];
        PH_VOCAB: rq_current <= rq_w[4*22 +: 22];
        default: rq_current <= rq_current;
      endcase
    end else begin
      // group walk
      if (issue) begin
        if (k_end) begin
          k <= '0;
          base <= base_step[11:0];
        end else begin
          k <= k + 9'd1;
        end
      end
      if (issue && k_end) begin
        credit <= 6'(DRAIN_GAP - 1);
      end else if (credit != 6'd0) begin
        credit <= credit - 6'd1;
      end

      // weight bytes
      if (issue && weighted) begin
        residue_count <= residue_count_next;
      end
      if (weight_pop) begin
        if (k_first) begin
          beats_left <= 7'(in_lstm ? LSTM_BEATS - 1 : HIDDEN_BEATS - 1);
        end else begin
          beats_left <= beats_left - 7'd1;
        end
      end

      // bias beats
      if (bias_pop) begin
        bias_have <= bias_index == 1'(BIAS_BEATS - 1);
        bias_index <= (BIAS_BEATS > 1) & ~bias_index;
      end else if (issue && weighted && k_first) begin
        bias_have <= 1'b0;
      end

      // embedding beats
      if (emb_load) begin
        emb_full <= 1'b1;
        emb_count <= emb_count + 6'd1;
      end else if (e_ack) begin
        emb_full <= 1'b0;
      end
    end
  end

  // weight residue and bias
  // The bias clears at the start of every phase, so SCORE and CONTEXT groups
  // start from zero.
  are_clock_gate u_cg_weight (
    .clk(clk),
    .enable(weight_en_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_weight)
  );

  always_ff @(posedge gclk_weight) begin
    if (rst) begin
      residue <= '0;
      bias_q <= '0;
    end else if (sub == SUB_SETUP) begin
      bias_q <= '0;
    end else begin
      if (issue && weighted) begin
        residue <= residue_next;
      end
      if (bias_pop) begin
        for (int r = 0; r < ROWS; r++) begin
          if (bias_index == 1'(r / 4)) begin
            bias_q[32*r +: 32] <= head_data[32*(r%4) +: 32];
          end
        end
      end
    end
  end

  // embedding write register
  are_clock_gate u_cg_emb (
    .clk(clk),
    .enable(emb_en_q | rst),
    .test_enable(scan_en),
    .gclk(gclk_emb)
  );

  always_ff @(posedge gclk_emb) begin
    if (rst) begin
      emb_addr <= '0;
      emb_data <= '0;
    end else if (emb_load) begin
      emb_addr <= ST_CONTEXT_BASE + {2'd0, emb_count};
      emb_data <= head_data;
    end
  end

  assign rq_mult = rq_current[15:0];
  assign rq_shift = rq_current[21:16];
  assign bias = bias_q;
  assign e_req = emb_full;
  assign e_addr = emb_addr;
  assign e_data = emb_data;

  // operand pipeline
  logic pipe_busy;

  are_seq_pipe u_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .first_step(first_step),
    .run_en(run_en_q),
    .issue(issue),
    .issue_first(k_first),
    .issue_last(k_end),
    .issue_k(k),
    .issue_base(base),
    .issue_rows(row_on),
    .issue_weight(weighted ? weight_bytes : '0),
    .pipe_busy(pipe_busy),
    .frame_rd_en(frame_rd_en),
    .frame_rd_addr(frame_rd_addr),
    .row_bank(row_bank),
    .row_byte(row_byte),
    .cap_en(cap_en),
    .row_bytes(row_bytes),
    .a_req(a_req),
    .a_old(a_old),
    .a_zero(a_zero),
    .a_addr(a_addr),
    .a_rvalid(a_rvalid),
    .rd_data(rd_data),
    .cold_load(cold_load),
    .cold_sel(cold_sel),
    .ctx_exp_valid(ctx_exp_valid),
    .att(att),
    .att_valid(att_valid),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .row_data(row_data),
    .row_en(row_en),
    .lane_data(lane_data),
    .group_tag(group_tag),
    .drain_room(drain_room)
  );

  // barrier
  logic [1:0] quiet_count;
  logic       quiet;

  // The scorer stays busy with its own tail after VOCAB, which vocab_end
  // covers, so it is left out of that barrier.
  assign quiet = ~pipe_busy & ~emb_full & ~drain_busy & ~requant_busy & ~lstm_busy & ~norm_busy & (~scorer_busy | in_vocab);

  // The barrier asks for four quiet cycles in a row, so a hand-off between two
  // units whose busy flags do not overlap by a cycle is not taken for idle.
  assign barrier = (sub == SUB_WAIT) & quiet & (quiet_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (sub != SUB_WAIT || !quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

endmodule
