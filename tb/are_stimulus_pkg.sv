// Stimulus hash and port beat layouts for the SHIPROCK-ARE testbench
package are_stimulus_pkg;

  localparam int CASE_WORDS = 784;
  localparam int CASE_TOKENS = 16;
  localparam int CASE_EXPECTED = 272;
  localparam logic [31:0] CASE_TAG = 32'h4152_4331;

  localparam int BLOCK_LSTM = 0;
  localparam int BLOCK_QUERY = 1;
  localparam int BLOCK_OUTPUT = 2;

  function automatic logic [31:0] stimulus_hash(input logic [31:0] seed, input logic [31:0] space,
                                                input logic [31:0] step, input logic [31:0] index);
    logic [31:0] x;
    x = seed * 32'h9E37_79B1 + space * 32'h85EB_CA77 + step * 32'hC2B2_AE3D + index * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [7:0] stimulus_byte(input logic [31:0] seed, input logic [31:0] space,
                                               input logic [31:0] step, input logic [31:0] index);
    logic [31:0] h;
    h = stimulus_hash(seed, space, step, index);
    return h[7:0];
  endfunction

  function automatic logic [31:0] bias_word(input logic [31:0] seed, input int block, input int row);
    logic [31:0] h;
    h = stimulus_hash(seed, 2, 0, (block << 20) | row);
    return (h & 32'h3FFF) - 32'h2000;
  endfunction

  function automatic logic [7:0] weight_byte(input logic [31:0] seed, input int block, input int row, input int k);
    return stimulus_byte(seed, 1, 0, (block << 20) | (row << 9) | k);
  endfunction

  function automatic logic [7:0] frame_byte(input logic [31:0] seed, input int frame, input int element);
    return stimulus_byte(seed, 0, 0, 128 * frame + element);
  endfunction

  function automatic logic [7:0] embedding_byte(input logic [31:0] seed, input int step, input int hyp,
                                                input int element);
    return stimulus_byte(seed, 3, step, 64 * hyp + element);
  endfunction

  // Bytes that the interface declares ignored (padding rows, spare bias bytes) get
  // junk from a hash space of their own when junk is set, and zero otherwise.
  function automatic logic [7:0] ignored_byte(input logic [31:0] seed, input bit junk, input int step,
                                              input int index);
    if (!junk) begin
      return 8'h00;
    end
    return stimulus_byte(seed, 9, step, index);
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int bias_beats(input int rows);
    return (rows <= 4) ? 1 : 2;
  endfunction

  function automatic int block_rows(input int block, input int vocab);
    case (block)
      BLOCK_LSTM: return 512;
      BLOCK_QUERY: return 128;
      default: return vocab;
    endcase
  endfunction

  function automatic int block_k(input int block);
    return (block == BLOCK_LSTM) ? 320 : 128;
  endfunction

  function automatic int group_beats(input int block, input int rows);
    return bias_beats(rows) + block_k(block) * rows / 16;
  endfunction

  function automatic int block_beats(input int block, input int rows, input int vocab);
    return ceil_div(block_rows(block, vocab), rows) * group_beats(block, rows);
  endfunction

  function automatic int step_beats(input int rows, input int vocab);
    return 32 + block_beats(BLOCK_LSTM, rows, vocab) + block_beats(BLOCK_QUERY, rows, vocab)
           + block_beats(BLOCK_OUTPUT, rows, vocab);
  endfunction

  // frame beat b: bytes 16q to 16q+15 of frame b div 8, q = b mod 8
  function automatic logic [127:0] frame_beat(input logic [31:0] seed, input int beat);
    logic [127:0] data;
    int frame;
    int quarter;
    frame = beat / 8;
    quarter = beat % 8;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = frame_byte(seed, frame, 16 * quarter + i);
    end
    return data;
  endfunction

  // embedding beat m: element 2m of hyp h in byte h, element 2m+1 in byte 8+h
  function automatic logic [127:0] embedding_beat(input logic [31:0] seed, input int step, input int beat);
    logic [127:0] data;
    for (int h = 0; h < 8; h++) begin
      data[8*h +: 8] = embedding_byte(seed, step, h, 2 * beat);
      data[8*(8+h) +: 8] = embedding_byte(seed, step, h, 2 * beat + 1);
    end
    return data;
  endfunction

  // One beat of a row group: B bias beats, then K*R/16 weight beats with k outer and r inner
  function automatic logic [127:0] group_beat(input logic [31:0] seed, input bit junk, input int step,
                                              input int rows, input int vocab, input int block, input int group,
                                              input int beat);
    logic [127:0] data;
    int count;
    int bias_count;
    int row;
    int byte_index;
    logic [31:0] bias;
    count = block_rows(block, vocab);
    bias_count = bias_beats(rows);
    for (int x = 0; x < 16; x++) begin
      data[8*x +: 8] = ignored_byte(seed, junk, step, (block << 24) | (group << 12) | (beat << 4) | x);
    end
    if (beat < bias_count) begin
      for (int r = 0; r < rows; r++) begin
        if (r / 4 == beat) begin
          row = rows * group + r;
          if (row < count) begin
            bias = bias_word(seed, block, row);
            data[32*(r%4) +: 32] = bias;
          end
        end
      end
    end else begin
      for (int x = 0; x < 16; x++) begin
        byte_index = 16 * (beat - bias_count) + x;
        row = rows * group + byte_index % rows;
        if (row < count) begin
          data[8*x +: 8] = weight_byte(seed, block, row, byte_index / rows);
        end
      end
    end
    return data;
  endfunction

  // Beat index of one step's weight stream: embedding, LSTM, query, output
  function automatic logic [127:0] weight_beat(input logic [31:0] seed, input bit junk, input int step,
                                               input int rows, input int vocab, input int index);
    int rest;
    int size;
    rest = index;
    if (rest < 32) begin
      return embedding_beat(seed, step, rest);
    end
    rest -= 32;
    for (int block = BLOCK_LSTM; block <= BLOCK_OUTPUT; block++) begin
      size = block_beats(block, rows, vocab);
      if (rest < size) begin
        return group_beat(seed, junk, step, rows, vocab, block, rest / group_beats(block, rows),
                          rest % group_beats(block, rows));
      end
      rest -= size;
    end
    return '0;
  endfunction

endpackage
