// Attention normalizer. In SCORE it keeps the running maximum of each hypothesis
// and packs the eight scores of a frame into one word of the old state macro. NORM
// reads those words back one every eight cycles, replaces each score by its table
// exponent, sums the exponents per hypothesis and writes the word back, and a
// shared restoring divider then forms the eight reciprocals of the sums. A second
// walk over the words turns each exponent into its attention weight with one shared
// multiplier, and in CONTEXT the weights of a frame leave two cycles after its word.

module are_normalizer
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         res_go,
  input  logic         res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  res_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   res_hyp,
  input  logic [3:0]   res_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         res_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  res_value,
  input  logic [8:0]   frames,
  input  logic         score_start,
  input  logic         norm_start,
  output logic         norm_done,
  input  logic         ctx_exp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctx_exp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  att,
  output logic         att_valid,
  output logic         wr_req,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_ack,
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_ack,
  input  logic [127:0] rd_data,
  input  logic         rd_valid,
  output logic         busy
);

  // e r + 2^23 reduced to a carry-save pair
  // The sixteen partial products and the rounding constant go through six levels
  // of 3:2 compressors. The pair is 33 bits wide so that any 16-bit reciprocal
  // stays exact, and the carry out of bit 32 is dropped because the sum fits.
  localparam int TREE_WIDTH = 33;
  localparam int TREE_LEVELS = 6;
  localparam int TREE_TERMS = 17;

  function automatic int tree_terms(input int level);
    int count;
    count = TREE_TERMS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [2*TREE_WIDTH-1:0] weight_tree(input logic [15:0] e, input logic [15:0] r);
    logic [TREE_WIDTH-1:0] tree [TREE_LEVELS+1][TREE_TERMS];
    for (int l = 0; l <= TREE_LEVELS; l++) begin
      for (int t = 0; t < TREE_TERMS; t++) begin
        tree[l][t] = '0;
      end
    end
    for (int j = 0; j < 16; j++) begin
      tree[0][j] = r[j] ? TREE_WIDTH'(e) << j : '0;
    end
    tree[0][16] = TREE_WIDTH'(1) << 23;
    for (int l = 0; l < TREE_LEVELS; l++) begin
      for (int i = 0; i < tree_terms(l) / 3; i++) begin
        tree[l+1][2*i] = tree[l][3*i] ^ tree[l][3*i+1] ^ tree[l][3*i+2];
        tree[l+1][2*i+1] = ((tree[l][3*i] & tree[l][3*i+1]) | (tree[l][3*i] & tree[l][3*i+2]) | (tree[l][3*i+1] & tree[l][3*i+2])) << 1;
      end
      for (int k = 0; k < tree_terms(l) % 3; k++) begin
        tree[l+1][2*(tree_terms(l)/3)+k] = tree[l][3*(tree_terms(l)/3)+k];
      end
    end
    return {tree[TREE_LEVELS][1], tree[TREE_LEVELS][0]};
  endfunction

  // state store writes, shared by SCORE and NORM
  logic         write_pending;
  logic [7:0]   write_address;
  logic [127:0] write_word;

  // ------------------------------------------------------------------
  // SCORE: running maximum and score words
  // A score word is written when its row had at least one valid slot, so padded
  // rows and the idle row at five rows write nothing.

  logic take;
  logic take_valid;
  logic take_last;

  assign take = res_go & (res_phase == PH_SCORE);
  assign take_valid = take & res_valid;
  assign take_last = take & (res_hyp == 3'd7);

  logic       score_clear;
  logic       row_seen;
  logic       s1_go;
  logic       s1_valid;
  logic       s1_complete;
  logic [7:0] max_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_clear <= 1'b0;
      row_seen <= 1'b0;
      s1_go <= 1'b0;
      s1_valid <= 1'b0;
      s1_complete <= 1'b0;
      max_enable <= '0;
    end else begin
      score_clear <= score_start;
      s1_go <= take;
      s1_valid <= take_valid;
      s1_complete <= take_last & (row_seen | res_valid);
      if (take) begin
        row_seen <= ~take_last & (row_seen | res_valid);
      end
      for (int h = 0; h < HYPS; h++) begin
        max_enable[h] <= take_valid & (res_hyp == 3'(h));
      end
    end
  end

  logic               gclk_s1_value;
  logic               gclk_s1_row;
  logic signed [15:0] s1_value;
  logic [7:0]         s1_row;

  are_clock_gate u_cg_s1_value (.clk(clk), .enable(take_valid | rst), .test_enable(scan_en), .gclk(gclk_s1_value));
  are_clock_gate u_cg_s1_row (.clk(clk), .enable(take_last | rst), .test_enable(scan_en), .gclk(gclk_s1_row));

  always_ff @(posedge gclk_s1_value) begin
    if (rst) begin
      s1_value <= '0;
    end else begin
      s1_value <= res_value;
    end
  end

  always_ff @(posedge gclk_s1_row) begin
    if (rst) begin
      s1_row <= '0;
    end else begin
      s1_row <= res_row[7:0];
    end
  end

  // running maximum per hypothesis
  logic signed [15:0] maximum [HYPS];

  for (genvar h = 0; h < HYPS; h++) begin : g_maximum
    logic               gclk_maximum;
    logic signed [15:0] value;

    are_clock_gate u_cg_maximum (.clk(clk), .enable(max_enable[h] | score_clear | rst), .test_enable(scan_en), .gclk(gclk_maximum));

    always_ff @(posedge gclk_maximum) begin
      if (rst | score_clear) begin
        value <= -16'sd32768;
      end else if (s1_value > value) begin
        value <= s1_value;
      end
    end

    assign maximum[h] = value;
  end

  // score word, one slot per hypothesis position
  logic         gclk_score_word;
  logic [111:0] score_word;
  logic [15:0]  score_slot;

  are_clock_gate u_cg_score_word (.clk(clk), .enable(s1_go | rst), .test_enable(scan_en), .gclk(gclk_score_word));

  assign score_slot = s1_valid ? s1_value : 16'd0;

  always_ff @(posedge gclk_score_word) begin
    if (rst) begin
      score_word <= '0;
    end else begin
      score_word <= {score_slot, score_word[111:16]};
    end
  end

  // ------------------------------------------------------------------
  // NORM: exponent pass, then weight pass over the same words

  logic        norm_go;
  logic        exponent_pass;
  logic        divide_start;
  logic        divide_last;
  logic        weight_go;
  logic        weight_pass;
  logic        weight_end;
  logic [15:0] reciprocal [HYPS];
  logic [8:0]  read_frame;
  logic        read_inflight;
  logic        word_next;
  logic        word_full;
  logic        tree_load;
  logic [2:0]  word_hyp;
  logic        last_read;

  assign last_read = read_frame == frames;
  assign rd_req = (exponent_pass | weight_pass) & ~last_read & ~read_inflight & (~word_full | (word_hyp >= 3'd6));
  assign rd_addr = read_frame[7:0];
  assign word_next = read_inflight | (word_full & (word_hyp != 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_go <= 1'b0;
      read_inflight <= 1'b0;
      word_full <= 1'b0;
      tree_load <= 1'b0;
      word_hyp <= '0;
    end else begin
      norm_go <= norm_start;
      read_inflight <= rd_req & rd_ack;
      word_full <= word_next;
      tree_load <= word_next & weight_pass;
      word_hyp <= word_full ? word_hyp + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_pass <= 1'b0;
      weight_go <= 1'b0;
      weight_pass <= 1'b0;
    end else begin
      exponent_pass <= norm_go | (exponent_pass & ~divide_start);
      weight_go <= divide_last;
      weight_pass <= weight_go | (weight_pass & ~weight_end);
    end
  end

  // read pointer, advanced in the cycle the read data returns
  logic gclk_read;

  are_clock_gate u_cg_read (.clk(clk), .enable(norm_go | weight_go | read_inflight | rst), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    if (rst | norm_go | weight_go) begin
      read_frame <= '0;
    end else begin
      read_frame <= read_frame + 9'd1;
    end
  end

  // score word in process
  logic         gclk_word;
  logic [127:0] word;

  are_clock_gate u_cg_word (.clk(clk), .enable(read_inflight | rst), .test_enable(scan_en), .gclk(gclk_word));

  always_ff @(posedge gclk_word) begin
    if (rst) begin
      word <= '0;
    end else begin
      word <= rd_data;
    end
  end

  // stage a: (m - s + 4) >> 3, or e r + 2^23 as a carry-save pair
  logic                  a_valid;
  logic [2:0]            a_hyp;
  logic [15:0]           lane;
  logic signed [14:0]    index;
  logic signed [14:0]    a_index;
  logic [TREE_WIDTH-1:0] a_sum;
  logic [TREE_WIDTH-1:0] a_carry;
  logic                  gclk_a;
  logic                  gclk_tree;

  assign lane = word[16*word_hyp +: 16];
  assign index = 15'((18'(maximum[word_hyp]) - 18'($signed(lane)) + 18'sd4) >>> 3);

  are_clock_gate u_cg_a (.clk(clk), .enable(word_full | rst), .test_enable(scan_en), .gclk(gclk_a));
  are_clock_gate u_cg_tree (.clk(clk), .enable(tree_load | rst), .test_enable(scan_en), .gclk(gclk_tree));

  always_ff @(posedge gclk_a) begin
    if (rst) begin
      a_hyp <= '0;
      a_index <= '0;
    end else begin
      a_hyp <= word_hyp;
      a_index <= index;
    end
  end

  always_ff @(posedge gclk_tree) begin
    if (rst) begin
      a_sum <= '0;
      a_carry <= '0;
    end else begin
      {a_carry, a_sum} <= weight_tree(lane, reciprocal[word_hyp]);
    end
  end

  // stage b: table exponent, zero beyond the table, or min(127, (e r + 2^23) >> 24)
  // A dead hypothesis needs no mask here. Its slots were stored as zero and its
  // maximum stayed at -32768, so m - s + 4 is negative and falls outside the table.
  // Its sum is then zero, and so are its reciprocal and weights.
  logic        b_valid;
  logic [2:0]  b_hyp;
  logic [15:0] b_result;
  logic [15:0] table_value;
  logic        in_table;
  logic [8:0]  rounded;
  logic [7:0]  weight;
  logic        gclk_b;
  logic [7:0]  sum_enable;

  are_exp_table u_exp_table (.index(a_index[7:0]), .value(table_value));

  assign in_table = a_index[14:8] == 7'd0;
  assign rounded = 9'((a_sum + a_carry) >> 24);
  assign weight = (rounded[8:7] != 2'd0) ? 8'd127 : {1'b0, rounded[6:0]};

  are_clock_gate u_cg_b (.clk(clk), .enable(a_valid | rst), .test_enable(scan_en), .gclk(gclk_b));

  always_ff @(posedge gclk_b) begin
    if (rst) begin
      b_hyp <= '0;
      b_result <= '0;
    end else begin
      b_hyp <= a_hyp;
      if (weight_pass) begin
        b_result <= {8'd0, weight};
      end else if (in_table) begin
        b_result <= table_value;
      end else begin
        b_result <= '0;
      end
    end
  end

  logic norm_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      norm_clear <= 1'b0;
      sum_enable <= '0;
    end else begin
      a_valid <= word_full;
      b_valid <= a_valid;
      norm_clear <= norm_start;
      for (int h = 0; h < HYPS; h++) begin
        sum_enable[h] <= a_valid & ~weight_pass & (a_hyp == 3'(h));
      end
    end
  end

  // exponent sums
  logic [23:0] total [HYPS];

  for (genvar h = 0; h < HYPS; h++) begin : g_total
    logic        gclk_total;
    logic [23:0] value;

    are_clock_gate u_cg_total (.clk(clk), .enable(sum_enable[h] | norm_clear | rst), .test_enable(scan_en), .gclk(gclk_total));

    always_ff @(posedge gclk_total) begin
      if (rst | norm_clear) begin
        value <= '0;
      end else begin
        value <= value + 24'(b_result);
      end
    end

    assign total[h] = value;
  end

  // exponent or weight word and its frame
  // Weight h is kept in the low byte of lane h, so the word has the exponent
  // word's layout and the upper bytes are zero.
  logic         gclk_result_word;
  logic [111:0] result_word;
  logic [7:0]   write_frame;

  are_clock_gate u_cg_result_word (.clk(clk), .enable(b_valid | norm_clear | weight_go | rst), .test_enable(scan_en), .gclk(gclk_result_word));

  always_ff @(posedge gclk_result_word) begin
    if (rst | norm_clear | weight_go) begin
      result_word <= '0;
      write_frame <= '0;
    end else begin
      result_word <= {b_result, result_word[111:16]};
      if (b_hyp == 3'd7) begin
        write_frame <= write_frame + 8'd1;
      end
    end
  end

  // pending write
  logic score_done;
  logic result_done;
  logic gclk_write;

  assign score_done = s1_complete;
  assign result_done = b_valid & (b_hyp == 3'd7);

  are_clock_gate u_cg_write (.clk(clk), .enable(score_done | result_done | rst), .test_enable(scan_en), .gclk(gclk_write));

  always_ff @(posedge gclk_write) begin
    if (rst) begin
      write_word <= '0;
      write_address <= '0;
    end else if (score_done) begin
      write_word <= {score_slot, score_word};
      write_address <= s1_row;
    end else if (result_done) begin
      write_word <= {b_result, result_word};
      write_address <= write_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= score_done | result_done | (write_pending & ~wr_ack);
    end
  end

  assign wr_req = write_pending;
  assign wr_addr = write_address;
  assign wr_data = write_word;

  // ------------------------------------------------------------------
  // reciprocals: r = floor((2^31 + floor(S / 2)) / S), 0 for S = 0

  logic        norm_idle;
  logic        dividing;
  logic [2:0]  divide_hyp;
  logic [5:0]  divide_step;
  logic [23:0] remainder;
  logic [31:0] quotient;
  logic [23:0] divisor;
  logic [24:0] trial;
  logic [24:0] difference;
  logic [7:0]  reciprocal_enable;

  assign norm_idle = ~norm_go & ~read_inflight & ~word_full & ~a_valid & ~b_valid;
  assign divide_start = exponent_pass & last_read & norm_idle;
  assign weight_end = weight_pass & last_read & norm_idle & ~write_pending;
  assign divisor = total[divide_hyp];
  assign trial = {remainder, quotient[31]};
  assign difference = trial - {1'b0, divisor};
  assign divide_last = dividing & (divide_step == 6'd33) & (divide_hyp == 3'd7);

  logic gclk_divide;

  are_clock_gate u_cg_divide (.clk(clk), .enable(dividing | divide_start | rst), .test_enable(scan_en), .gclk(gclk_divide));

  always_ff @(posedge gclk_divide) begin
    if (rst) begin
      divide_hyp <= '0;
      divide_step <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (divide_start) begin
      divide_hyp <= '0;
      divide_step <= '0;
    end else if (divide_step == 6'd0) begin
      divide_step <= 6'd1;
      remainder <= '0;
      quotient <= {1'b1, 8'd0, divisor[23:1]};
    end else if (divide_step == 6'd33) begin
      divide_step <= '0;
      divide_hyp <= divide_hyp + 3'd1;
    end else begin
      divide_step <= divide_step + 6'd1;
      if (difference[24]) begin
        remainder <= trial[23:0];
        quotient <= {quotient[30:0], 1'b0};
      end else begin
        remainder <= difference[23:0];
        quotient <= {quotient[30:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      norm_done <= 1'b0;
      reciprocal_enable <= '0;
    end else begin
      dividing <= divide_start | (dividing & ~divide_last);
      norm_done <= weight_end;
      for (int h = 0; h < HYPS; h++) begin
        reciprocal_enable[h] <= dividing & (divide_step == 6'd32) & (divide_hyp == 3'(h));
      end
    end
  end

  // Only a live sum reaches 2^16 or more, so its quotient always fits 16 bits. The
  // clamp keeps any other sum from wrapping.
  logic [15:0] reciprocal_value;

  assign reciprocal_value = (divisor == 24'd0) ? 16'd0 : (quotient[31:16] != 16'd0) ? 16'hFFFF : quotient[15:0];

  for (genvar h = 0; h < HYPS; h++) begin : g_reciprocal
    logic        gclk_reciprocal;
    logic [15:0] value;

    are_clock_gate u_cg_reciprocal (.clk(clk), .enable(reciprocal_enable[h] | rst), .test_enable(scan_en), .gclk(gclk_reciprocal));

    always_ff @(posedge gclk_reciprocal) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= reciprocal_value;
      end
    end

    assign reciprocal[h] = value;
  end

  // ------------------------------------------------------------------
  // CONTEXT: attention weights from the weight word

  logic p1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      att_valid <= 1'b0;
    end else begin
      p1_valid <= ctx_exp_valid;
      att_valid <= p1_valid;
    end
  end

  logic        gclk_p1;
  logic        gclk_att;
  logic [63:0] p1_weights;

  are_clock_gate u_cg_p1 (.clk(clk), .enable(ctx_exp_valid | rst), .test_enable(scan_en), .gclk(gclk_p1));
  are_clock_gate u_cg_att (.clk(clk), .enable(p1_valid | rst), .test_enable(scan_en), .gclk(gclk_att));

  always_ff @(posedge gclk_p1) begin
    if (rst) begin
      p1_weights <= '0;
    end else begin
      for (int h = 0; h < HYPS; h++) begin
        p1_weights[8*h +: 8] <= ctx_exp[16*h +: 8];
      end
    end
  end

  always_ff @(posedge gclk_att) begin
    if (rst) begin
      att <= '0;
    end else begin
      att <= p1_weights;
    end
  end

  assign busy = take | s1_go | write_pending | norm_go | exponent_pass | read_inflight | word_full | a_valid | b_valid | dividing | weight_go | weight_pass | p1_valid;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((score_done | result_done) & write_pending & ~wr_ack))
      else $error("state word completed while the previous write is still pending");
      assert (!(read_inflight & word_full & (word_hyp != 3'd7)))
      else $error("state word read back before the previous one was used");
      assert (rd_valid == read_inflight)
      else $error("read data not in the cycle after the accepted read");
    end
  end

endmodule
