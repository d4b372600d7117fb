// Hypothesis state in two 256 x 128 macros used in ping-pong. The new macro takes
// the EMB, cell unit and requantizer writes and sequencer reads, the old macro the
// sequencer and normalizer reads and the normalizer writes. Reads keep their cycle
// and a write waits while its macro is read, except that a normalizer write beats
// the normalizer read. Both read ports return data on one bus in the next cycle.
module are_state_store (
  input  logic clk,
  input  logic rst,

  // 1: macro 1 is new this step
  input  logic new_sel,

  // read port A, sequencer
  input  logic a_req,
  input  logic a_old,
  input  logic [7:0] a_addr,
  input  logic a_zero,

  // read port B, normalizer, old macro
  input  logic b_req,
  input  logic [7:0] b_addr,
  output logic b_ack,

  // read data, the cycle after the read
  output logic [127:0] rd_data,
  output logic a_rvalid,
  output logic b_rvalid,

  // embedding writes, new macro
  input  logic e_req,
  input  logic [7:0] e_addr,
  input  logic [127:0] e_data,
  output logic e_ack,

  // requantizer writes, new macro
  input  logic q_req,
  input  logic [7:0] q_addr,
  input  logic [127:0] q_data,
  output logic q_ack,

  // cell unit writes, new macro
  input  logic c_req,
  input  logic [7:0] c_addr,
  input  logic [127:0] c_data,
  output logic c_ack,

  // normalizer writes, old macro
  input  logic n_req,
  input  logic [7:0] n_addr,
  input  logic [127:0] n_data,
  output logic n_ack
);

  logic a_new_read;
  logic a_old_read;
  logic new_ce;
  logic new_we;
  logic [7:0] new_addr;
  logic [127:0] new_wdata;
  logic old_ce;
  logic old_we;
  logic [7:0] old_addr;
  logic [127:0] old_wdata;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [7:0] macro_addr [2];
  logic [127:0] macro_wdata [2];
  logic [127:0] macro_rdata [2];
  logic read_zero;
  logic read_macro;
  logic [3:0] new_access;
  logic [2:0] old_access;

  // arbitration
  // Port A never waits. A zero read touches no macro but still owns the read bus,
  // so port B waits for any port A request.
  assign a_new_read = a_req & ~a_zero & ~a_old;
  assign a_old_read = a_req & ~a_zero & a_old;

  assign e_ack = e_req & ~a_new_read;
  assign c_ack = c_req & ~a_new_read & ~e_req;
  assign q_ack = q_req & ~a_new_read & ~e_req & ~c_req;

  assign n_ack = n_req & ~a_old_read;
  assign b_ack = b_req & ~a_req & ~n_req;

  // new macro
  assign new_we = e_ack | c_ack | q_ack;
  assign new_ce = new_we | a_new_read;

  always_comb begin
    if (e_ack) begin
      new_addr = e_addr;
      new_wdata = e_data;
    end else if (c_ack) begin
      new_addr = c_addr;
      new_wdata = c_data;
    end else if (q_ack) begin
      new_addr = q_addr;
      new_wdata = q_data;
    end else begin
      new_addr = a_addr;
      new_wdata = q_data;
    end
  end

  // old macro
  assign old_we = n_ack;
  assign old_ce = n_ack | a_old_read | b_ack;
  assign old_wdata = n_data;

  always_comb begin
    if (n_ack) begin
      old_addr = n_addr;
    end else if (b_ack) begin
      old_addr = b_addr;
    end else begin
      old_addr = a_addr;
    end
  end

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic is_new;

    assign is_new = new_sel == 1'(m);
    assign macro_ce[m] = is_new ? new_ce : old_ce;
    assign macro_we[m] = is_new ? new_we : old_we;
    assign macro_addr[m] = is_new ? new_addr : old_addr;
    assign macro_wdata[m] = is_new ? new_wdata : old_wdata;

    are_sram_256x128 u_ram (
      .clk  (clk),
      .ce   (macro_ce[m]),
      .we   (macro_we[m]),
      .addr (macro_addr[m]),
      .wdata(macro_wdata[m]),
      .rdata(macro_rdata[m])
    );
  end

  // read return
  always_ff @(posedge clk) begin
    if (rst) begin
      a_rvalid <= 1'b0;
      b_rvalid <= 1'b0;
      read_zero <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      a_rvalid <= a_req;
      b_rvalid <= b_ack;
      read_zero <= a_req & a_zero;
      read_macro <= new_sel ^ (a_old_read | b_ack);
    end
  end

  assign rd_data = read_zero ? '0 : macro_rdata[read_macro];

  // one access per macro
  assign new_access = {a_new_read, e_ack, c_ack, q_ack};
  assign old_access = {a_old_read, b_ack, n_ack};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((new_access & (new_access - 4'd1)) == 4'd0)
      else $error("new state macro accessed twice in one cycle");
      assert ((old_access & (old_access - 3'd1)) == 3'd0)
      else $error("old state macro accessed twice in one cycle");
    end
  end

endmodule
