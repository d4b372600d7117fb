// Encoder frame store in four 256 x 256 banks, frame t in bank t mod 4 at address
// 4 (t div 4) + w for its 32-byte word w. The two skid entries at the frame port are
// the low and high halves of a word, so we write a word in the cycle after its second
// beat and still take a beat every cycle. Reads address each bank in cycle c, and in
// cycle c + 1 every row picks a bank and a byte into its capture register.
module are_frame_store #(
  parameter int ROWS = are_pkg::ROWS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // frame port
  input  logic frame_valid,
  input  logic [127:0] frame_data,
  output logic frame_ready,

  // load control, frames is 1 to 256 and stable while loading
  input  logic load_start,
  input  logic [8:0] frames,
  output logic load_done,
  output logic loading,

  // bank reads in cycle c
  input  logic [3:0] rd_en,
  input  logic [31:0] rd_addr,

  // row selects in cycle c + 1, row bytes valid in cycle c + 2
  input  logic [ROWS*2-1:0] row_bank,
  input  logic [ROWS*5-1:0] row_byte,
  input  logic cap_en,
  output logic [ROWS*8-1:0] row_bytes
);

  logic ready_q;
  logic accept;
  logic [10:0] beat_count;
  logic [7:0] last_frame;
  logic last_beat;
  logic write_pending;
  logic [1:0] write_bank;
  logic [7:0] write_addr;
  logic load_end;
  logic [127:0] entry_low;
  logic [127:0] entry_high;
  logic gclk_count;
  logic gclk_low;
  logic gclk_high;
  logic gclk_capture;
  logic [3:0] bank_write;
  logic [3:0] bank_ce;
  logic [7:0] bank_addr [4];
  logic [255:0] bank_rdata [4];
  logic [3:0] read_valid;

  // port handshake
  assign frame_ready = ready_q & ~rst;
  assign accept = frame_valid & frame_ready;
  assign last_frame = 8'(frames - 9'd1);
  assign last_beat = (beat_count[2:0] == 3'd7) & (beat_count[10:3] == last_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (load_start) begin
      ready_q <= 1'b1;
    end else if (accept & last_beat) begin
      ready_q <= 1'b0;
    end
  end

  // load state
  assign load_end = write_pending & loading & ~ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_done <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      load_done <= load_end;
      write_pending <= accept & beat_count[0];
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_end) begin
        loading <= 1'b0;
      end
    end
  end

  // beat counter
  are_clock_gate u_cg_count (
    .clk        (clk),
    .enable     (loading | rst),
    .test_enable(scan_en),
    .gclk       (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (rst | load_end) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  // skid entries
  // Each entry loads on every edge of its gated clock. The gate opens on a taken
  // beat of its parity, and in reset, when the entries hold nothing of use.
  are_clock_gate u_cg_low (
    .clk        (clk),
    .enable     ((frame_valid & ready_q & ~beat_count[0]) | rst),
    .test_enable(scan_en),
    .gclk       (gclk_low)
  );

  are_clock_gate u_cg_high (
    .clk        (clk),
    .enable     ((frame_valid & ready_q & beat_count[0]) | rst),
    .test_enable(scan_en),
    .gclk       (gclk_high)
  );

  always_ff @(posedge gclk_low) begin
    entry_low <= frame_data;
  end

  always_ff @(posedge gclk_high) begin
    entry_high <= frame_data;
    write_bank <= beat_count[4:3];
    write_addr <= {beat_count[10:5], beat_count[2:1]};
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = write_pending & (write_bank == 2'(b));
    assign bank_ce[b] = bank_write[b] | rd_en[b];
    assign bank_addr[b] = bank_write[b] ? write_addr : rd_addr[8*b +: 8];

    are_sram_256x256 u_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_write[b]),
      .addr (bank_addr[b]),
      .wdata({entry_high, entry_low}),
      .rdata(bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= rd_en;
    end
  end

  // row capture
  // A row loads only when its bank was read in the previous cycle, because the
  // macro output is unknown in any other cycle.
  are_clock_gate u_cg_capture (
    .clk        (clk),
    .enable     (cap_en | rst),
    .test_enable(scan_en),
    .gclk       (gclk_capture)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [1:0] bank;
    logic [4:0] byte_index;
    logic [255:0] word;

    assign bank = row_bank[2*r +: 2];
    assign byte_index = row_byte[5*r +: 5];
    assign word = bank_rdata[bank];

    always_ff @(posedge gclk_capture) begin
      if (cap_en & read_valid[bank]) begin
        row_bytes[8*r +: 8] <= word[8*byte_index +: 8];
      end
    end
  end

  // one access per bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((rd_en & bank_write) == 4'b0000)
      else $error("frame bank read and written in one cycle");
    end
  end

endmodule
