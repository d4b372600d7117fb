// Drain register between the MAC array and the requantizer. On group_done it
// copies the accumulators of the live hypotheses, then reads one slot a cycle,
// row by row with the hypothesis inner, into the slot register that feeds the
// requantizer, so slot 0 leaves two cycles after group_done. Slots of a dead
// hypothesis or a padded row keep their place as bubbles with slot_valid low.

module are_drain
#(
  parameter int ROWS = are_pkg::ROWS,
  localparam int TAG_W = 16 + ROWS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   group_done,
  input  logic [TAG_W-1:0]       done_tag,
  input  logic [ROWS*8*32-1:0]   acc,
  input  logic [7:0]             hyp_live,
  output logic                   slot_go,
  output logic                   slot_valid,
  output logic [11:0]            slot_row,
  output logic [2:0]             slot_hyp,
  output logic [3:0]             slot_phase,
  output logic                   slot_last,
  output logic [31:0]            slot_acc,
  output logic                   room,
  output logic                   busy
);

  localparam int HYPS = are_pkg::HYPS;
  localparam int SLOTS = ROWS * HYPS;
  localparam int INDEX_W = $clog2(SLOTS);
  localparam logic [INDEX_W-1:0] LAST_SLOT = INDEX_W'(SLOTS - 1);
  localparam logic [INDEX_W-1:0] ROOM_SLOT = INDEX_W'(SLOTS - 4);

  logic [31:0]        held [SLOTS];
  logic [3:0]         held_phase;
  logic [11:0]        held_row_base;
  logic [ROWS-1:0]    held_row_valid;
  logic [HYPS-1:0]    held_live;
  logic               reading;
  logic [INDEX_W-1:0] index;
  logic               read_valid;
  logic [INDEX_W-1:0] next_index;
  logic               next_valid;
  logic               first_valid;
  logic               clk_tag;
  logic               clk_slot;
  logic               clk_acc;

  // capture per hypothesis
  for (genvar h = 0; h < HYPS; h++) begin : g_column
    logic        clk_column;
    logic [31:0] column [ROWS];

    are_clock_gate u_cg_column (
      .clk(clk),
      .enable((group_done & hyp_live[h]) | rst),
      .test_enable(scan_en),
      .gclk(clk_column)
    );

    always_ff @(posedge clk_column) begin
      for (int r = 0; r < ROWS; r++) begin
        if (rst) begin
          column[r] <= '0;
        end else begin
          column[r] <= acc[32*(HYPS*r+h) +: 32];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign held[HYPS*r+h] = column[r];
    end
  end

  // group tag and live mask
  are_clock_gate u_cg_tag (
    .clk(clk),
    .enable(group_done | rst),
    .test_enable(scan_en),
    .gclk(clk_tag)
  );

  always_ff @(posedge clk_tag) begin
    if (rst) begin
      held_phase <= '0;
      held_row_base <= '0;
      held_row_valid <= '0;
      held_live <= '0;
    end else begin
      held_phase <= done_tag[TAG_W-1 -: 4];
      held_row_base <= done_tag[ROWS +: 12];
      held_row_valid <= done_tag[ROWS-1:0];
      held_live <= hyp_live;
    end
  end

  // slot sequence
  // read_valid is the validity of the slot read in this cycle, worked out one
  // cycle ahead so that it can open the slot_acc gate.
  assign next_index = index + INDEX_W'(1);
  assign next_valid = held_row_valid[next_index[INDEX_W-1:3]] & held_live[next_index[2:0]];
  assign first_valid = done_tag[0] & hyp_live[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      index <= '0;
      read_valid <= 1'b0;
    end else if (group_done) begin
      reading <= 1'b1;
      index <= '0;
      read_valid <= first_valid;
    end else if (reading && index == LAST_SLOT) begin
      reading <= 1'b0;
      read_valid <= 1'b0;
    end else if (reading) begin
      index <= next_index;
      read_valid <= next_valid;
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_go <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      slot_go <= reading;
      slot_valid <= read_valid;
    end
  end

  are_clock_gate u_cg_slot (
    .clk(clk),
    .enable(reading | rst),
    .test_enable(scan_en),
    .gclk(clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    if (rst) begin
      slot_row <= '0;
      slot_hyp <= '0;
      slot_phase <= '0;
      slot_last <= 1'b0;
    end else begin
      slot_row <= held_row_base + 12'(index[INDEX_W-1:3]);
      slot_hyp <= index[2:0];
      slot_phase <= held_phase;
      slot_last <= index == LAST_SLOT;
    end
  end

  are_clock_gate u_cg_acc (
    .clk(clk),
    .enable(read_valid | rst),
    .test_enable(scan_en),
    .gclk(clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    if (rst) begin
      slot_acc <= '0;
    end else begin
      slot_acc <= held[index];
    end
  end

  // flow control
  // room sees only groups that have reached the drain. A group still in the
  // array is not counted, so op_last pulses must be at least three cycles
  // apart, which only groups of one or two operands can violate.
  assign room = !group_done && (!reading || index >= ROOM_SLOT);
  assign busy = group_done | reading | slot_go;

  // overrun check
  always_ff @(posedge clk) begin
    if (!rst && group_done) begin
      assert (!reading || index == LAST_SLOT) else $error("are_drain: group_done while %0d slots are unread", SLOTS - 1 - int'(index));
    end
  end

endmodule
