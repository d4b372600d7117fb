// Weight stream FIFO of 512 beats. Words 0 to 255 of the ring sit in macro 0 and
// 256 to 511 in macro 1, so the port fills one macro while the sequencer drains the
// other. When both pointers fall in one macro the read goes first and the write waits
// in the two-entry port skid. Reads are issued from flops alone into a head register
// and two spare registers, which is enough to sustain one pop per cycle.
module are_weight_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // weight port
  input  logic weight_valid,
  input  logic [127:0] weight_data,
  output logic weight_ready,

  // head of the FIFO
  output logic head_valid,
  output logic [127:0] head_data,
  input  logic pop
);

  logic ready_q;
  logic accept;
  logic [9:0] total_count;
  logic skid_full_next;
  logic fifo_full_next;
  logic skid_write_ptr;
  logic skid_read_ptr;
  logic [1:0] skid_count;
  logic [9:0] write_ptr;
  logic [9:0] read_ptr;
  logic ring_empty;
  logic [1:0] out_count;
  logic read_go;
  logic write_go;
  logic read_pending;
  logic read_macro;
  logic [127:0] read_data;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [7:0] macro_addr [2];
  logic [127:0] macro_rdata [2];
  logic spare_write_ptr;
  logic spare_read_ptr;
  logic [1:0] spare_count;
  logic head_free;
  logic head_load;
  logic spare_push;
  logic spare_pop;
  logic gclk_head;
  logic [1:0] gclk_skid;
  logic [1:0] gclk_spare;

  // port handshake
  // Ready drops when the skid would fill or when the whole FIFO, registers included,
  // would hold 512 beats.
  assign weight_ready = ready_q & ~rst;
  assign accept = weight_valid & weight_ready;
  assign skid_full_next = ~write_go & ((skid_count == 2'd2) | ((skid_count == 2'd1) & accept));
  assign fifo_full_next = ~pop & ((total_count == 10'd512) | ((total_count == 10'd511) & accept));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      total_count <= '0;
    end else begin
      ready_q <= ~(skid_full_next | fifo_full_next);
      total_count <= total_count + 10'(accept) - 10'(pop);
    end
  end

  // port skid
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic [127:0] data;

    are_clock_gate u_cg_skid (
      .clk        (clk),
      .enable     ((weight_valid & ready_q & (skid_write_ptr == 1'(i))) | rst),
      .test_enable(scan_en),
      .gclk       (gclk_skid[i])
    );

    always_ff @(posedge gclk_skid[i]) begin
      data <= weight_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr <= skid_read_ptr ^ write_go;
      skid_count <= skid_count + 2'(accept) - 2'(write_go);
    end
  end

  // ring arbitration, reader first
  assign ring_empty = write_ptr == read_ptr;
  assign out_count = 2'(head_valid) + spare_count + 2'(read_pending);
  assign read_go = ~ring_empty & (out_count != 2'd3);
  assign write_go = (skid_count != 2'd0) & ~(read_go & (read_ptr[8] == write_ptr[8]));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_pending <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 10'(write_go);
      read_ptr <= read_ptr + 10'(read_go);
      read_pending <= read_go;
      read_macro <= read_ptr[8];
    end
  end

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_we[m] = write_go & (write_ptr[8] == 1'(m));
    assign macro_ce[m] = macro_we[m] | (read_go & (read_ptr[8] == 1'(m)));
    assign macro_addr[m] = macro_we[m] ? write_ptr[7:0] : read_ptr[7:0];

    are_sram_256x128 u_ram (
      .clk  (clk),
      .ce   (macro_ce[m]),
      .we   (macro_we[m]),
      .addr (macro_addr[m]),
      .wdata(skid_read_ptr ? g_skid[1].data : g_skid[0].data),
      .rdata(macro_rdata[m])
    );
  end

  assign read_data = macro_rdata[read_macro];

  // head and spare registers
  // Read data goes straight to the head when nothing older waits in the spares.
  assign head_free = ~head_valid | pop;
  assign spare_pop = head_free & (spare_count != 2'd0);
  assign head_load = spare_pop | (head_free & read_pending);
  assign spare_push = read_pending & ~(head_free & (spare_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_write_ptr <= 1'b0;
      spare_read_ptr <= 1'b0;
      spare_count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      spare_write_ptr <= spare_write_ptr ^ spare_push;
      spare_read_ptr <= spare_read_ptr ^ spare_pop;
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
    end
  end

  are_clock_gate u_cg_head (
    .clk        (clk),
    .enable     (head_load | rst),
    .test_enable(scan_en),
    .gclk       (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    if (spare_pop) begin
      head_data <= spare_read_ptr ? g_spare[1].data : g_spare[0].data;
    end else begin
      head_data <= read_data;
    end
  end

  // A spare register takes every read word at its write pointer, and the pointer
  // moves only when the word does not go straight to the head.
  for (genvar i = 0; i < 2; i++) begin : g_spare
    logic [127:0] data;

    are_clock_gate u_cg_spare (
      .clk        (clk),
      .enable     ((read_pending & (spare_write_ptr == 1'(i))) | rst),
      .test_enable(scan_en),
      .gclk       (gclk_spare[i])
    );

    always_ff @(posedge gclk_spare[i]) begin
      data <= read_data;
    end
  end

  // ring bounds and one access per macro
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_go & ((write_ptr - read_ptr) == 10'd512)))
      else $error("weight ring written while full");
      assert (!(read_go & write_go & (read_ptr[8] == write_ptr[8])))
      else $error("weight macro read and written in one cycle");
      assert (!(pop & ~head_valid))
      else $error("weight pop with no head");
    end
  end

endmodule
