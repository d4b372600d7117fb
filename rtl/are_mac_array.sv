// ROWS x 8 multiply-accumulate array. Each cycle with op_valid the row bytes are
// registered once per row as Booth digit selects and the lane bytes once per
// hypothesis together with their negation, zero where the row or hypothesis is
// disabled. The lane register of a dead hypothesis keeps that zero with its clock
// stopped. Every lane then registers its 8 x 8 product and adds it into its
// accumulator, which starts a group from the row's bias. group_done pulses three
// cycles after op_last, when the accumulators hold the group's sums.

module are_mac_array
#(
  parameter int ROWS = are_pkg::ROWS,
  localparam int TAG_W = 16 + ROWS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   op_valid,
  input  logic                   op_first,
  input  logic                   op_last,
  input  logic [ROWS*8-1:0]      row_data,
  input  logic [ROWS-1:0]        row_en,
  input  logic [63:0]            lane_data,
  input  logic [7:0]             hyp_en,
  input  logic [ROWS*32-1:0]     bias,
  input  logic [TAG_W-1:0]       group_tag,
  output logic                   group_done,
  output logic [TAG_W-1:0]       done_tag,
  output logic [ROWS*8*32-1:0]   acc
);

  localparam int HYPS = are_pkg::HYPS;

  logic [15:0]        row_booth [ROWS];
  logic [7:0]         lane_operand [HYPS];
  logic [8:0]         lane_negated [HYPS];
  logic [ROWS*32-1:0] bias_held;
  logic [HYPS-1:0]    column_valid1;
  logic [HYPS-1:0]    column_valid2;
  logic               first1;
  logic               last1;
  logic               last2;
  logic [TAG_W-1:0]   tag1;
  logic [TAG_W-1:0]   tag2;
  logic               clk_bias;
  logic               clk_tag1;
  logic               clk_tag2;
  logic               clk_tag3;

  // radix-4 Booth digits, one-hot {-2, +2, -1, +1} per digit
  function automatic logic [15:0] booth_digits(input logic [7:0] value);
    logic [8:0]  bits;
    logic [2:0]  triple;
    logic [15:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 4; i++) begin
      triple = bits[2*i +: 3];
      case (triple)
        3'b001, 3'b010: digits[4*i +: 4] = 4'b0001;
        3'b101, 3'b110: digits[4*i +: 4] = 4'b0010;
        3'b011: digits[4*i +: 4] = 4'b0100;
        3'b100: digits[4*i +: 4] = 4'b1000;
        default: digits[4*i +: 4] = 4'b0000;
      endcase
    end
    return digits;
  endfunction

  // stage valids and group flags
  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid1 <= '0;
      column_valid2 <= '0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      group_done <= 1'b0;
    end else begin
      column_valid1 <= {HYPS{op_valid}} & hyp_en;
      column_valid2 <= column_valid1;
      first1 <= op_valid & op_first;
      last1 <= op_valid & op_last;
      last2 <= last1;
      group_done <= last2;
    end
  end

  // row broadcast registers
  // op_valid, op_first, op_last and the live mask (hyp_en) come straight from
  // sequencer flops, so they open the first-stage gates directly.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        clk_row;
    logic [15:0] digits;

    are_clock_gate u_cg_row (
      .clk(clk),
      .enable(op_valid | rst),
      .test_enable(scan_en),
      .gclk(clk_row)
    );

    always_ff @(posedge clk_row) begin
      if (rst) begin
        digits <= '0;
      end else begin
        digits <= row_en[r] ? booth_digits(row_data[8*r +: 8]) : 16'd0;
      end
    end

    assign row_booth[r] = digits;
  end

  // hypothesis broadcast registers
  // The lane gate opens only for a live hypothesis. When a hypothesis ends, its
  // gate stays open for one more operand cycle so that the register loads zero
  // (operand_live falls with it), and the dead lane's multipliers then hold still.
  for (genvar h = 0; h < HYPS; h++) begin : g_hyp
    logic       clk_lane;
    logic       operand_live;
    logic [7:0] operand;
    logic [7:0] isolated;
    logic [8:0] negated;

    assign isolated = hyp_en[h] ? lane_data[8*h +: 8] : 8'd0;

    are_clock_gate u_cg_lane (
      .clk(clk),
      .enable((op_valid & (hyp_en[h] | operand_live)) | rst),
      .test_enable(scan_en),
      .gclk(clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      if (rst) begin
        operand_live <= 1'b0;
        operand <= '0;
        negated <= '0;
      end else begin
        operand_live <= hyp_en[h];
        operand <= isolated;
        negated <= 9'd0 - 9'($signed(isolated));
      end
    end

    assign lane_operand[h] = operand;
    assign lane_negated[h] = negated;
  end

  // bias registers
  // The bias is taken on every op_first cycle, stalled or not, and is read two
  // cycles after a valid one. A group of one operand and the group after it must
  // therefore carry the same bias, which holds in CONTEXT where all are zero.
  are_clock_gate u_cg_bias (
    .clk(clk),
    .enable(op_first | rst),
    .test_enable(scan_en),
    .gclk(clk_bias)
  );

  always_ff @(posedge clk_bias) begin
    if (rst) begin
      bias_held <= '0;
    end else begin
      bias_held <= bias;
    end
  end

  // group tag pipeline
  are_clock_gate u_cg_tag1 (
    .clk(clk),
    .enable(op_last | rst),
    .test_enable(scan_en),
    .gclk(clk_tag1)
  );

  are_clock_gate u_cg_tag2 (
    .clk(clk),
    .enable(last1 | rst),
    .test_enable(scan_en),
    .gclk(clk_tag2)
  );

  are_clock_gate u_cg_tag3 (
    .clk(clk),
    .enable(last2 | rst),
    .test_enable(scan_en),
    .gclk(clk_tag3)
  );

  always_ff @(posedge clk_tag1) begin
    if (rst) begin
      tag1 <= '0;
    end else begin
      tag1 <= group_tag;
    end
  end

  always_ff @(posedge clk_tag2) begin
    if (rst) begin
      tag2 <= '0;
    end else begin
      tag2 <= tag1;
    end
  end

  always_ff @(posedge clk_tag3) begin
    if (rst) begin
      done_tag <= '0;
    end else begin
      done_tag <= tag2;
    end
  end

  // hypothesis columns
  for (genvar h = 0; h < HYPS; h++) begin : g_column
    logic clk_product;
    logic clk_accumulate;

    are_clock_gate u_cg_product (
      .clk(clk),
      .enable(column_valid1[h] | rst),
      .test_enable(scan_en),
      .gclk(clk_product)
    );

    are_clock_gate u_cg_accumulate (
      .clk(clk),
      .enable(column_valid2[h] | rst),
      .test_enable(scan_en),
      .gclk(clk_accumulate)
    );

    for (genvar r = 0; r < ROWS; r++) begin : g_lane
      are_mac_lane u_lane (
        .clk_product(clk_product),
        .clk_accumulate(clk_accumulate),
        .rst(rst),
        .row_booth(row_booth[r]),
        .lane_operand(lane_operand[h]),
        .lane_negated(lane_negated[h]),
        .first(first1),
        .bias(bias_held[32*r +: 32]),
        .acc(acc[32*(8*r+h) +: 32])
      );
    end
  end

  // operand rules
  always_ff @(posedge clk) begin
    if (!rst && first1 && op_first) begin
      assert (bias == bias_held) else $error("are_mac_array: bias changed one cycle after a first operand");
    end
  end

endmodule
