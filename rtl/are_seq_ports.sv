// Token and score ports of the sequencer.
// A token word lands in a pin register and is checked against the token table
// in the next cycle. Ready is computed one cycle ahead from the table as it
// will be, so a word is only offered a slot while some live hypothesis still
// lacks its token. The score side walks the hypotheses in order during EMIT and
// queues the words of those whose token carried the last flag in a two-entry
// FIFO whose valid comes from a flop.
module are_seq_ports
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         token_valid,
  output logic         token_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  token_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         score_valid,
  input  logic         score_ready,
  output logic [63:0]  score_data,

  input  logic         take_tokens,
  input  logic [7:0]   live,
  input  logic         step_begin,
  input  logic         emit_go,

  output logic [95:0]  tokens,
  output logic [7:0]   token_last,
  output logic         tokens_complete,
  output logic         token_error_set,

  output logic [2:0]   emit_hyp,
  input  logic [63:0]  emit_word,
  output logic         emit_done
);

  // token pin register and table
  logic        token_ready_q;
  logic        token_en_q;
  logic        token_held;
  logic [11:0] token_value;
  logic [2:0]  token_hyp;
  logic        token_end;
  logic [7:0]  token_have;
  logic [7:0]  have_next;
  logic [7:0]  lacking;
  logic        token_take;
  logic        token_use;
  logic        held_next;
  logic        two_lacking;
  logic        ready_next;
  logic        gclk_token;

  assign token_take = token_valid & token_ready;
  assign token_use = token_held & live[token_hyp] & ~token_have[token_hyp];
  assign token_error_set = token_held & ~token_use;
  assign held_next = token_take;

  always_comb begin
    have_next = step_begin ? 8'd0 : token_have;
    if (token_use) begin
      have_next[token_hyp] = 1'b1;
    end
  end

  assign lacking = live & ~have_next;

  always_comb begin
    two_lacking = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (lacking[i] && lacking[j]) begin
          two_lacking = 1'b1;
        end
      end
    end
  end

  // A word still in the pin register may fill one of the lacking hypotheses,
  // so with one held we need two lacking to open ready.
  assign ready_next = take_tokens & (held_next ? two_lacking : |lacking);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_ready_q <= 1'b0;
      token_en_q <= 1'b0;
    end else begin
      token_ready_q <= ready_next;
      token_en_q <= ready_next | held_next;
    end
  end

  assign token_ready = token_ready_q & ~rst;

  are_clock_gate u_cg_token (
    .clk(clk),
    .enable(token_en_q | step_begin | rst),
    .test_enable(scan_en),
    .gclk(gclk_token)
  );

  always_ff @(posedge gclk_token) begin
    if (rst) begin
      token_held <= 1'b0;
      token_value <= '0;
      token_hyp <= '0;
      token_end <= 1'b0;
      token_have <= '0;
      tokens <= '0;
      token_last <= '0;
    end else begin
      token_held <= held_next;
      if (token_take) begin
        token_value <= token_data[11:0];
        token_hyp <= token_data[18:16];
        token_end <= token_data[31];
      end
      token_have <= have_next;
      if (step_begin) begin
        token_last <= '0;
      end
      for (int h = 0; h < 8; h++) begin
        if (token_use && token_hyp == 3'(h)) begin
          tokens[12*h +: 12] <= token_value;
          token_last[h] <= token_end;
        end
      end
    end
  end

  assign tokens_complete = ((live & ~token_have) == 8'd0) & ~token_held;

  // emission walk
  logic        emit_run;
  logic [2:0]  emit_index;
  logic        emit_want;
  logic        emit_push;
  logic        emit_step;
  logic        score_en_q;
  logic        gclk_score;
  logic [1:0]  queue_count;
  logic [1:0]  count_next;
  logic        queue_wr;
  logic        queue_rd;
  logic [63:0] queue_word [2];
  logic        score_valid_q;
  logic        score_pop;
  logic        run_next;

  assign emit_want = live[emit_index] & token_last[emit_index];
  assign emit_push = emit_run & emit_want & (queue_count != 2'd2);
  assign emit_step = emit_run & (~emit_want | emit_push);
  assign score_pop = score_valid & score_ready;
  assign count_next = queue_count + {1'b0, emit_push} - {1'b0, score_pop};
  assign run_next = emit_go | (emit_run & ~(emit_step & (emit_index == 3'd7)));
  assign emit_hyp = emit_index;
  assign emit_done = ~emit_run & ~emit_go & (queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      score_en_q <= 1'b0;
    end else begin
      score_en_q <= run_next | (count_next != 2'd0);
    end
  end

  are_clock_gate u_cg_score (
    .clk(clk),
    .enable(score_en_q | emit_go | rst),
    .test_enable(scan_en),
    .gclk(gclk_score)
  );

  always_ff @(posedge gclk_score) begin
    if (rst) begin
      emit_run <= 1'b0;
      emit_index <= '0;
      queue_count <= '0;
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
      score_valid_q <= 1'b0;
    end else begin
      emit_run <= run_next;
      if (emit_go) begin
        emit_index <= '0;
      end else if (emit_step) begin
        emit_index <= emit_index + 3'd1;
      end
      queue_count <= count_next;
      if (emit_push) begin
        queue_wr <= ~queue_wr;
      end
      if (score_pop) begin
        queue_rd <= ~queue_rd;
      end
      score_valid_q <= count_next != 2'd0;
    end
  end

  always_ff @(posedge gclk_score) begin
    if (rst) begin
      queue_word[0] <= '0;
      queue_word[1] <= '0;
    end else if (emit_push) begin
      queue_word[queue_wr] <= emit_word;
    end
  end

  assign score_valid = score_valid_q & ~rst;
  assign score_data = queue_word[queue_rd];

endmodule
