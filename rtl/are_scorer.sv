// Scorer. Each logit runs an online log-sum-exp step for its hypothesis: the
// running maximum and target logit are updated in the second stage, and the sum is
// rescaled or extended through the exponent table and written back in the fifth.
// A hypothesis comes by at most once in eight cycles, so every step sees its own
// last update. At the end of VOCAB the eight hypotheses are finalized one after
// another through the log table and a saturating add into their Q12.20 scores.

module are_scorer
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        res_go,
  input  logic        res_valid,
  input  logic [11:0] res_row,
  input  logic [2:0]  res_hyp,
  input  logic [3:0]  res_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        res_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] res_value,
  input  logic [7:0]  hyp_live,
  input  logic [12:0] vocab,
  input  logic [95:0] tokens,
  input  logic        utt_start,
  input  logic        vocab_start,
  input  logic        vocab_end,
  output logic        final_done,
  input  logic [2:0]  emit_hyp,
  output logic [63:0] emit_word,
  output logic        busy
);

  // s EXPT or (s + EXPT) 2^16 reduced to a carry-save pair
  // Both sums go through one tree of six 3:2 levels. The sum without a rescale
  // enters as two rows shifted by 16, so stage 5 takes bits 43:16 either way.
  localparam int TREE_WIDTH = 45;
  localparam int TREE_LEVELS = 6;
  localparam int TREE_TERMS = 16;

  function automatic int tree_terms(input int level);
    int count;
    count = TREE_TERMS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [2*TREE_WIDTH-1:0] sum_tree(input logic [27:0] s, input logic [15:0] e, input logic rescale);
    logic [TREE_WIDTH-1:0] tree [TREE_LEVELS+1][TREE_TERMS];
    for (int l = 0; l <= TREE_LEVELS; l++) begin
      for (int t = 0; t < TREE_TERMS; t++) begin
        tree[l][t] = '0;
      end
    end
    if (rescale) begin
      for (int j = 0; j < 16; j++) begin
        tree[0][j] = e[j] ? TREE_WIDTH'(s) << j : '0;
      end
    end else begin
      tree[0][0] = TREE_WIDTH'(s) << 16;
      tree[0][1] = TREE_WIDTH'(e) << 16;
    end
    for (int l = 0; l < TREE_LEVELS; l++) begin
      for (int n = 0; n < tree_terms(l) / 3; n++) begin
        tree[l+1][2*n] = tree[l][3*n] ^ tree[l][3*n+1] ^ tree[l][3*n+2];
        tree[l+1][2*n+1] = ((tree[l][3*n] & tree[l][3*n+1]) | (tree[l][3*n] & tree[l][3*n+2]) | (tree[l][3*n+1] & tree[l][3*n+2])) << 1;
      end
      for (int k = 0; k < tree_terms(l) % 3; k++) begin
        tree[l+1][2*(tree_terms(l)/3)+k] = tree[l][3*(tree_terms(l)/3)+k];
      end
    end
    return {tree[TREE_LEVELS][1], tree[TREE_LEVELS][0]};
  endfunction

  // per-hypothesis state
  logic signed [15:0] maximum [HYPS];
  logic [27:0]        total [HYPS];
  logic signed [15:0] target [HYPS];
  logic signed [31:0] score [HYPS];
  logic [11:0]        count [HYPS];
  logic [HYPS-1:0]    saturated;
  logic [HYPS-1:0]    out_of_range;

  // input decode
  logic        take_valid;
  logic [11:0] token_of_slot;

  assign take_valid = res_go & res_valid & (res_phase == PH_VOCAB);
  assign token_of_slot = tokens[12*res_hyp +: 12];

  // stage 1
  logic              vocab_clear;
  logic              utt_clear;
  logic              end_pending;
  logic              v1_valid;
  logic [HYPS-1:0]   max_enable;
  logic [HYPS-1:0]   target_enable;
  logic              gclk_v1;
  logic [2:0]        v1_hyp;
  logic signed [15:0] v1_logit;

  always_ff @(posedge clk) begin
    if (rst) begin
      vocab_clear <= 1'b0;
      utt_clear <= 1'b0;
      v1_valid <= 1'b0;
      max_enable <= '0;
      target_enable <= '0;
    end else begin
      vocab_clear <= vocab_start;
      utt_clear <= utt_start;
      v1_valid <= take_valid;
      for (int h = 0; h < HYPS; h++) begin
        max_enable[h] <= take_valid & (res_hyp == 3'(h));
        target_enable[h] <= take_valid & (res_hyp == 3'(h)) & (res_row == token_of_slot);
      end
    end
  end

  are_clock_gate u_cg_v1 (.clk(clk), .enable(take_valid | rst), .test_enable(scan_en), .gclk(gclk_v1));

  always_ff @(posedge gclk_v1) begin
    if (rst) begin
      v1_hyp <= '0;
      v1_logit <= '0;
    end else begin
      v1_hyp <= res_hyp;
      v1_logit <= res_value;
    end
  end

  // stage 2: compare with the running maximum, table index of |z - m|
  logic signed [15:0] current_max;
  logic               above;
  logic signed [14:0] rise_index;
  logic signed [14:0] fall_index;
  logic signed [14:0] index;

  assign current_max = maximum[v1_hyp];
  assign above = v1_logit > current_max;
  assign rise_index = 15'((18'(v1_logit) - 18'(current_max) + 18'sd4) >>> 3);
  assign fall_index = 15'((18'(current_max) - 18'(v1_logit) + 18'sd4) >>> 3);
  assign index = above ? rise_index : fall_index;

  logic       v2_valid;
  logic [2:0] v2_hyp;
  logic       v2_above;
  logic [7:0] v2_index;
  logic       v2_in_table;
  logic       gclk_v2;

  are_clock_gate u_cg_v2 (.clk(clk), .enable(v1_valid | rst), .test_enable(scan_en), .gclk(gclk_v2));

  always_ff @(posedge gclk_v2) begin
    if (rst) begin
      v2_hyp <= '0;
      v2_above <= 1'b0;
      v2_index <= '0;
      v2_in_table <= 1'b0;
    end else begin
      v2_hyp <= v1_hyp;
      v2_above <= above;
      v2_index <= index[7:0];
      v2_in_table <= index[14:8] == 7'd0;
    end
  end

  // stage 3: exponent and the sum of this hypothesis
  logic [15:0] table_value;
  logic        v3_valid;
  logic [2:0]  v3_hyp;
  logic        v3_above;
  logic [15:0] v3_exponent;
  logic [27:0] v3_total;
  logic        gclk_v3;

  are_exp_table u_exp_table (.index(v2_index), .value(table_value));

  are_clock_gate u_cg_v3 (.clk(clk), .enable(v2_valid | rst), .test_enable(scan_en), .gclk(gclk_v3));

  always_ff @(posedge gclk_v3) begin
    if (rst) begin
      v3_hyp <= '0;
      v3_above <= 1'b0;
      v3_exponent <= '0;
      v3_total <= '0;
    end else begin
      v3_hyp <= v2_hyp;
      v3_above <= v2_above;
      v3_exponent <= v2_in_table ? table_value : 16'd0;
      v3_total <= total[v2_hyp];
    end
  end

  // stage 4: s EXPT(z - m) or s + EXPT(m - z) as a carry-save pair
  logic        v4_valid;
  logic        v4_above;
  logic [44:0] v4_sum;
  logic [44:0] v4_carry;
  logic        gclk_v4;
  logic [HYPS-1:0] total_enable;

  are_clock_gate u_cg_v4 (.clk(clk), .enable(v3_valid | rst), .test_enable(scan_en), .gclk(gclk_v4));

  always_ff @(posedge gclk_v4) begin
    if (rst) begin
      v4_above <= 1'b0;
      v4_sum <= '0;
      v4_carry <= '0;
    end else begin
      v4_above <= v3_above;
      {v4_carry, v4_sum} <= sum_tree(v3_total, v3_exponent, v3_above);
    end
  end

  // stage 5: floor(s EXPT / 65536) + 65535, or s + EXPT, written back
  logic [27:0] total_next;

  assign total_next = 28'((v4_sum + v4_carry + (v4_above ? 45'd65535 << 16 : 45'd0)) >> 16);

  always_ff @(posedge clk) begin
    if (rst) begin
      v2_valid <= 1'b0;
      v3_valid <= 1'b0;
      v4_valid <= 1'b0;
      total_enable <= '0;
    end else begin
      v2_valid <= v1_valid;
      v3_valid <= v2_valid;
      v4_valid <= v3_valid;
      for (int h = 0; h < HYPS; h++) begin
        total_enable[h] <= v3_valid & (v3_hyp == 3'(h));
      end
    end
  end

  // online log-sum-exp registers
  for (genvar h = 0; h < HYPS; h++) begin : g_sum
    logic               gclk_max;
    logic               gclk_target;
    logic               gclk_total;
    logic signed [15:0] max_value;
    logic signed [15:0] target_value;
    logic [27:0]        total_value;

    are_clock_gate u_cg_max (.clk(clk), .enable(max_enable[h] | vocab_clear | rst), .test_enable(scan_en), .gclk(gclk_max));
    are_clock_gate u_cg_target (.clk(clk), .enable(target_enable[h] | vocab_clear | rst), .test_enable(scan_en), .gclk(gclk_target));
    are_clock_gate u_cg_total (.clk(clk), .enable(total_enable[h] | vocab_clear | rst), .test_enable(scan_en), .gclk(gclk_total));

    always_ff @(posedge gclk_max) begin
      if (rst | vocab_clear) begin
        max_value <= -16'sd32768;
      end else if (above) begin
        max_value <= v1_logit;
      end
    end

    always_ff @(posedge gclk_target) begin
      if (rst | vocab_clear) begin
        target_value <= -16'sd32768;
      end else begin
        target_value <= v1_logit;
      end
    end

    always_ff @(posedge gclk_total) begin
      if (rst | vocab_clear) begin
        total_value <= '0;
      end else begin
        total_value <= total_next;
      end
    end

    assign maximum[h] = max_value;
    assign target[h] = target_value;
    assign total[h] = total_value;
  end

  // ------------------------------------------------------------------
  // finalization, four cycles per hypothesis

  logic       finalizing;
  logic [2:0] final_hyp;
  logic [1:0] final_step;
  logic       final_start;
  logic       final_last;

  assign final_start = end_pending & ~finalizing & ~v1_valid & ~v2_valid & ~v3_valid & ~v4_valid;
  assign final_last = finalizing & (final_step == 2'd3) & (final_hyp == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      finalizing <= 1'b0;
      final_done <= 1'b0;
    end else begin
      end_pending <= vocab_end | (end_pending & ~final_start);
      finalizing <= final_start | (finalizing & ~final_last);
      final_done <= final_last;
    end
  end

  // working registers
  logic [27:0]        final_total;
  logic [4:0]         lead;
  logic [7:0]         fraction;
  logic               final_zero;
  logic [4:0]         final_lead;
  logic [7:0]         final_fraction;
  logic signed [16:0] final_log;
  logic signed [29:0] final_prob;
  logic [11:0]        ln_value;
  logic signed [16:0] octave;
  logic               gclk_final;
  logic [HYPS-1:0]    score_enable;

  assign final_total = total[final_hyp];

  always_comb begin
    lead = '0;
    for (int b = 0; b < 28; b++) begin
      if (final_total[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign fraction = 8'((final_total << (5'd27 - lead)) >> 19);

  are_ln_table u_ln_table (.index(final_fraction), .value(ln_value));

  assign octave = 17'sd2839 * (17'($signed({1'b0, final_lead})) - 17'sd16);

  are_clock_gate u_cg_final (.clk(clk), .enable(finalizing | final_start | rst), .test_enable(scan_en), .gclk(gclk_final));

  always_ff @(posedge gclk_final) begin
    if (rst | final_start) begin
      final_hyp <= '0;
      final_step <= '0;
      final_zero <= 1'b0;
      final_lead <= '0;
      final_fraction <= '0;
      final_log <= '0;
      final_prob <= '0;
    end else begin
      final_step <= final_step + 2'd1;
      if (final_step == 2'd3) begin
        final_hyp <= final_hyp + 3'd1;
      end
      case (final_step)
        2'd0: begin
          final_zero <= final_total == 28'd0;
          final_lead <= lead;
          final_fraction <= fraction;
        end
        2'd1: begin
          final_log <= final_zero ? 17'sd0 : octave + 17'(ln_value);
        end
        2'd2: begin
          final_prob <= (30'(target[final_hyp]) <<< 12) - (30'(maximum[final_hyp]) <<< 12) - (30'(final_log) <<< 8);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_enable <= '0;
    end else begin
      for (int h = 0; h < HYPS; h++) begin
        score_enable[h] <= finalizing & (final_step == 2'd2) & (final_hyp == 3'(h)) & hyp_live[h];
      end
    end
  end

  // score sums, count and flags
  logic signed [32:0] sum;
  logic               sum_high;
  logic               sum_low;
  logic signed [31:0] sum_saturated;

  assign sum = 33'(score[final_hyp]) + 33'(final_prob);
  assign sum_high = sum > 33'sh0_7FFF_FFFF;
  assign sum_low = sum < -33'sh0_8000_0000;
  assign sum_saturated = sum_high ? 32'sh7FFF_FFFF : sum_low ? -32'sh8000_0000 : sum[31:0];

  for (genvar h = 0; h < HYPS; h++) begin : g_score
    logic               gclk_score;
    logic signed [31:0] score_value;
    logic [11:0]        count_value;
    logic               saturated_value;
    logic               range_value;

    are_clock_gate u_cg_score (.clk(clk), .enable(score_enable[h] | utt_clear | rst), .test_enable(scan_en), .gclk(gclk_score));

    always_ff @(posedge gclk_score) begin
      if (rst | utt_clear) begin
        score_value <= '0;
        count_value <= '0;
        saturated_value <= 1'b0;
        range_value <= 1'b0;
      end else begin
        score_value <= sum_saturated;
        if (count_value != 12'd4095) begin
          count_value <= count_value + 12'd1;
        end
        saturated_value <= saturated_value | sum_high | sum_low;
        range_value <= range_value | ({1'b0, tokens[12*h +: 12]} >= vocab);
      end
    end

    assign score[h] = score_value;
    assign count[h] = count_value;
    assign saturated[h] = saturated_value;
    assign out_of_range[h] = range_value;
  end

  // score word
  assign emit_word = {14'd0, out_of_range[emit_hyp], saturated[emit_hyp], 1'b0, emit_hyp, count[emit_hyp], score[emit_hyp]};

  assign busy = take_valid | v1_valid | v2_valid | v3_valid | v4_valid | end_pending | finalizing;

  // The sum is read two cycles before it is written back, so a hypothesis must
  // not come back within two cycles.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(v1_valid & v2_valid & (v1_hyp == v2_hyp)))
      else $error("hypothesis returned to the scorer after one cycle");
      assert (!(v1_valid & v3_valid & (v1_hyp == v3_hyp)))
      else $error("hypothesis returned to the scorer after two cycles");
    end
  end

endmodule
