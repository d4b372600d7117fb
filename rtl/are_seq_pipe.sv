// Operand pipeline of the sequencer, from the issue stage to the MAC array.
// Stage 1 reads the exponent word in CONTEXT, stage 2 reads the frame banks and
// the state store, stage 3 selects frame bytes and captures the state word, and
// stage 4 presents the operands. Every stage moves each cycle, so a stall at the
// issue stage reaches the array as a bubble and no read is ever repeated.
module are_seq_pipe
  import are_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             phase,
  input  logic                   first_step,

  // issue stage
  input  logic                   run_en,
  input  logic                   issue,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  logic [8:0]             issue_k,
  input  logic [11:0]            issue_base,
  input  logic [ROWS-1:0]        issue_rows,
  input  logic [ROWS*8-1:0]      issue_weight,
  output logic                   pipe_busy,

  // frame store
  output logic [3:0]             frame_rd_en,
  output logic [31:0]            frame_rd_addr,
  output logic [ROWS*2-1:0]      row_bank,
  output logic [ROWS*5-1:0]      row_byte,
  output logic                   cap_en,
  input  logic [ROWS*8-1:0]      row_bytes,

  // state store read port A
  output logic                   a_req,
  output logic                   a_old,
  output logic                   a_zero,
  output logic [7:0]             a_addr,
  input  logic                   a_rvalid,
  input  logic [127:0]           rd_data,

  // cell unit and normalizer
  output logic                   cold_load,
  output logic                   cold_sel,
  output logic                   ctx_exp_valid,
  input  logic [63:0]            att,
  input  logic                   att_valid,

  // MAC array
  output logic                   op_valid,
  output logic                   op_first,
  output logic                   op_last,
  output logic [ROWS*8-1:0]      row_data,
  output logic [ROWS-1:0]        row_en,
  output logic [63:0]            lane_data,
  output logic [16+ROWS-1:0]     group_tag,
  input  logic                   drain_room
);

  localparam int SCORE_ROWS = (ROWS < 4) ? ROWS : 4;

  logic in_lstm;
  logic in_score;
  logic in_context;
  logic weighted;
  logic framed;
  logic exp_read;

  assign in_lstm = phase == PH_LSTM;
  assign in_score = phase == PH_SCORE;
  assign in_context = phase == PH_CONTEXT;
  assign weighted = in_lstm | (phase == PH_QUERY) | (phase == PH_VOCAB);
  assign framed = in_score | in_context;

  // stage 1: exponent read in CONTEXT
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [8:0]            s1_k;
  logic [11:0]           s1_base;
  logic [ROWS-1:0]       s1_row_on;
  logic [ROWS*8-1:0]     s1_weight;

  logic                  gclk_s1;

  are_clock_gate u_cg_s1 (
    .clk(clk),
    .enable(run_en | rst),
    .test_enable(scan_en),
    .gclk(gclk_s1)
  );

  always_ff @(posedge gclk_s1) begin
    if (rst) begin
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_k <= '0;
      s1_base <= '0;
      s1_row_on <= '0;
      s1_weight <= '0;
    end else if (issue) begin
      s1_first <= issue_first;
      s1_last <= issue_last;
      s1_k <= issue_k;
      s1_base <= issue_base;
      s1_row_on <= issue_rows;
      s1_weight <= issue_weight;
    end
  end

  // stage 1 view: frame reads and state reads of stage 2
  logic [3:0]  frame_en_s1;
  logic [31:0] frame_addr_s1;
  logic        read_s1;
  logic        read_old_s1;
  logic [7:0]  read_addr_s1;
  logic        lane_s1;
  logic        cold_s1;
  logic [1:0]  cold_offset;
  logic [12:0] cold_row;
  logic        cold_first;
  logic        cold_second;
  logic [6:0]  cold_unit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      frame_en_s1[b] = 1'b0;
      frame_addr_s1[8*b +: 8] = 8'd0;
      if (in_context) begin
        frame_en_s1[b] = s1_k[1:0] == 2'(b);
        frame_addr_s1[8*b +: 8] = {s1_k[7:2], s1_base[6:5]};
      end
      if (in_score) begin
        for (int r = 0; r < SCORE_ROWS; r++) begin
          if (s1_row_on[r] && (s1_base[1:0] + 2'(r) == 2'(b))) begin
            frame_en_s1[b] = 1'b1;
            frame_addr_s1[8*b +: 8] = {6'((s1_base[7:0] + 8'(r)) >> 2), s1_k[6:5]};
          end
        end
      end
    end
  end

  // The old cell of unit j is read in a slot that has no lane read, at k = 65
  // for the first row 4j+3 of the group and k = 67 for a second one at 5 rows.
  assign cold_offset = 2'd3 - s1_base[1:0];
  assign cold_row = {1'b0, s1_base} + {11'd0, cold_offset};
  assign cold_first = (s1_k == 9'd65) && (int'(cold_offset) < ROWS) && (cold_row < 13'(LSTM_ROWS));
  assign cold_second = (s1_k == 9'd67) && (int'(cold_offset) + 4 < ROWS) && (cold_row + 13'd4 < 13'(LSTM_ROWS));
  assign cold_unit = cold_row[8:2] + {6'd0, cold_second};

  always_comb begin
    read_s1 = 1'b0;
    read_old_s1 = 1'b0;
    read_addr_s1 = 8'd0;
    lane_s1 = 1'b0;
    cold_s1 = 1'b0;
    if ((weighted || in_score) && !s1_k[0]) begin
      read_s1 = 1'b1;
      lane_s1 = 1'b1;
      if (in_lstm) begin
        if (s1_k < 9'd64) begin
          read_addr_s1 = ST_CONTEXT_BASE + s1_k[8:1];
        end else if (s1_k < 9'd192) begin
          read_old_s1 = 1'b1;
          read_addr_s1 = s1_k[8:1] + 8'd160;
        end else begin
          read_old_s1 = 1'b1;
          read_addr_s1 = s1_k[8:1] - 8'd96;
        end
      end else if (in_score) begin
        read_addr_s1 = ST_CONTEXT_BASE + s1_k[8:1];
      end else begin
        read_addr_s1 = ST_HIDDEN_BASE + s1_k[8:1];
      end
    end
    if (in_lstm && (cold_first || cold_second)) begin
      read_s1 = 1'b1;
      read_old_s1 = 1'b1;
      cold_s1 = 1'b1;
      read_addr_s1 = ST_CELL_BASE + {1'b0, cold_unit};
    end
  end

  // stage 2: frame store and state store reads
  logic                  s2_valid;
  logic                  s2_first;
  logic                  s2_last;
  logic [4:0]            s2_k;
  logic [11:0]           s2_base;
  logic [ROWS-1:0]       s2_row_on;
  logic [ROWS*8-1:0]     s2_weight;
  logic [3:0]            s2_frame_en;
  logic [31:0]           s2_frame_addr;
  logic                  s2_read;
  logic                  s2_read_old;
  logic [7:0]            s2_read_addr;
  logic                  s2_lane;
  logic                  s2_cold;
  logic                  s2_cold_sel;
  logic                  gclk_s2;

  are_clock_gate u_cg_s2 (
    .clk(clk),
    .enable(s1_valid | rst),
    .test_enable(scan_en),
    .gclk(gclk_s2)
  );

  always_ff @(posedge gclk_s2) begin
    if (rst) begin
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_k <= '0;
      s2_base <= '0;
      s2_row_on <= '0;
      s2_weight <= '0;
      s2_frame_addr <= '0;
      s2_read_old <= 1'b0;
      s2_read_addr <= '0;
      s2_cold_sel <= 1'b0;
    end else begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_k <= s1_k[4:0];
      s2_base <= s1_base;
      s2_row_on <= s1_row_on;
      s2_weight <= s1_weight;
      s2_frame_addr <= frame_addr_s1;
      s2_read_old <= read_old_s1;
      s2_read_addr <= read_addr_s1;
      s2_cold_sel <= cold_unit[0];
    end
  end

  // stage 3: bank and byte selects, state word capture
  logic                  s3_valid;
  logic                  s3_first;
  logic                  s3_last;
  logic                  s3_odd;
  logic [11:0]           s3_base;
  logic [ROWS-1:0]       s3_row_on;
  logic [ROWS*8-1:0]     s3_weight;
  logic [ROWS*2-1:0]     s3_bank;
  logic [ROWS*5-1:0]     s3_byte;
  logic                  s3_lane;
  logic                  s3_cold;
  logic                  s3_cold_sel;
  logic [ROWS*2-1:0]     bank_s2;
  logic [ROWS*5-1:0]     byte_s2;
  logic                  gclk_s3;
  logic                  gclk_select;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (in_context) begin
        bank_s2[2*r +: 2] = s2_k[1:0];
        byte_s2[5*r +: 5] = s2_base[4:0] + 5'(r);
      end else begin
        bank_s2[2*r +: 2] = s2_base[1:0] + 2'(r);
        byte_s2[5*r +: 5] = s2_k[4:0];
      end
    end
  end

  are_clock_gate u_cg_s3 (
    .clk(clk),
    .enable(s2_valid | rst),
    .test_enable(scan_en),
    .gclk(gclk_s3)
  );

  always_ff @(posedge gclk_s3) begin
    if (rst) begin
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_odd <= 1'b0;
      s3_base <= '0;
      s3_row_on <= '0;
      s3_weight <= '0;
      s3_cold_sel <= 1'b0;
    end else begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_odd <= s2_k[0];
      s3_base <= s2_base;
      s3_row_on <= s2_row_on;
      s3_weight <= s2_weight;
      s3_cold_sel <= s2_cold_sel;
    end
  end

  // frame bank and byte selects
  // The selects load only in SCORE and CONTEXT, the phases that capture frame
  // bytes. In the weight phases they hold, so the byte multiplexers of the frame
  // store stay still while the K count runs.
  are_clock_gate u_cg_select (
    .clk(clk),
    .enable((s2_valid & framed) | rst),
    .test_enable(scan_en),
    .gclk(gclk_select)
  );

  always_ff @(posedge gclk_select) begin
    if (rst) begin
      s3_bank <= '0;
      s3_byte <= '0;
    end else begin
      s3_bank <= bank_s2;
      s3_byte <= byte_s2;
    end
  end

  // stage 4: array operands
  logic                  s4_valid;
  logic                  s4_first;
  logic                  s4_last;
  logic                  s4_odd;
  logic [11:0]           s4_base;
  logic [ROWS-1:0]       s4_row_on;
  logic [ROWS*8-1:0]     s4_weight;
  logic [127:0]          lane_word;
  logic                  gclk_s4;
  logic                  gclk_lane;

  are_clock_gate u_cg_s4 (
    .clk(clk),
    .enable(s3_valid | rst),
    .test_enable(scan_en),
    .gclk(gclk_s4)
  );

  always_ff @(posedge gclk_s4) begin
    if (rst) begin
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_odd <= 1'b0;
      s4_base <= '0;
      s4_row_on <= '0;
      s4_weight <= '0;
    end else begin
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_odd <= s3_odd;
      s4_base <= s3_base;
      s4_row_on <= s3_row_on;
      s4_weight <= s3_weight;
    end
  end

  are_clock_gate u_cg_lane (
    .clk(clk),
    .enable(s3_lane | rst),
    .test_enable(scan_en),
    .gclk(gclk_lane)
  );

  always_ff @(posedge gclk_lane) begin
    if (rst) begin
      lane_word <= '0;
    end else begin
      lane_word <= rd_data;
    end
  end

  // stage valids and read flags
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s2_frame_en <= '0;
      s2_read <= 1'b0;
      s2_lane <= 1'b0;
      s2_cold <= 1'b0;
      s3_lane <= 1'b0;
      s3_cold <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s2_frame_en <= s1_valid ? frame_en_s1 : 4'd0;
      s2_read <= s1_valid & read_s1;
      s2_lane <= s1_valid & lane_s1;
      s2_cold <= s1_valid & cold_s1;
      s3_lane <= s2_lane;
      s3_cold <= s2_cold;
    end
  end

  // memory requests

  assign exp_read = s1_valid & in_context;
  assign a_req = exp_read | s2_read;
  assign a_old = exp_read | s2_read_old;
  assign a_addr = exp_read ? s1_k[7:0] : s2_read_addr;
  assign a_zero = s2_read & s2_read_old & first_step;
  assign ctx_exp_valid = s2_valid & in_context;
  assign frame_rd_en = s2_frame_en;
  assign frame_rd_addr = s2_frame_addr;
  assign row_bank = s3_bank;
  assign row_byte = s3_byte;
  assign cap_en = s3_valid & framed;
  assign cold_load = s3_cold;
  assign cold_sel = s3_cold_sel;

  // array operands
  assign op_valid = s4_valid;
  assign op_first = s4_valid & s4_first;
  assign op_last = s4_valid & s4_last;
  assign row_en = s4_row_on;
  assign row_data = framed ? row_bytes : s4_weight;
  assign lane_data = in_context ? att : (s4_odd ? lane_word[127:64] : lane_word[63:0]);
  assign group_tag = {phase, s4_base, s4_row_on};

  // array idle count
  // group_done leaves the array three cycles after the last operand, so we
  // count the array busy for four more cycles.
  logic [2:0] tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (s4_valid) begin
      tail <= 3'd4;
    end else if (tail != 3'd0) begin
      tail <= tail - 3'd1;
    end
  end

  assign pipe_busy = s1_valid | s2_valid | s3_valid | s4_valid | (tail != 3'd0);

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(op_valid && op_last) || drain_room)
      else $error("are_seq_pipe: group ends while the drain has no room");
      assert (!s3_lane || a_rvalid)
      else $error("are_seq_pipe: lane word captured with no read data");
      assert (!(in_context && s4_valid) || att_valid)
      else $error("are_seq_pipe: CONTEXT operand with no attention weight");
      assert (!(exp_read && s2_read))
      else $error("are_seq_pipe: two state reads in one cycle");
    end
  end

endmodule
