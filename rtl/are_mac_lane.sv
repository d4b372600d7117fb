// One INT8 x INT8 lane of the MAC array with its INT32 accumulator.

module are_mac_lane (
  input  logic        clk_product,
  input  logic        clk_accumulate,
  input  logic        rst,
  input  logic [15:0] row_booth,
  input  logic [7:0]  lane_operand,
  input  logic [8:0]  lane_negated,
  input  logic        first,
  input  logic [31:0] bias,
  output logic [31:0] acc
);

  logic [9:0]  single;
  logic [9:0]  single_negated;
  logic [9:0]  double;
  logic [9:0]  double_negated;
  logic [15:0] partial [4];
  logic [15:0] sum1;
  logic [15:0] carry1;
  logic [15:0] sum2;
  logic [15:0] carry2;
  logic [15:0] product;
  logic        load_bias;
  logic [31:0] base;

  // Booth partial products
  // Each row digit selects one of +x, -x, +2x, -2x or nothing, with -x
  // precomputed in the broadcast register, so no negation is left here.
  assign single = 10'($signed(lane_operand));
  assign single_negated = 10'($signed(lane_negated));
  assign double = {single[8:0], 1'b0};
  assign double_negated = {single_negated[8:0], 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [9:0] digit;
      digit = ({10{row_booth[4*i]}} & single) | ({10{row_booth[4*i+1]}} & single_negated) | ({10{row_booth[4*i+2]}} & double) | ({10{row_booth[4*i+3]}} & double_negated);
      partial[i] = 16'($signed(digit)) << (2 * i);
    end
  end

  // carry-save reduction
  assign sum1 = partial[0] ^ partial[1] ^ partial[2];
  assign carry1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum2 = sum1 ^ carry1 ^ partial[3];
  assign carry2 = ((sum1 & carry1) | (sum1 & partial[3]) | (carry1 & partial[3])) << 1;

  // product stage
  // The product and the accumulator are cleared through their data instead of
  // a reset term, to keep reset logic off both critical paths. During reset the
  // broadcast registers clear at the first edge, the product at the second and
  // the accumulator, which then adds the cleared bias, at the third.
  always_ff @(posedge clk_product) begin
    product <= sum2 + carry2;
  end

  // bias select
  // load_bias resets high so that the accumulator loads the bias during reset.
  // Every lane keeps its own copy, because one flop per column would drive 128
  // selects inside the accumulate loop.
  (* keep *)
  always_ff @(posedge clk_product) begin
    if (rst) begin
      load_bias <= 1'b1;
    end else begin
      load_bias <= first;
    end
  end

  // accumulate loop, one select and one adder
  assign base = load_bias ? bias : acc;

  always_ff @(posedge clk_accumulate) begin
    acc <= base + 32'($signed(product));
  end

endmodule
