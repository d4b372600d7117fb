// Requantizer alone: one slot every other cycle from a vector file, each result
// compared with its expected value three cycles later
module requant_tb;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         slot_valid = 1'b0;
  logic [3:0]   phase = '0;
  logic [31:0]  acc = '0;
  logic [15:0]  mult = '0;
  logic [5:0]   shift = '0;
  logic         res_go;
  logic         res_valid;
  logic [11:0]  res_row;
  logic [2:0]   res_hyp;
  logic [3:0]   res_phase;
  logic         res_last;
  logic [15:0]  res_value;
  logic         pk_wr_req;
  logic [7:0]   pk_wr_addr;
  logic [127:0] pk_wr_data;
  logic         busy;

  // rows past 127 keep the INT8 packing idle
  are_requant dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .slot_go(slot_valid), .slot_valid(slot_valid), .slot_row(12'd200), .slot_hyp(3'd0),
    .slot_phase(phase), .slot_last(1'b0), .slot_acc(acc), .rq_mult(mult), .rq_shift(shift),
    .res_go(res_go), .res_valid(res_valid), .res_row(res_row), .res_hyp(res_hyp),
    .res_phase(res_phase), .res_last(res_last), .res_value(res_value),
    .pk_wr_req(pk_wr_req), .pk_wr_addr(pk_wr_addr), .pk_wr_data(pk_wr_data), .pk_wr_ack(1'b1),
    .busy(busy)
  );

  always #1 clk = ~clk;

  string  path;
  integer file;
  integer count = 0;
  integer misses = 0;
  logic [31:0] want_acc;
  logic [15:0] want_mult;
  logic [7:0]  want_shift;
  logic [3:0]  want_phase;
  logic [15:0] want;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %0s", path);
    repeat (3) @(posedge clk);
    rst = 1'b0;
    while ($fscanf(file, "%h %h %h %h %h\n", want_acc, want_mult, want_shift, want_phase, want) == 5) begin
      @(negedge clk);
      acc = want_acc;
      mult = want_mult;
      shift = want_shift[5:0];
      phase = want_phase;
      slot_valid = 1'b1;
      @(negedge clk);
      slot_valid = 1'b0;
      repeat (3) @(negedge clk);
      count++;
      if (res_value !== want) begin
        misses++;
        if (misses <= 20) begin
          $display("miss: acc %h M %h S %0d phase %0d: %h, expected %h", want_acc, want_mult, want_shift, want_phase, res_value, want);
        end
      end
    end
    $display("RESULT %0d vectors %0d misses", count, misses);
    $finish;
  end

endmodule
