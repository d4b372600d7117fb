// Requantizer shared by all phases, one slot a cycle with a fixed latency of
// three. The first stage reduces the sixteen partial products of acc x M and the
// rounding constant to a carry-save pair, the second adds the pair and shifts by
// the multiple of 8 in S, and the third shifts by the rest of S and saturates to
// 8 bits in QUERY and CONTEXT and to 16 otherwise. The INT8 results of rows 2m
// and 2m + 1 are packed into state word 192 + m, which waits in its own register
// until the state store takes it.

module are_requant
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_go,
  input  logic         slot_valid,
  input  logic [11:0]  slot_row,
  input  logic [2:0]   slot_hyp,
  input  logic [3:0]   slot_phase,
  input  logic         slot_last,
  input  logic [31:0]  slot_acc,
  input  logic [15:0]  rq_mult,
  input  logic [5:0]   rq_shift,
  output logic         res_go,
  output logic         res_valid,
  output logic [11:0]  res_row,
  output logic [2:0]   res_hyp,
  output logic [3:0]   res_phase,
  output logic         res_last,
  output logic [15:0]  res_value,
  output logic         pk_wr_req,
  output logic [7:0]   pk_wr_addr,
  output logic [127:0] pk_wr_data,
  input  logic         pk_wr_ack,
  output logic         busy
);

  // The product and rounding constant can reach 2^47 + 2^46, so the
  // carry-save pair and the sum carry one bit beyond the 48-bit product.
  localparam int WIDTH = 49;
  localparam int TERMS = 17;
  localparam int LEVELS = 6;

  // terms left after each 3:2 level, 17 12 8 6 4 3 2
  function automatic int terms_at(input int level);
    int count;
    count = TERMS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic              go1;
  logic              valid1;
  logic [11:0]       row1;
  logic [2:0]        hyp1;
  logic [3:0]        phase1;
  logic              last1;
  logic [WIDTH-1:0]  sum1;
  logic [WIDTH-1:0]  carry1;
  logic              go2;
  logic              valid2;
  logic [11:0]       row2;
  logic [2:0]        hyp2;
  logic [3:0]        phase2;
  logic              last2;
  logic [WIDTH-1:0]  shifted2;
  logic              clk_tag1;
  logic              clk_data1;
  logic              clk_tag2;
  logic              clk_data2;
  logic              clk_tag3;
  logic              clk_data3;

  // partial products
  logic [WIDTH-1:0]  extended;
  logic              negative;
  logic [WIDTH-1:0]  round_half;
  logic [WIDTH-1:0]  round_below;
  logic [WIDTH-1:0]  tree [LEVELS+1][TERMS];

  assign extended = WIDTH'($signed(slot_acc));
  assign negative = slot_acc[31] & (rq_mult != 16'd0);

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      round_half[b] = (rq_shift != 6'd0) && (b == int'(rq_shift) - 1);
      round_below[b] = b < int'(rq_shift) - 1;
    end
  end

  // The rounding constant 2^(S-1) - [product < 0] enters the tree as one more
  // term, so rounding costs no carry in the later stages.
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int t = 0; t < TERMS; t++) begin
        tree[l][t] = '0;
      end
    end
    for (int j = 0; j < 16; j++) begin
      tree[0][j] = rq_mult[j] ? extended << j : '0;
    end
    tree[0][16] = negative ? round_below : round_half;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < terms_at(l) / 3; i++) begin
        tree[l+1][2*i] = tree[l][3*i] ^ tree[l][3*i+1] ^ tree[l][3*i+2];
        tree[l+1][2*i+1] = ((tree[l][3*i] & tree[l][3*i+1]) | (tree[l][3*i] & tree[l][3*i+2]) | (tree[l][3*i+1] & tree[l][3*i+2])) << 1;
      end
      for (int k = 0; k < terms_at(l) % 3; k++) begin
        tree[l+1][2*(terms_at(l)/3)+k] = tree[l][3*(terms_at(l)/3)+k];
      end
    end
  end

  // stage 1
  are_clock_gate u_cg_tag1 (
    .clk(clk),
    .enable(slot_go | rst),
    .test_enable(scan_en),
    .gclk(clk_tag1)
  );

  are_clock_gate u_cg_data1 (
    .clk(clk),
    .enable(slot_valid | rst),
    .test_enable(scan_en),
    .gclk(clk_data1)
  );

  always_ff @(posedge clk_tag1) begin
    if (rst) begin
      row1 <= '0;
      hyp1 <= '0;
      phase1 <= '0;
      last1 <= 1'b0;
    end else begin
      row1 <= slot_row;
      hyp1 <= slot_hyp;
      phase1 <= slot_phase;
      last1 <= slot_last;
    end
  end

  always_ff @(posedge clk_data1) begin
    if (rst) begin
      sum1 <= '0;
      carry1 <= '0;
    end else begin
      sum1 <= tree[LEVELS][0];
      carry1 <= tree[LEVELS][1];
    end
  end

  // stage 2
  are_clock_gate u_cg_tag2 (
    .clk(clk),
    .enable(go1 | rst),
    .test_enable(scan_en),
    .gclk(clk_tag2)
  );

  are_clock_gate u_cg_data2 (
    .clk(clk),
    .enable(valid1 | rst),
    .test_enable(scan_en),
    .gclk(clk_data2)
  );

  always_ff @(posedge clk_tag2) begin
    if (rst) begin
      row2 <= '0;
      hyp2 <= '0;
      phase2 <= '0;
      last2 <= 1'b0;
    end else begin
      row2 <= row1;
      hyp2 <= hyp1;
      phase2 <= phase1;
      last2 <= last1;
    end
  end

  always_ff @(posedge clk_data2) begin
    if (rst) begin
      shifted2 <= '0;
    end else begin
      shifted2 <= $signed(sum1 + carry1) >>> {rq_shift[5:3], 3'd0};
    end
  end

  // stage 3, fine shift and saturation
  logic              narrow2;
  logic [WIDTH-1:0]  shifted3;
  logic              fits16;
  logic              fits8;
  logic [15:0]       saturated;

  assign narrow2 = phase2 == are_pkg::PH_QUERY || phase2 == are_pkg::PH_CONTEXT;
  assign shifted3 = $signed(shifted2) >>> rq_shift[2:0];
  assign fits16 = shifted3[WIDTH-1:15] == '0 || shifted3[WIDTH-1:15] == '1;
  assign fits8 = shifted3[WIDTH-1:7] == '0 || shifted3[WIDTH-1:7] == '1;

  always_comb begin
    if (narrow2 && fits8) begin
      saturated = 16'($signed(shifted3[7:0]));
    end else if (narrow2) begin
      saturated = shifted3[WIDTH-1] ? 16'hFF80 : 16'h007F;
    end else if (fits16) begin
      saturated = shifted3[15:0];
    end else begin
      saturated = shifted3[WIDTH-1] ? 16'h8000 : 16'h7FFF;
    end
  end

  are_clock_gate u_cg_tag3 (
    .clk(clk),
    .enable(go2 | rst),
    .test_enable(scan_en),
    .gclk(clk_tag3)
  );

  are_clock_gate u_cg_data3 (
    .clk(clk),
    .enable(valid2 | rst),
    .test_enable(scan_en),
    .gclk(clk_data3)
  );

  always_ff @(posedge clk_tag3) begin
    if (rst) begin
      res_row <= '0;
      res_hyp <= '0;
      res_phase <= '0;
      res_last <= 1'b0;
    end else begin
      res_row <= row2;
      res_hyp <= hyp2;
      res_phase <= phase2;
      res_last <= last2;
    end
  end

  always_ff @(posedge clk_data3) begin
    if (rst) begin
      res_value <= '0;
    end else begin
      res_value <= saturated;
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      go1 <= 1'b0;
      valid1 <= 1'b0;
      go2 <= 1'b0;
      valid2 <= 1'b0;
      res_go <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      go1 <= slot_go;
      valid1 <= slot_valid;
      go2 <= go1;
      valid2 <= valid1;
      res_go <= go2;
      res_valid <= valid2;
    end
  end

  // INT8 packing
  // A word is written once its odd row has passed hypothesis 7 and any of its
  // sixteen slots was valid, so a pair of padded rows writes nothing. Bytes of
  // bubbles are zero.
  logic              pack_go;
  logic              pack_write;
  logic              pack_live;
  logic [127:0]      pack;
  logic [127:0]      packed_word;
  logic [7:0]        pack_byte;
  logic              word_end2;
  logic              clk_pack;
  logic              clk_pending;

  assign word_end2 = go2 && narrow2 && row2[0] && hyp2 == 3'd7 && row2 < 12'd128;
  assign pack_byte = res_valid ? res_value[7:0] : 8'd0;

  // byte lanes by constant index, since Yosys reads a variable part-select on the
  // left-hand side as a write of zero
  always_comb begin
    packed_word = pack;
    for (int b = 0; b < 16; b++) begin
      if (4'(b) == {res_row[0], res_hyp}) begin
        packed_word[8*b +: 8] = pack_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_go <= 1'b0;
      pack_write <= 1'b0;
      pack_live <= 1'b0;
    end else begin
      pack_go <= go2 && narrow2;
      pack_write <= word_end2 && (valid2 || pack_live || (pack_go && res_valid));
      if (pack_write) begin
        pack_live <= 1'b0;
      end else if (pack_go && res_valid) begin
        pack_live <= 1'b1;
      end
    end
  end

  are_clock_gate u_cg_pack (
    .clk(clk),
    .enable(pack_go | rst),
    .test_enable(scan_en),
    .gclk(clk_pack)
  );

  always_ff @(posedge clk_pack) begin
    if (rst) begin
      pack <= '0;
    end else begin
      pack <= packed_word;
    end
  end

  // pending write
  // The next word completes sixteen slots later, so the state store must take
  // this one within sixteen cycles. In QUERY and CONTEXT the new macro has a free
  // cycle at least every other cycle, and the check below fires otherwise.
  are_clock_gate u_cg_pending (
    .clk(clk),
    .enable(pack_write | rst),
    .test_enable(scan_en),
    .gclk(clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    if (rst) begin
      pk_wr_addr <= '0;
      pk_wr_data <= '0;
    end else begin
      pk_wr_addr <= are_pkg::ST_CONTEXT_BASE | 8'(res_row[6:1]);
      pk_wr_data <= packed_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_wr_req <= 1'b0;
    end else if (pack_write) begin
      pk_wr_req <= 1'b1;
    end else if (pk_wr_ack) begin
      pk_wr_req <= 1'b0;
    end
  end

  assign busy = go1 | go2 | res_go | pk_wr_req;

  // lost word check
  always_ff @(posedge clk) begin
    if (!rst && pack_write) begin
      assert (!pk_wr_req || pk_wr_ack) else $error("are_requant: packed word %0d ready while the previous one waits", res_row[6:1]);
    end
  end

endmodule
