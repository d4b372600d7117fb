// LSTM cell unit. Each LSTM gate result is turned into its sigmoid or tanh as it
// arrives, and the input, forget and candidate values wait in per-hypothesis
// registers until the output gate of the same hypothesis comes by. The output gate
// then starts the cell update and the hidden output in an eight-stage pipeline.
// The new cells of unit j and the hidden bytes of units 2m and 2m + 1 are shifted
// into word registers slot by slot, so a dead hypothesis leaves a zero behind.

module are_lstm_cell
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         res_go,
  input  logic         res_valid,
  input  logic [11:0]  res_row,
  input  logic [2:0]   res_hyp,
  input  logic [3:0]   res_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         res_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  res_value,
  input  logic [127:0] cold_data,
  input  logic         cold_load,
  input  logic         cold_sel,
  output logic         wr_req,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_ack,
  output logic         busy
);

  localparam int STAGES = 8;

  // magnitude and sign of a sigmoid or tanh input
  function automatic logic [15:0] act_front(input logic [15:0] x, input logic is_tanh);
    logic [16:0] magnitude;
    logic [14:0] clamped;
    magnitude = x[15] ? 17'(-$signed({x[15], x})) : {1'b0, x};
    if (is_tanh) begin
      clamped = (magnitude >= 17'd10240) ? 15'd20480 : {magnitude[13:0], 1'b0};
    end else begin
      clamped = (magnitude >= 17'd32767) ? 15'd32767 : magnitude[14:0];
    end
    return {x[15], clamped};
  endfunction

  // piecewise-linear segment, sign folded into the constant
  function automatic logic [15:0] act_back(input logic negative, input logic [14:0] a, input logic is_tanh);
    logic [14:0] slope;
    logic [15:0] base;
    logic [15:0] sig_value;
    logic [15:0] tanh_value;
    if (a >= 15'd20480) begin
      slope = 15'd0;
      base = 16'd16384;
    end else if (a >= 15'd9728) begin
      slope = {3'd0, a[14:3]};
      base = 16'd13824;
    end else if (a >= 15'd4096) begin
      slope = {1'b0, a[14:1]};
      base = 16'd10240;
    end else begin
      slope = a;
      base = 16'd8192;
    end
    if (negative) begin
      sig_value = 16'(16'd16384 - base - {1'b0, slope});
      tanh_value = 16'(16'd16384 - {base[14:0], 1'b0} - {slope, 1'b0});
    end else begin
      sig_value = 16'(base + {1'b0, slope});
      tanh_value = 16'({base[14:0], 1'b0} + {slope, 1'b0} - 16'd16384);
    end
    return is_tanh ? tanh_value : sig_value;
  endfunction

  // 4 f c and i g + 2^15, each reduced to a carry-save pair
  // Fifteen signed partial products and one constant go through six levels of
  // 3:2 compressors, so the products need no carry chain before the next stage.
  localparam int TREE_WIDTH = 34;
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

  function automatic logic [2*TREE_WIDTH-1:0] product_tree(input logic [14:0] a, input logic [15:0] b, input int shift, input logic [TREE_WIDTH-1:0] constant);
    logic [TREE_WIDTH-1:0] tree [TREE_LEVELS+1][TREE_TERMS];
    logic [TREE_WIDTH-1:0] b_wide;
    b_wide = TREE_WIDTH'($signed(b)) << shift;
    for (int l = 0; l <= TREE_LEVELS; l++) begin
      for (int t = 0; t < TREE_TERMS; t++) begin
        tree[l][t] = '0;
      end
    end
    for (int j = 0; j < 15; j++) begin
      tree[0][j] = a[j] ? b_wide << j : '0;
    end
    tree[0][15] = constant;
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

  // input decode
  logic       take;
  logic       take_valid;
  logic       take_output;
  logic [1:0] gate;

  assign gate = res_row[1:0];
  assign take = res_go & (res_phase == PH_LSTM) & (res_row[11:9] == 3'd0);
  assign take_valid = take & res_valid;
  assign take_output = take & (gate == 2'd3);

  // stage 1 control, ungated
  logic       s1_output_valid;
  logic       s1_output_go;
  logic       s1_output_last;
  logic [7:0] hold_enable [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_output_valid <= 1'b0;
      s1_output_go <= 1'b0;
      s1_output_last <= 1'b0;
      for (int g = 0; g < 3; g++) begin
        hold_enable[g] <= '0;
      end
    end else begin
      s1_output_valid <= take_valid & (gate == 2'd3);
      s1_output_go <= take_output;
      s1_output_last <= take_output & (res_hyp == 3'd7);
      for (int g = 0; g < 3; g++) begin
        for (int h = 0; h < HYPS; h++) begin
          hold_enable[g][h] <= take_valid & (gate == 2'(g)) & (res_hyp == 3'(h));
        end
      end
    end
  end

  // stage 1 data
  logic        gclk_s1;
  logic        s1_tanh;
  logic        s1_negative;
  logic [14:0] s1_magnitude;
  logic [7:0]  s1_select;
  logic        s1_odd;
  logic [15:0] front;

  are_clock_gate u_cg_s1 (.clk(clk), .enable(take_valid | rst), .test_enable(scan_en), .gclk(gclk_s1));

  assign front = act_front(res_value, gate == 2'd2);

  always_ff @(posedge gclk_s1) begin
    if (rst) begin
      s1_tanh <= 1'b0;
      s1_negative <= 1'b0;
      s1_magnitude <= '0;
      s1_select <= '0;
      s1_odd <= 1'b0;
    end else begin
      s1_tanh <= gate == 2'd2;
      s1_negative <= front[15];
      s1_magnitude <= front[14:0];
      for (int h = 0; h < HYPS; h++) begin
        s1_select[h] <= res_hyp == 3'(h);
      end
      s1_odd <= res_row[2];
    end
  end

  // unit of the output gates in flight
  // Units are at least four rows apart, so the index stays put until the last
  // hidden byte of its unit has left the pipeline.
  logic       gclk_unit;
  logic [6:0] unit;

  are_clock_gate u_cg_unit (.clk(clk), .enable(take_output | rst), .test_enable(scan_en), .gclk(gclk_unit));

  always_ff @(posedge gclk_unit) begin
    if (rst) begin
      unit <= '0;
    end else begin
      unit <= res_row[8:2];
    end
  end

  // activation
  logic [15:0] act;

  assign act = act_back(s1_negative, s1_magnitude, s1_tanh);

  // per-hypothesis gate holding registers
  logic [14:0] hold_input [HYPS];
  logic [14:0] hold_forget [HYPS];
  logic [15:0] hold_candidate [HYPS];

  for (genvar h = 0; h < HYPS; h++) begin : g_hold
    logic        gclk_input;
    logic        gclk_forget;
    logic        gclk_candidate;
    logic [14:0] input_value;
    logic [14:0] forget_value;
    logic [15:0] candidate_value;

    are_clock_gate u_cg_input (.clk(clk), .enable(hold_enable[0][h] | rst), .test_enable(scan_en), .gclk(gclk_input));
    are_clock_gate u_cg_forget (.clk(clk), .enable(hold_enable[1][h] | rst), .test_enable(scan_en), .gclk(gclk_forget));
    are_clock_gate u_cg_candidate (.clk(clk), .enable(hold_enable[2][h] | rst), .test_enable(scan_en), .gclk(gclk_candidate));

    always_ff @(posedge gclk_input) begin
      if (rst) begin
        input_value <= '0;
      end else begin
        input_value <= act[14:0];
      end
    end

    always_ff @(posedge gclk_forget) begin
      if (rst) begin
        forget_value <= '0;
      end else begin
        forget_value <= act[14:0];
      end
    end

    always_ff @(posedge gclk_candidate) begin
      if (rst) begin
        candidate_value <= '0;
      end else begin
        candidate_value <= act;
      end
    end

    assign hold_input[h] = input_value;
    assign hold_forget[h] = forget_value;
    assign hold_candidate[h] = candidate_value;
  end

  // old cell holding registers
  logic [127:0] cold [2];

  for (genvar k = 0; k < 2; k++) begin : g_cold
    logic         gclk_cold;
    logic [127:0] value;

    are_clock_gate u_cg_cold (.clk(clk), .enable((cold_load & (cold_sel == 1'(k))) | rst), .test_enable(scan_en), .gclk(gclk_cold));

    always_ff @(posedge gclk_cold) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= cold_data;
      end
    end

    assign cold[k] = value;
  end

  // pipeline control, ungated
  // Bubbles of output gates travel with the data so that the word registers
  // shift once per slot.
  logic [STAGES:1] p_go;
  logic [STAGES:1] p_valid;
  logic [STAGES:1] p_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_go <= '0;
      p_valid <= '0;
      p_last <= '0;
    end else begin
      p_go <= {p_go[STAGES-1:1], s1_output_go};
      p_valid <= {p_valid[STAGES-1:1], s1_output_valid};
      p_last <= {p_last[STAGES-1:1], s1_output_last};
    end
  end

  logic [STAGES:1] gclk_p;

  are_clock_gate u_cg_p1 (.clk(clk), .enable(s1_output_valid | rst), .test_enable(scan_en), .gclk(gclk_p[1]));

  for (genvar k = 2; k <= STAGES; k++) begin : g_cg_p
    are_clock_gate u_cg_p (.clk(clk), .enable(p_valid[k-1] | rst), .test_enable(scan_en), .gclk(gclk_p[k]));
  end

  // stage 1 to 2: output gate and the two products in carry-save form
  logic [14:0] selected_input;
  logic [14:0] selected_forget;
  logic [15:0] selected_candidate;
  logic [15:0] selected_cell;
  logic [14:0] p1_output;
  logic [33:0] p1_fc_sum;
  logic [33:0] p1_fc_carry;
  logic [33:0] p1_ig_sum;
  logic [33:0] p1_ig_carry;

  always_comb begin
    selected_input = '0;
    selected_forget = '0;
    selected_candidate = '0;
    selected_cell = '0;
    for (int h = 0; h < HYPS; h++) begin
      selected_input = selected_input | ({15{s1_select[h]}} & hold_input[h]);
      selected_forget = selected_forget | ({15{s1_select[h]}} & hold_forget[h]);
      selected_candidate = selected_candidate | ({16{s1_select[h]}} & hold_candidate[h]);
      selected_cell = selected_cell | ({16{s1_select[h]}} & cold[s1_odd][16*h +: 16]);
    end
  end

  always_ff @(posedge gclk_p[1]) begin
    if (rst) begin
      p1_output <= '0;
      p1_fc_sum <= '0;
      p1_fc_carry <= '0;
      p1_ig_sum <= '0;
      p1_ig_carry <= '0;
    end else begin
      p1_output <= act[14:0];
      {p1_fc_carry, p1_fc_sum} <= product_tree(selected_forget, selected_cell, 2, '0);
      {p1_ig_carry, p1_ig_sum} <= product_tree(selected_input, selected_candidate, 0, TREE_WIDTH'(1) << 15);
    end
  end

  // stage 2: 4 f c + i g + 2^15
  logic [14:0]        p2_output;
  logic signed [33:0] p2_sum;

  always_ff @(posedge gclk_p[2]) begin
    if (rst) begin
      p2_output <= '0;
      p2_sum <= '0;
    end else begin
      p2_output <= p1_output;
      p2_sum <= p1_fc_sum + p1_fc_carry + p1_ig_sum + p1_ig_carry;
    end
  end

  // stage 3: new cell, rounded half away from zero and saturated
  logic               cell_correct;
  logic signed [17:0] cell_rounded;
  logic [15:0]        cell_new;
  logic [14:0]        p3_output;
  logic [15:0]        p3_cell;

  assign cell_correct = (p2_sum[15:0] == 16'd0) & (p2_sum[33] | (p2_sum[33:16] == 18'd0));
  assign cell_rounded = p2_sum[33:16] - 18'(cell_correct);
  assign cell_new = (cell_rounded > 18'sd32767) ? 16'h7FFF : (cell_rounded < -18'sd32768) ? 16'h8000 : cell_rounded[15:0];

  always_ff @(posedge gclk_p[3]) begin
    if (rst) begin
      p3_output <= '0;
      p3_cell <= '0;
    end else begin
      p3_output <= p2_output;
      p3_cell <= cell_new;
    end
  end

  // stage 4: tanh input of the new cell
  logic [14:0] p4_output;
  logic        p4_negative;
  logic [14:0] p4_magnitude;
  logic [15:0] cell_front;

  assign cell_front = act_front(p3_cell, 1'b1);

  always_ff @(posedge gclk_p[4]) begin
    if (rst) begin
      p4_output <= '0;
      p4_negative <= 1'b0;
      p4_magnitude <= '0;
    end else begin
      p4_output <= p3_output;
      p4_negative <= cell_front[15];
      p4_magnitude <= cell_front[14:0];
    end
  end

  // stage 5: tanh of the new cell
  logic [14:0] p5_output;
  logic [15:0] p5_tanh;

  always_ff @(posedge gclk_p[5]) begin
    if (rst) begin
      p5_output <= '0;
      p5_tanh <= '0;
    end else begin
      p5_output <= p4_output;
      p5_tanh <= act_back(p4_negative, p4_magnitude, 1'b1);
    end
  end

  // stage 6: o tanh(c') products
  logic [22:0]        p6_low;
  logic signed [23:0] p6_high;

  always_ff @(posedge gclk_p[6]) begin
    if (rst) begin
      p6_low <= '0;
      p6_high <= '0;
    end else begin
      p6_low <= 23'(p5_output) * 23'(p5_tanh[7:0]);
      p6_high <= $signed({1'b0, p5_output}) * $signed(p5_tanh[15:8]);
    end
  end

  // stage 7: o tanh(c') + 2^20
  logic signed [30:0] p7_sum;

  always_ff @(posedge gclk_p[7]) begin
    if (rst) begin
      p7_sum <= '0;
    end else begin
      p7_sum <= (31'(p6_high) <<< 8) + 31'(p6_low) + 31'sd1048576;
    end
  end

  // stage 8: hidden output, rounded half away from zero and saturated
  logic               hidden_correct;
  logic signed [9:0]  hidden_rounded;
  logic [7:0]         hidden_new;
  logic [7:0]         p8_hidden;

  assign hidden_correct = (p7_sum[20:0] == 21'd0) & (p7_sum[30] | (p7_sum[30:21] == 10'd0));
  assign hidden_rounded = p7_sum[30:21] - 10'(hidden_correct);
  assign hidden_new = (hidden_rounded > 10'sd127) ? 8'h7F : (hidden_rounded < -10'sd128) ? 8'h80 : hidden_rounded[7:0];

  always_ff @(posedge gclk_p[8]) begin
    if (rst) begin
      p8_hidden <= '0;
    end else begin
      p8_hidden <= hidden_new;
    end
  end

  // cell word, one slot per output-gate position
  logic         gclk_cell_word;
  logic [127:0] cell_word;
  logic [6:0]   cell_unit;
  logic         cell_pending;
  logic         cell_done;

  are_clock_gate u_cg_cell_word (.clk(clk), .enable(p_go[3] | rst), .test_enable(scan_en), .gclk(gclk_cell_word));

  assign cell_done = p_go[3] & p_last[3];

  always_ff @(posedge gclk_cell_word) begin
    if (rst) begin
      cell_word <= '0;
      cell_unit <= '0;
    end else begin
      cell_word <= {p_valid[3] ? p3_cell : 16'd0, cell_word[127:16]};
      if (cell_done) begin
        cell_unit <= unit;
      end
    end
  end

  // hidden word, units 2m and 2m + 1
  logic         gclk_hidden_word;
  logic [127:0] hidden_word;
  logic [5:0]   hidden_pair;
  logic         hidden_pending;
  logic         hidden_done;

  are_clock_gate u_cg_hidden_word (.clk(clk), .enable(p_go[8] | rst), .test_enable(scan_en), .gclk(gclk_hidden_word));

  assign hidden_done = p_go[8] & p_last[8] & unit[0];

  always_ff @(posedge gclk_hidden_word) begin
    if (rst) begin
      hidden_word <= '0;
      hidden_pair <= '0;
    end else begin
      hidden_word <= {p_valid[8] ? p8_hidden : 8'd0, hidden_word[127:8]};
      if (hidden_done) begin
        hidden_pair <= unit[6:1];
      end
    end
  end

  // write requests
  // A request keeps its address and data until it is acknowledged, so a hidden
  // word already offered is not displaced by a cell word that completes later.
  logic offer_hidden;
  logic offer_cell;
  logic hidden_locked;

  assign offer_hidden = hidden_pending & (hidden_locked | ~cell_pending);
  assign offer_cell = cell_pending & ~offer_hidden;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_pending <= 1'b0;
      hidden_pending <= 1'b0;
      hidden_locked <= 1'b0;
    end else begin
      cell_pending <= cell_done | (cell_pending & ~(offer_cell & wr_ack));
      hidden_pending <= hidden_done | (hidden_pending & ~(offer_hidden & wr_ack));
      hidden_locked <= offer_hidden & ~wr_ack;
    end
  end

  assign wr_req = cell_pending | hidden_pending;
  assign wr_addr = offer_hidden ? {2'd0, hidden_pair} : (ST_CELL_BASE + {1'b0, cell_unit});
  assign wr_data = offer_hidden ? hidden_word : cell_word;

  assign busy = take | s1_output_go | (|hold_enable[0]) | (|hold_enable[1]) | (|hold_enable[2]) | (|p_go) | (|p_valid) | wr_req;

  // A word register shifts again at least 24 cycles after its word completed, and
  // the state store takes the word within a few, so a pending word is never changed.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(p_go[3] & cell_pending))
      else $error("cell word register shifted while its write is pending");
      assert (!(p_go[8] & hidden_pending))
      else $error("hidden word register shifted while its write is pending");
    end
  end

endmodule
