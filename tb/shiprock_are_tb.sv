`timescale 1ns/1ps

// Self-checking top-level testbench of SHIPROCK-ARE
module shiprock_are_tb;

  import are_stimulus_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAMES = 12'h00C;
  localparam logic [11:0] REG_VOCAB = 12'h010;
  localparam logic [11:0] REG_LIVE = 12'h014;
  localparam logic [11:0] REG_STEP = 12'h018;
  localparam logic [11:0] REG_STEP_CYCLES = 12'h01C;
  localparam logic [11:0] REG_RQ_LSTM = 12'h020;
  localparam int REG_COUNT = 13;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_LOADING = 32'h2;
  localparam logic [31:0] STATUS_TOKEN_ERROR = 32'h4;
  localparam logic [31:0] STATUS_START_IGNORED = 32'h8;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int ACK_LIMIT = 400;

  localparam int PORT_FRAME = 0;
  localparam int PORT_WEIGHT = 1;
  localparam int PORT_TOKEN = 2;
  localparam int PORT_SCORE = 3;
  localparam int STREAM_TEST = 4;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real cfg_phase_ns;
  bit pad_junk;

  // ports
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic frame_valid = 1'b0;
  logic frame_ready;
  logic [127:0] frame_data = '0;
  logic weight_valid = 1'b0;
  logic weight_ready;
  logic [127:0] weight_data = '0;
  logic token_valid = 1'b0;
  logic token_ready;
  logic [31:0] token_data = '0;
  logic score_valid;
  logic score_ready = 1'b0;
  logic [63:0] score_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  shiprock_are dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data(weight_data),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and the verdict
  // ---------------------------------------------------------------------------

  int error_count = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    report_error(message);
    if (error_count > 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    finish_bench();
  endtask

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      report_error($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers, one generator per port and one for the test
  // ---------------------------------------------------------------------------

  int unsigned random_state [5];

  function automatic int unsigned next_random(input int which);
    int unsigned x;
    x = random_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[which] = x;
    return x;
  endfunction

  function automatic int random_range(input int which, input int low, input int high);
    return low + int'(next_random(which) % (high - low + 1));
  endfunction

  // Port gaps: a beat is offered with valid_pct, and a pause of up to pause_max
  // cycles starts with pause_permille per cycle.
  int gap_valid_pct [4] = '{100, 100, 100, 100};
  int gap_pause_permille [4] = '{0, 0, 0, 0};
  int gap_pause_max [4] = '{1, 1, 1, 1};
  int gap_pause_left [4] = '{0, 0, 0, 0};

  function automatic bit port_offers(input int port);
    if (gap_pause_left[port] > 0) begin
      gap_pause_left[port]--;
      return 1'b0;
    end
    if (gap_pause_permille[port] > 0 && (next_random(port) % 1000) < gap_pause_permille[port]) begin
      gap_pause_left[port] = int'(next_random(port) % gap_pause_max[port]);
      return 1'b0;
    end
    return (next_random(port) % 100) < gap_valid_pct[port];
  endfunction

  task automatic set_gaps(input int valid_low, input int valid_high, input int pause_permille, input int pause_max);
    for (int port = 0; port < 4; port++) begin
      gap_valid_pct[port] = random_range(STREAM_TEST, valid_low, valid_high);
      gap_pause_permille[port] = pause_permille;
      gap_pause_max[port] = pause_max;
    end
    $display("NOTE port gaps: frame %0d%%, weight %0d%%, token %0d%%, score ready %0d%%, pauses %0d per mille up to %0d cycles",
             gap_valid_pct[0], gap_valid_pct[1], gap_valid_pct[2], gap_valid_pct[3], pause_permille, pause_max);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  longint unsigned cycle = 0;
  real watchdog_deadline_ns = 1.0e6;
  string watchdog_phase = "start";

  task automatic core_clock();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic cfg_clock();
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  endtask

  // Counted on the falling edge so that every rising-edge process sees one value
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Test case file
  // ---------------------------------------------------------------------------

  logic [31:0] case_words [CASE_WORDS];
  string case_name;
  int case_frames;
  int case_vocab;
  logic [7:0] case_live;
  logic [31:0] case_seed;
  int case_steps;
  logic [31:0] case_rq [5];
  int case_rows;
  int case_expected;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    // a marker in the last word shows a short file
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = 32'hA5A5_5A5A;
    end
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_TAG) begin
      fatal($sformatf("%s: missing or bad case file (word 0 is 0x%08h)", path, case_words[0]));
    end
    if (case_words[CASE_WORDS-1] === 32'hA5A5_5A5A) begin
      fatal($sformatf("%s: shorter than %0d words", path, CASE_WORDS));
    end
    case_name = name;
    case_frames = int'(case_words[1]);
    case_vocab = int'(case_words[2]);
    case_live = case_words[3][7:0];
    case_seed = case_words[4];
    case_steps = int'(case_words[5]);
    for (int i = 0; i < 5; i++) begin
      case_rq[i] = case_words[6+i];
    end
    case_rows = int'(case_words[11]);
    case_expected = int'(case_words[12]);
    if (case_frames < 1 || case_frames > 256 || case_vocab < 1 || case_vocab > 4096 || case_steps < 1
        || case_steps > 32 || case_expected > 256) begin
      fatal($sformatf("%s: header out of range", path));
    end
    $display("NOTE case %s: F %0d, V %0d, LIVE 0x%02h, seed 0x%08h, %0d steps, %0d score words, generated at %0d rows",
             name, case_frames, case_vocab, case_live, case_seed, case_steps, case_expected, case_rows);
  endtask

  function automatic logic [31:0] case_token(input int step, input int hyp);
    return case_words[CASE_TOKENS + 8 * step + hyp];
  endfunction

  function automatic logic [63:0] case_score(input int index);
    return {case_words[CASE_EXPECTED + 2 * index + 1], case_words[CASE_EXPECTED + 2 * index]};
  endfunction

  // Array cycles of a step after the specification's throughput section, plus NORM,
  // EMB and phase changes. Used for watchdogs and the idle window.
  function automatic int predicted_step_cycles(input int frames, input int vocab, input int rows);
    int cycles;
    int context_groups;
    context_groups = 4 * ceil_div(32, rows);
    cycles = ceil_div(512, rows) * 320 + ceil_div(128, rows) * 128 + ceil_div(frames, rows) * 128;
    cycles += context_groups * ((frames > 8 * rows) ? frames : 8 * rows);
    cycles += ceil_div(vocab, rows) * 128 + 8 * frames + 300 + 32 + 8 * 40;
    return cycles;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset history and output checks in the core domain
  // ---------------------------------------------------------------------------

  // The pin passes a two-flop synchronizer, so at rising edge j the outputs must be
  // low when rst_n was sampled low at edge j-2 (reset acting) or j-3 (its first
  // cycle after).
  logic [2:0] core_history = 3'b111;
  bit core_quiet;
  bit core_checks_on = 1'b0;
  bit reset_report_done = 1'b0;
  real core_reset_fall_ns = -1.0e9;
  real core_reset_rise_ns = -1.0e9;
  logic last_score_valid = 1'b0;
  logic last_score_ready = 1'b0;
  logic [63:0] last_score_data = '0;
  bit last_quiet = 1'b1;

  always @(posedge clk) begin : core_checks
    core_quiet = !core_history[1] || !core_history[2];
    if (core_quiet) begin
      if ((frame_ready !== 1'b0 || weight_ready !== 1'b0 || token_ready !== 1'b0 || score_valid !== 1'b0)
          && !reset_report_done) begin
        reset_report_done = 1'b1;
        report_error($sformatf("port handshake output high in core reset or its first cycle (frame_ready %b, weight_ready %b, token_ready %b, score_valid %b)",
                               frame_ready, weight_ready, token_ready, score_valid));
      end
    end else begin
      reset_report_done = 1'b0;
      if (core_checks_on && !last_quiet && last_score_valid === 1'b1 && last_score_ready !== 1'b1) begin
        if (score_valid !== 1'b1 || score_data !== last_score_data) begin
          report_error($sformatf("score word withdrawn or changed before it was taken (valid %b, 0x%016h after 0x%016h)",
                                 score_valid, score_data, last_score_data));
        end
      end
    end
    last_score_valid = score_valid;
    last_score_ready = score_ready;
    last_score_data = score_data;
    last_quiet = core_quiet;
    core_history = {core_history[1:0], rst_n};
  end

  // ---------------------------------------------------------------------------
  // Configuration domain checks
  // ---------------------------------------------------------------------------

  logic [3:0] cfg_history = 4'b1111;
  bit cfg_checks_on = 1'b0;
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  logic last_we = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge clk_cfg) begin : cfg_checks
    bit recent_cfg_reset;
    bit recent_core_reset;
    recent_cfg_reset = !(&cfg_history) || !rst_cfg_n;
    recent_core_reset = ($realtime - core_reset_rise_ns) < 10.0 * CFG_PERIOD_NS || !rst_n;
    if (!cfg_history[2] && cfg_ack !== 1'b0) begin
      report_error("cfg_ack high in configuration reset or its first cycle");
    end
    if (cfg_checks_on && !recent_cfg_reset) begin
      if (cfg_ack === 1'b1 && last_ack !== 1'b1 && last_req !== 1'b1) begin
        report_error("cfg_ack rose with no request");
      end
      if (cfg_ack === 1'b0 && last_ack === 1'b1 && last_req !== 1'b0 && !recent_core_reset) begin
        report_error("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack === 1'b1 && last_ack === 1'b1 && last_we === 1'b0 && cfg_rdata !== last_rdata) begin
        report_error($sformatf("cfg_rdata changed while acknowledged (0x%08h after 0x%08h)", cfg_rdata, last_rdata));
      end
    end
    last_ack = cfg_ack;
    last_req = cfg_req;
    last_we = cfg_we;
    last_rdata = cfg_rdata;
    cfg_history = {cfg_history[2:0], rst_cfg_n};
  end

  // ---------------------------------------------------------------------------
  // Register access, requester side of the four-phase handshake
  // ---------------------------------------------------------------------------

  real cfg_request_ns;
  real cfg_ack_seen_ns;

  function automatic string access_kind(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Starts right after a rising edge of clk_cfg. Returns aborted when a
  // configuration reset is seen before the acknowledge.
  task automatic cfg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit aborted);
    int waited;
    aborted = 1'b0;
    read_data = 'x;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      waited++;
      if (waited > ACK_LIMIT) begin
        fatal($sformatf("cfg_ack stuck high before an access to 0x%03h", address));
      end
    end
    if (!rst_cfg_n) begin
      aborted = 1'b1;
      return;
    end
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_request_ns = $realtime;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n && agent_hold) begin
        // a requester that misses the reset keeps its request up, then drops it and
        // starts again once the acknowledge is low
        while (!rst_cfg_n) begin
          @(posedge clk_cfg);
        end
        cfg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          if (waited > ACK_LIMIT) begin
            fatal($sformatf("cfg_ack stuck high after a configuration reset, access to 0x%03h", address));
          end
        end while (cfg_ack !== 1'b0);
        aborted = 1'b1;
        return;
      end
      if (!rst_cfg_n) begin
        cfg_req <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (waited > ACK_LIMIT) begin
        fatal($sformatf("no cfg_ack for the %s of 0x%03h", access_kind(write), address));
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_ack_seen_ns = $realtime;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > ACK_LIMIT) begin
        fatal($sformatf("cfg_ack stuck high after the %s of 0x%03h", access_kind(write), address));
      end
    end while (cfg_ack !== 1'b0 && rst_cfg_n);
  endtask

  // One process carries out every access, so that the many callers stay small.
  // A request posted during a configuration reset starts in the first cycle after it.
  bit agent_pending = 1'b0;
  bit agent_write;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_read_data;
  bit agent_aborted;
  bit agent_hold = 1'b0;
  bit cfg_owned = 1'b0;

  task automatic cfg_agent();
    forever begin
      @(posedge clk_cfg);
      if (agent_pending && rst_cfg_n) begin
        cfg_transfer(agent_write, agent_address, agent_data, agent_read_data, agent_aborted);
        agent_pending = 1'b0;
      end
    end
  endtask

  task automatic cfg_access_status(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit aborted);
    while (cfg_owned) begin
      @(posedge clk_cfg);
    end
    cfg_owned = 1'b1;
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_pending = 1'b1;
    while (agent_pending) begin
      @(posedge clk_cfg);
    end
    read_data = agent_read_data;
    aborted = agent_aborted;
    cfg_owned = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit aborted;
    cfg_access_status(write, address, data, read_data, aborted);
    if (aborted) begin
      report_error($sformatf("access to 0x%03h cut by a configuration reset the test did not plan", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_check(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(name, data, want);
  endtask

  // ---------------------------------------------------------------------------
  // Register shadow for read-back checks
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] reg_mask(input logic [11:0] address);
    case (address)
      REG_FRAMES: return 32'h0000_01FF;
      REG_VOCAB: return 32'h0000_1FFF;
      REG_LIVE: return 32'h0000_00FF;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return 32'h003F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(input logic [11:0] address);
    case (address)
      REG_FRAMES: return 32'd256;
      REG_VOCAB: return 32'd4096;
      REG_LIVE: return 32'hFF;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

  int array_rows;
  logic [31:0] id_value;
  logic [31:0] shadow [REG_COUNT];

  task automatic shadow_reset();
    for (int i = 0; i < REG_COUNT; i++) begin
      shadow[i] = reg_reset_value(12'(4 * i));
    end
    shadow[0] = id_value;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    if (reg_mask(address) != 0) begin
      shadow[address / 4] = data & reg_mask(address);
    end
  endtask

  // Reads every register and compares the configuration ones (and ID) with the shadow
  task automatic check_all_registers(input string when);
    logic [31:0] data;
    for (int i = 0; i < REG_COUNT; i++) begin
      if (i == 0 || reg_mask(12'(4 * i)) != 0) begin
        reg_read(12'(4 * i), data);
        expect_equal($sformatf("%s, register 0x%03h", when, 4 * i), data, shadow[i]);
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    shadow_reset();
    check_all_registers(when);
    reg_check({when, ", CONTROL"}, REG_CONTROL, 32'h0);
    reg_check({when, ", STATUS"}, REG_STATUS, 32'h0);
    reg_check({when, ", STEP"}, REG_STEP, 32'h0);
    reg_check({when, ", STEP_CYCLES"}, REG_STEP_CYCLES, 32'h0);
  endtask

  task automatic read_id();
    reg_read(REG_ID, id_value);
    array_rows = int'(id_value[7:0]);
    if (id_value[31:16] !== 16'h5241 || id_value[15:8] !== 8'h01 || array_rows < 3 || array_rows > 5) begin
      fatal($sformatf("ID reads 0x%08h", id_value));
    end
    $display("FIGURE array_rows %0d", array_rows);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Falls between clock edges, so that exactly the given number of rising edges sample it low
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * (next_random(STREAM_TEST) % 100) / 100.0));
    core_reset_assert_now(cycles);
  endtask

  task automatic core_reset_assert_now(input int cycles);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    @(posedge clk_cfg);
    #(0.5 + 4.0 * (next_random(STREAM_TEST) % 100) / 100.0);
    rst_cfg_n = 1'b0;
    #(cycles * CFG_PERIOD_NS);
    rst_cfg_n = 1'b1;
  endtask

  // Both resets from time zero at their minimum lengths
  task automatic power_up_reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        core_reset_rise_ns = $realtime;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #(1.0);
        rst_cfg_n = 1'b1;
      end
    join
    core_reset_fall_ns = 0.0;
    repeat (4) @(posedge clk);
    core_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Frame port sender
  // ---------------------------------------------------------------------------

  logic [31:0] frame_seed;
  int frame_total = 0;
  int frame_next = 0;
  bit frame_enable = 1'b0;
  bit frame_extra = 1'b0;
  bit frame_restart = 1'b0;
  bit start_requested = 1'b0;
  longint unsigned frame_done_cycle = '1;
  real frame_done_ns;

  always @(posedge clk) begin : frame_sender
    bit taken;
    bit holding;
    taken = frame_valid === 1'b1 && frame_ready === 1'b1;
    if (taken && core_checks_on) begin
      if (!start_requested) begin
        report_error("frame beat taken before START");
      end else if (frame_next >= frame_total) begin
        report_error($sformatf("frame beat taken beyond the %0d of the utterance", frame_total));
      end
      frame_next++;
      if (frame_next == frame_total) begin
        frame_done_cycle = cycle;
        frame_done_ns = $realtime;
      end
    end
    if (frame_restart && rst_n) begin
      frame_restart = 1'b0;
      frame_next = 0;
      frame_done_cycle = '1;
      holding = 1'b0;
    end else begin
      holding = frame_valid && !taken;
    end
    if (!holding) begin
      if (frame_enable && frame_next < frame_total && port_offers(PORT_FRAME)) begin
        frame_valid <= 1'b1;
        frame_data <= frame_beat(frame_seed, frame_next);
      end else if (frame_enable && frame_extra && frame_next >= frame_total) begin
        frame_valid <= 1'b1;
        frame_data <= {4{stimulus_hash(frame_seed, 11, 0, 0)}};
      end else begin
        frame_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight port sender
  // ---------------------------------------------------------------------------

  logic [31:0] weight_seed;
  int weight_vocab;
  int weight_step_beats = 1;
  int weight_total = 0;
  int weight_next = 0;
  bit weight_junk = 1'b0;
  bit weight_enable = 1'b0;
  bit weight_restart = 1'b0;

  always @(posedge clk) begin : weight_sender
    bit taken;
    bit holding;
    taken = weight_valid === 1'b1 && weight_ready === 1'b1;
    if (taken && core_checks_on) begin
      if (weight_next >= weight_total) begin
        report_error("weight beat taken beyond the stream");
      end
      weight_next++;
    end
    if (weight_restart && rst_n) begin
      weight_restart = 1'b0;
      weight_next = 0;
      holding = 1'b0;
    end else begin
      holding = weight_valid && !taken;
    end
    if (!holding) begin
      if (weight_enable && weight_next < weight_total && port_offers(PORT_WEIGHT)) begin
        weight_valid <= 1'b1;
        weight_data <= weight_beat(weight_seed, weight_junk, weight_next / weight_step_beats, array_rows,
                                   weight_vocab, weight_next % weight_step_beats);
      end else begin
        weight_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Token port sender
  // ---------------------------------------------------------------------------

  logic [31:0] token_words [$];
  int token_next = 0;
  bit token_enable = 1'b0;
  bit token_restart = 1'b0;
  bit utterance_live = 1'b0;

  always @(posedge clk) begin : token_sender
    bit taken;
    bit holding;
    taken = token_valid === 1'b1 && token_ready === 1'b1;
    if (taken && core_checks_on) begin
      if (!utterance_live || frame_done_cycle >= cycle) begin
        report_error("token word taken outside BUSY or during LOADING");
      end
      if (token_next >= token_words.size()) begin
        report_error("token word taken beyond the list");
      end
      token_next++;
    end
    if (token_restart && rst_n) begin
      token_restart = 1'b0;
      token_next = 0;
      holding = 1'b0;
    end else begin
      holding = token_valid && !taken;
    end
    if (!holding) begin
      if (token_enable && token_next < token_words.size() && port_offers(PORT_TOKEN)) begin
        token_valid <= 1'b1;
        token_data <= token_words[token_next];
      end else begin
        token_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Score port receiver
  // ---------------------------------------------------------------------------

  logic [63:0] expected_words [$];
  int score_next = 0;
  bit score_compare = 1'b1;
  bit score_hold = 1'b0;
  bit score_restart = 1'b0;
  real score_last_ns;
  longint unsigned score_last_cycle;

  always @(posedge clk) begin : score_receiver
    bit taken;
    taken = score_valid === 1'b1 && score_ready === 1'b1;
    if (taken && core_checks_on) begin
      if (score_compare) begin
        if (score_next >= expected_words.size()) begin
          report_error($sformatf("unexpected score word 0x%016h", score_data));
        end else if (score_data !== expected_words[score_next]) begin
          report_error($sformatf("score word %0d is 0x%016h, expected 0x%016h", score_next, score_data,
                                 expected_words[score_next]));
        end
      end
      score_next++;
      score_last_ns = $realtime;
      score_last_cycle = cycle;
    end
    if (score_restart && rst_n) begin
      score_restart = 1'b0;
      score_next = 0;
    end
    score_ready <= !score_hold && port_offers(PORT_SCORE);
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  task automatic watchdog();
    forever begin
      #(1000.0);
      if ($realtime > watchdog_deadline_ns) begin
        fatal($sformatf("watchdog in %s: frames %0d/%0d, weights %0d/%0d, tokens %0d/%0d, scores %0d/%0d",
                        watchdog_phase, frame_next, frame_total, weight_next, weight_total, token_next,
                        token_words.size(), score_next, expected_words.size()));
      end
    end
  endtask

  task automatic arm_watchdog(input string phase, input real cycles);
    watchdog_phase = phase;
    watchdog_deadline_ns = $realtime + cycles * period_ns + 20000.0;
  endtask

  // ---------------------------------------------------------------------------
  // Utterance set-up
  // ---------------------------------------------------------------------------

  bit expect_token_error;
  int tokens_injected;
  bit tokens_all_last = 1'b0;

  // Tokens of one step go out in a random order, dead hypotheses first, so that
  // every word is offered while the step still lacks a live token.
  task automatic build_tokens(input bit inject_errors);
    logic [7:0] alive;
    logic [31:0] word;
    logic [31:0] live_words [$];
    logic [31:0] dead_words [$];
    int dead_hyp;
    int ends;
    token_words.delete();
    expect_token_error = 1'b0;
    tokens_injected = 0;
    alive = case_live;
    ends = 0;
    for (int step = 0; step < case_steps; step++) begin
      live_words.delete();
      dead_words.delete();
      dead_hyp = -1;
      for (int h = 0; h < 8; h++) begin
        word = case_token(step, h);
        if (!alive[h] && dead_hyp < 0) begin
          dead_hyp = h;
        end
        if (word[30]) begin
          word[30] = 1'b0;
          if (alive[h] && word[18:16] == 3'(h)) begin
            if (tokens_all_last) begin
              word[31] = 1'b1;
            end
            live_words.push_back(word);
            if (word[31]) begin
              ends++;
            end
          end else begin
            dead_words.push_back(word);
            expect_token_error = 1'b1;
          end
        end else if (alive[h]) begin
          fatal($sformatf("case %s: live hypothesis %0d has no token in step %0d", case_name, h, step));
        end
      end
      for (int i = live_words.size() - 1; i > 0; i--) begin
        int j;
        j = random_range(STREAM_TEST, 0, i);
        word = live_words[i];
        live_words[i] = live_words[j];
        live_words[j] = word;
      end
      if (inject_errors && tokens_injected == 0 && dead_hyp >= 0 && live_words.size() >= 2) begin
        word = live_words[0];
        word[11:0] = word[11:0] ^ 12'h005;
        live_words.insert(1, word);
        live_words.insert(2, {1'b1, 12'h0, 3'(dead_hyp), 4'h0, 12'h001});
        tokens_injected = 2;
        expect_token_error = 1'b1;
        $display("NOTE step %0d: duplicate token for hypothesis %0d and a token for dead hypothesis %0d",
                 step, word[18:16], dead_hyp);
      end
      foreach (dead_words[i]) begin
        token_words.push_back(dead_words[i]);
      end
      foreach (live_words[i]) begin
        token_words.push_back(live_words[i]);
      end
      for (int h = 0; h < 8; h++) begin
        word = case_token(step, h);
        if (alive[h] && word[30] && word[31]) begin
          alive[h] = 1'b0;
        end
      end
    end
    if (inject_errors && tokens_injected == 0) begin
      fatal($sformatf("case %s has no step that takes a duplicate and a dead token", case_name));
    end
    if (ends != case_expected && !tokens_all_last) begin
      fatal($sformatf("case %s: %0d hypotheses end but %0d score words are listed", case_name, ends, case_expected));
    end
  endtask

  task automatic prepare_utterance(input bit inject_errors);
    frame_seed = case_seed;
    frame_total = 8 * case_frames;
    frame_restart = 1'b1;
    weight_seed = case_seed;
    weight_vocab = case_vocab;
    weight_junk = pad_junk;
    weight_step_beats = step_beats(array_rows, case_vocab);
    weight_total = case_steps * weight_step_beats;
    weight_restart = 1'b1;
    build_tokens(inject_errors);
    token_restart = 1'b1;
    expected_words.delete();
    for (int e = 0; e < case_expected; e++) begin
      expected_words.push_back(case_score(e));
    end
    score_compare = !tokens_all_last;
    score_restart = 1'b1;
    start_requested = 1'b0;
    utterance_live = 1'b0;
  endtask

  task automatic program_case(input logic [31:0] frames_value, input logic [31:0] vocab_value);
    shadow_write(REG_FRAMES, frames_value);
    shadow_write(REG_VOCAB, vocab_value);
    shadow_write(REG_LIVE, {24'h0, case_live});
    for (int i = 0; i < 5; i++) begin
      shadow_write(REG_RQ_LSTM + 12'(4 * i), case_rq[i]);
    end
    check_all_registers("after programming");
  endtask

  longint unsigned start_cycle;

  task automatic write_start();
    start_requested = 1'b1;
    utterance_live = 1'b1;
    start_cycle = cycle;
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // Waits for every expected score word and for BUSY to fall, then checks the ends of the streams
  task automatic finish_utterance(input string label);
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    while (score_next < expected_words.size()) begin
      @(posedge clk);
    end
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fatal($sformatf("%s: BUSY still set 400 reads after the last score word (STATUS 0x%08h, last word at %0.3f ns)",
                        label, status, score_last_ns));
      end
    end while (status[0]);
    utterance_live = 1'b0;
    if (weight_next != weight_total) begin
      report_error($sformatf("%s: %0d of %0d weight beats taken at the end", label, weight_next, weight_total));
    end
    if (frame_next != frame_total) begin
      report_error($sformatf("%s: %0d of %0d frame beats taken", label, frame_next, frame_total));
    end
    if (token_next != token_words.size()) begin
      report_error($sformatf("%s: %0d of %0d token words taken", label, token_next, token_words.size()));
    end
    if (status[1]) begin
      report_error($sformatf("%s: LOADING set after the utterance", label));
    end
    if (status[2] != expect_token_error) begin
      report_error($sformatf("%s: TOKEN_ERROR is %0d, expected %0d", label, status[2], expect_token_error));
    end
    if (status[2]) begin
      reg_write(REG_STATUS, STATUS_TOKEN_ERROR);
      reg_read(REG_STATUS, data);
      if (data[2]) begin
        report_error($sformatf("%s: TOKEN_ERROR not cleared by a write of 1", label));
      end
    end
    reg_check({label, ", STEP"}, REG_STEP, 32'(case_steps));
    reg_read(REG_STEP_CYCLES, data);
    if (data == 0) begin
      report_error($sformatf("%s: STEP_CYCLES is zero after the utterance", label));
    end
    repeat (200) @(posedge clk);
    if (score_next != expected_words.size()) begin
      report_error($sformatf("%s: %0d score words after the end, expected %0d", label, score_next,
                             expected_words.size()));
    end
  endtask

  // Runs one case from programming to the checks at its end
  task automatic run_case(input string label, input bit inject_errors, input logic [31:0] frames_value,
                          input logic [31:0] vocab_value);
    real budget;
    budget = 0;
    do_program(frames_value, vocab_value);
    do_prepare(inject_errors);
    frame_enable = 1'b1;
    weight_enable = 1'b1;
    token_enable = 1'b1;
    repeat (2) @(posedge clk);
    budget = 2.5 * case_steps * predicted_step_cycles(case_frames, case_vocab, array_rows) + 40.0 * case_frames
             + 20000.0;
    arm_watchdog(label, budget);
    write_start();
    do_finish(label);
  endtask

  // ---------------------------------------------------------------------------
  // Procedure server
  // ---------------------------------------------------------------------------

  // The larger procedures run in this one process and are called through it, so
  // that each is compiled once instead of at every call.
  localparam int PROCEDURE_PREPARE = 0;
  localparam int PROCEDURE_PROGRAM = 1;
  localparam int PROCEDURE_FINISH = 2;
  localparam int PROCEDURE_RESET_VALUES = 3;
  localparam int PROCEDURE_CHECK_ALL = 4;

  bit procedure_busy = 1'b0;
  int procedure_code;
  string procedure_label;
  bit procedure_flag;
  logic [31:0] procedure_frames;
  logic [31:0] procedure_vocab;

  task automatic procedure_server();
    forever begin
      wait (procedure_busy);
      case (procedure_code)
        PROCEDURE_PREPARE: prepare_utterance(procedure_flag);
        PROCEDURE_PROGRAM: program_case(procedure_frames, procedure_vocab);
        PROCEDURE_FINISH: finish_utterance(procedure_label);
        PROCEDURE_RESET_VALUES: check_reset_values(procedure_label);
        default: check_all_registers(procedure_label);
      endcase
      procedure_busy = 1'b0;
    end
  endtask

  task automatic call_procedure(input int code, input string label, input bit flag, input logic [31:0] frames,
                                input logic [31:0] vocab);
    while (procedure_busy) begin
      @(posedge clk);
    end
    procedure_code = code;
    procedure_label = label;
    procedure_flag = flag;
    procedure_frames = frames;
    procedure_vocab = vocab;
    procedure_busy = 1'b1;
    wait (!procedure_busy);
  endtask

  task automatic do_prepare(input bit inject_errors);
    call_procedure(PROCEDURE_PREPARE, "", inject_errors, 0, 0);
  endtask

  task automatic do_program(input logic [31:0] frames, input logic [31:0] vocab);
    call_procedure(PROCEDURE_PROGRAM, "", 1'b0, frames, vocab);
  endtask

  task automatic do_finish(input string label);
    call_procedure(PROCEDURE_FINISH, label, 1'b0, 0, 0);
  endtask

  task automatic do_reset_values(input string label);
    call_procedure(PROCEDURE_RESET_VALUES, label, 1'b0, 0, 0);
  endtask

  task automatic do_check_all(input string label);
    call_procedure(PROCEDURE_CHECK_ALL, label, 1'b0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic report_step_cycles(input string figure, input int limit);
    logic [31:0] data;
    real scaled;
    int array_cycles;
    logic [31:0] again;
    reg_read(REG_STEP_CYCLES, data);
    $display("FIGURE %s %0d", figure, data);
    // the figure holds still once the step has ended
    reg_read(REG_STEP_CYCLES, again);
    expect_equal("STEP_CYCLES read again", again, data);
    // a step takes at least its array cycles, and no more than the whole utterance
    array_cycles = predicted_step_cycles(case_frames, case_vocab, array_rows) - 8 * case_frames - 652;
    if (data < array_cycles || data > score_last_cycle - start_cycle) begin
      report_error($sformatf("STEP_CYCLES %0d outside %0d to %0d", data, array_cycles,
                             score_last_cycle - start_cycle));
    end
    scaled = data * array_rows / 4.0;
    if (scaled <= limit) begin
      $display("NOTE %s at 4 rows: %0.0f, within the specification's %0d", figure, scaled, limit);
    end else begin
      $display("NOTE %s at 4 rows: %0.0f, over the specification's %0d", figure, scaled, limit);
    end
  endtask

  task automatic report_window(input real from_ns, input real to_ns);
    $display("FIGURE window_start_ns %0.3f", from_ns);
    $display("FIGURE window_end_ns %0.3f", to_ns);
  endtask

  task automatic test_full_load(input string name, input bit clamp);
    load_case(name);
    set_gaps(100, 100, 0, 1);
    if (clamp) begin
      run_case(name, 1'b0, 32'h1FF, 32'h1FFF);
    end else begin
      run_case(name, 1'b0, 32'(case_frames), 32'(case_vocab));
    end
    $display("FIGURE cycles %0d", score_last_cycle - start_cycle);
    report_window(frame_done_ns, score_last_ns);
    if (name == "workload") begin
      report_step_cycles("step_cycles", 200000);
    end
  endtask

  task automatic test_short();
    load_case("short");
    set_gaps(100, 100, 0, 1);
    run_case("short", 1'b0, 32'(case_frames), 32'(case_vocab));
    $display("FIGURE cycles %0d", score_last_cycle - start_cycle);
    report_step_cycles("short_step_cycles", 73500);
  endtask

  task automatic test_idle();
    real window_cycles;
    load_case("workload");
    set_gaps(100, 100, 0, 1);
    do_program(32'(case_frames), 32'(case_vocab));
    window_cycles = case_steps * predicted_step_cycles(case_frames, case_vocab, array_rows);
    arm_watchdog("idle", window_cycles + 10000.0);
    repeat (100) @(posedge clk);
    begin
      real from_ns;
      bit reported;
      from_ns = $realtime;
      reported = 1'b0;
      repeat (int'(window_cycles)) begin
        @(posedge clk);
        if ((frame_ready !== 1'b0 || token_ready !== 1'b0 || score_valid !== 1'b0) && !reported) begin
          reported = 1'b1;
          report_error("frame_ready, token_ready or score_valid high with no utterance");
        end
      end
      report_window(from_ns, $realtime);
    end
    reg_check("idle, STATUS", REG_STATUS, 32'h0);
    reg_check("idle, STEP", REG_STEP, 32'h0);
  endtask

  // STEP_CYCLES must hold the last completed step's count while the next step runs.
  // STEP is read on both sides of it, and a sample counts only when both agree.
  bit step_watch_on = 1'b0;

  task automatic watch_step_cycles();
    logic [31:0] step_before;
    logic [31:0] step_after;
    logic [31:0] value;
    logic [31:0] held;
    int held_step;
    int samples;
    held_step = -1;
    held = '0;
    samples = 0;
    while (step_watch_on) begin
      repeat (random_range(STREAM_TEST, 100, 1500)) @(posedge clk);
      if (!step_watch_on) begin
        break;
      end
      reg_read(REG_STEP, step_before);
      reg_read(REG_STEP_CYCLES, value);
      reg_read(REG_STEP, step_after);
      if (step_before != step_after) begin
        continue;
      end
      samples++;
      if (step_before == 0) begin
        expect_equal("STEP_CYCLES before the first step of the run ends", value, 32'h0);
      end else if (int'(step_before) == held_step) begin
        expect_equal($sformatf("STEP_CYCLES read again while STEP is %0d", held_step), value, held);
      end else if (value == 0) begin
        report_error($sformatf("STEP_CYCLES is zero while STEP is %0d", step_before));
      end
      held_step = int'(step_before);
      held = value;
    end
    $display("NOTE STEP_CYCLES sampled %0d times during the utterance", samples);
    if (samples < 2 * case_steps) begin
      report_error($sformatf("STEP_CYCLES sampled only %0d times in %0d steps", samples, case_steps));
    end
  endtask

  // FRAMES is programmed as 0 for one-frame cases, which the block uses as 1
  task automatic test_gapped(input string name, input bit inject_errors);
    load_case(name);
    set_gaps(40, 95, 3, 120);
    frame_extra = 1'b1;
    step_watch_on = 1'b1;
    fork
      begin
        run_case(name, inject_errors, case_frames == 1 ? 32'h0 : 32'(case_frames), 32'(case_vocab));
        step_watch_on = 1'b0;
      end
      watch_step_cycles();
    join
    $display("FIGURE cycles %0d", score_last_cycle - start_cycle);
  endtask

  // Register map, START rules, and writes while an utterance runs
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    int prefilled;

    // reset values and read-only fields
    do_reset_values("after reset");
    reg_check("unmapped 0x034", 12'h034, 32'h0);
    reg_check("unmapped 0x100", 12'h100, 32'h0);
    reg_check("unmapped 0xFFC", 12'hFFC, 32'h0);
    reg_write(12'h034, 32'hFFFF_FFFF);
    reg_check("unmapped 0x034 after a write", 12'h034, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STEP, 32'hFFFF);
    reg_write(REG_STEP_CYCLES, 32'hFFFF_FFFF);
    reg_check("ID after a write", REG_ID, id_value);
    reg_check("STEP after a write", REG_STEP, 32'h0);
    reg_check("STEP_CYCLES after a write", REG_STEP_CYCLES, 32'h0);
    for (int i = 3; i < REG_COUNT; i++) begin
      if (reg_mask(12'(4 * i)) != 0) begin
        shadow_write(12'(4 * i), 32'hFFFF_FFFF);
      end
    end
    do_check_all("after all-ones writes");
    for (int i = 3; i < REG_COUNT; i++) begin
      if (reg_mask(12'(4 * i)) != 0) begin
        shadow_write(12'(4 * i), next_random(STREAM_TEST));
      end
    end
    do_check_all("after random writes");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check("STATUS after a write of ones while idle", REG_STATUS, 32'h0);

    // START with LIVE zero is ignored
    shadow_write(REG_LIVE, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    reg_check("STATUS after START with LIVE zero", REG_STATUS, STATUS_START_IGNORED);
    reg_check("CONTROL reads zero", REG_CONTROL, 32'h0);
    reg_write(REG_STATUS, STATUS_START_IGNORED);
    reg_check("STATUS after clearing START_IGNORED", REG_STATUS, 32'h0);
    reg_write(REG_CONTROL, 32'h0);
    reg_check("STATUS after a write of 0 to CONTROL", REG_STATUS, 32'h0);

    // weight beats are taken ahead of START while the FIFO has room
    load_case("small");
    set_gaps(50, 90, 2, 100);
    do_program(32'(case_frames), 32'(case_vocab));
    do_prepare(1'b0);
    weight_enable = 1'b1;
    frame_enable = 1'b1;
    frame_extra = 1'b1;
    token_enable = 1'b1;
    gap_valid_pct[PORT_WEIGHT] = 100;
    repeat (900) @(posedge clk);
    prefilled = weight_next;
    $display("NOTE %0d weight beats taken before START", prefilled);
    if (prefilled < 512) begin
      report_error($sformatf("only %0d weight beats taken ahead of START, the FIFO holds 512", prefilled));
    end

    // START with the frame port held, then LOADING
    frame_enable = 1'b0;
    arm_watchdog("registers", 2.5 * case_steps * predicted_step_cycles(case_frames, case_vocab, array_rows)
                 + 20000.0);
    write_start();
    reg_check("STATUS while loading", REG_STATUS, STATUS_BUSY | STATUS_LOADING);
    reg_write(REG_CONTROL, 32'h1);
    reg_check("STATUS after START while loading", REG_STATUS, STATUS_BUSY | STATUS_LOADING | STATUS_START_IGNORED);
    reg_write(REG_STATUS, STATUS_START_IGNORED);
    reg_check("STATUS after clearing START_IGNORED while loading", REG_STATUS, STATUS_BUSY | STATUS_LOADING);
    frame_enable = 1'b1;

    // register writes during the steps
    fork
      begin
        int last_step;
        last_step = 0;
        while (score_next < expected_words.size()) begin
          repeat (random_range(STREAM_TEST, 500, 4000)) @(posedge clk);
          if (score_next >= expected_words.size()) begin
            break;
          end
          // values that would change this utterance if they were used
          shadow_write(REG_VOCAB, 32'(random_range(STREAM_TEST, 0, case_vocab - 1)));
          reg_check("VOCAB read back while busy", REG_VOCAB, shadow[REG_VOCAB / 4]);
          shadow_write(REG_FRAMES, 32'(random_range(STREAM_TEST, case_frames + 1, 511)));
          reg_check("FRAMES read back while busy", REG_FRAMES, shadow[REG_FRAMES / 4]);
          shadow_write(REG_LIVE, {24'h0, case_live ^ 8'(random_range(STREAM_TEST, 1, 255))});
          reg_check("LIVE read back while busy", REG_LIVE, shadow[REG_LIVE / 4]);
          begin
            logic [11:0] address;
            address = REG_RQ_LSTM + 12'(4 * random_range(STREAM_TEST, 0, 4));
            shadow_write(address, next_random(STREAM_TEST));
            reg_check("RQ read back while busy", address, shadow[address / 4]);
          end
          reg_read(REG_STEP, data);
          if (int'(data) < last_step || int'(data) > case_steps) begin
            report_error($sformatf("STEP reads %0d while busy after %0d", data, last_step));
          end
          last_step = int'(data);
          // START only while far from the end, so that it cannot land after BUSY falls
          if (frame_next == frame_total && cycle > frame_done_cycle + 20 && weight_next + 700 < weight_total) begin
            reg_write(REG_CONTROL, 32'h1);
            reg_read(REG_STATUS, status);
            if (score_next < expected_words.size()
                && (status & (STATUS_BUSY | STATUS_LOADING | STATUS_START_IGNORED)) != (STATUS_BUSY | STATUS_START_IGNORED)) begin
              report_error($sformatf("STATUS reads 0x%08h after START while running", status));
            end
            reg_write(REG_STATUS, STATUS_START_IGNORED);
          end
        end
      end
      do_finish("registers");
    join
    do_check_all("after the utterance");

    // the next START takes the registers as they are now
    do_program(32'(case_frames), 32'(case_vocab));
    set_gaps(100, 100, 0, 1);
    frame_extra = 1'b0;
    do_prepare(1'b0);
    repeat (2) @(posedge clk);
    arm_watchdog("registers, second utterance",
                 2.5 * case_steps * predicted_step_cycles(case_frames, case_vocab, array_rows) + 20000.0);
    write_start();
    do_finish("registers, second utterance");
  endtask

  // Core reset in each cycle around one register access
  task automatic sweep_core_reset(input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] read_data;
    bit aborted;
    real request_ns;
    real ack_ns;
    real fall_ns;
    real rise_ns;
    string label;
    for (int delay = 0; delay < 64; delay++) begin
      old_value = 32'(random_range(STREAM_TEST, 1, 4095));
      new_value = old_value ^ 32'h0000_0A5A;
      shadow_reset();
      shadow_write(REG_VOCAB, old_value);
      @(posedge clk_cfg);
      fork
        begin
          repeat (2) @(posedge clk_cfg);
          cfg_access_status(write, REG_VOCAB, new_value, read_data, aborted);
          request_ns = cfg_request_ns;
          ack_ns = cfg_ack_seen_ns;
        end
        begin
          repeat (delay) @(posedge clk);
          #(period_ns * (0.1 + 0.8 * (next_random(STREAM_TEST) % 100) / 100.0));
          core_reset_assert_now(CORE_RESET_CYCLES);
        end
      join
      fall_ns = core_reset_fall_ns;
      rise_ns = core_reset_rise_ns;
      label = $sformatf("core reset %0d cycles after the %s was set up (request %0.3f ns, reset %0.3f to %0.3f ns, acknowledge %0.3f ns)",
                        delay, access_kind(write), request_ns, fall_ns, rise_ns, ack_ns);
      if (aborted) begin
        report_error({label, ": access aborted"});
      end
      reg_read(REG_VOCAB, data);
      if (!write) begin
        if (ack_ns < fall_ns) begin
          expect_equal({label, ": read acknowledged before the reset"}, read_data, old_value);
        end else if (request_ns > fall_ns + 3.0 * period_ns && request_ns < rise_ns) begin
          expect_equal({label, ": read requested in the reset"}, read_data, 32'd4096);
        end else if (read_data !== old_value && read_data !== 32'd4096) begin
          report_error($sformatf("%s: read returned 0x%08h, neither 0x%08h nor the reset value", label, read_data,
                                 old_value));
        end
        expect_equal({label, ": VOCAB after the reset"}, data, 32'd4096);
      end else begin
        if (ack_ns < fall_ns) begin
          expect_equal({label, ": write acknowledged before the reset"}, data, 32'd4096);
        end else if (request_ns > fall_ns + 3.0 * period_ns && request_ns < rise_ns) begin
          expect_equal({label, ": write requested in the reset"}, data, new_value);
        end else if (data !== new_value && data !== 32'd4096) begin
          report_error($sformatf("%s: VOCAB reads 0x%08h, neither the write data nor the reset value", label, data));
        end
      end
      if (request_ns > fall_ns + 3.0 * period_ns && request_ns < rise_ns && ack_ns < rise_ns) begin
        report_error({label, ": acknowledged before the reset ended"});
      end
      reg_check({label, ": FRAMES"}, REG_FRAMES, 32'd256);
      reg_check({label, ": LIVE"}, REG_LIVE, 32'hFF);
      reg_check({label, ": STATUS"}, REG_STATUS, 32'h0);
    end
  endtask

  // Configuration reset in each cycle around one register access; the requester starts again
  task automatic sweep_cfg_reset(input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] data;
    bit aborted;
    string label;
    for (int delay = 0; delay < 10; delay++) begin
      old_value = 32'(random_range(STREAM_TEST, 1, 511));
      new_value = old_value ^ 32'h0000_0155;
      shadow_write(REG_FRAMES, old_value);
      shadow_write(REG_VOCAB, next_random(STREAM_TEST));
      shadow_write(REG_LIVE, next_random(STREAM_TEST));
      for (int i = 0; i < 5; i++) begin
        shadow_write(REG_RQ_LSTM + 12'(4 * i), next_random(STREAM_TEST));
      end
      label = $sformatf("configuration reset %0d cycles into a %s", delay, access_kind(write));
      agent_hold = (delay % 2) == 1;
      if (agent_hold) begin
        label = {label, ", request held through it"};
      end
      @(posedge clk_cfg);
      fork
        begin
          @(posedge clk_cfg);
          cfg_access_status(write, REG_FRAMES, new_value, read_data, aborted);
          if (aborted) begin
            // the requester starts again in the first cycle after the reset
            cfg_access_status(1'b0, REG_FRAMES, 32'h0, data, aborted);
            if (aborted) begin
              report_error({label, ": read after the reset aborted"});
            end
            if (write) begin
              if (data !== old_value && data !== new_value) begin
                report_error($sformatf("%s: FRAMES reads 0x%08h, neither old 0x%08h nor new 0x%08h", label, data,
                                       old_value, new_value));
              end
            end else begin
              expect_equal({label, ": FRAMES after the reset"}, data, old_value);
            end
            cfg_access_status(write, REG_FRAMES, new_value, read_data, aborted);
          end
          if (!write) begin
            expect_equal({label, ": read data"}, read_data, old_value);
          end
        end
        begin
          repeat (delay) @(posedge clk_cfg);
          #(0.5 + 4.0 * (next_random(STREAM_TEST) % 100) / 100.0);
          rst_cfg_n = 1'b0;
          #(CFG_RESET_CYCLES * CFG_PERIOD_NS);
          rst_cfg_n = 1'b1;
        end
      join
      agent_hold = 1'b0;
      if (write) begin
        shadow[REG_FRAMES / 4] = new_value;
      end
      do_check_all(label);
    end
  endtask

  // Drives a core reset while the ports carry traffic. The senders keep their beats
  // offered through the reset, and the next utterance's streams start in the first
  // cycle after it.
  task automatic reset_in_traffic(input string label, input bit with_cfg, input bit next_all_last);
    $display("NOTE %s at %0.3f ns", label, $realtime);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      if (with_cfg) begin
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
      begin
        @(negedge rst_n);
        repeat (2) @(posedge clk);
        @(negedge clk);
        utterance_live = 1'b0;
        start_requested = 1'b0;
        tokens_all_last = next_all_last;
        do_prepare(1'b0);
        tokens_all_last = 1'b0;
        frame_enable = 1'b1;
        weight_enable = 1'b1;
        token_enable = 1'b1;
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit aborted;

    // first access right after the power-up reset
    do_reset_values("after the power-up reset");

    // a core reset after a configuration write of other data restores the reset value
    shadow_write(REG_VOCAB, 32'd77);
    shadow_write(REG_FRAMES, 32'd5);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        cfg_access_status(1'b0, REG_VOCAB, 32'h0, data, aborted);
        expect_equal("VOCAB read in the first cycle after a core reset", data, 32'd4096);
      end
    join
    do_reset_values("after a core reset that followed writes");

    arm_watchdog("resets, register sweeps", 150000.0);
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    sweep_cfg_reset(1'b1);
    sweep_cfg_reset(1'b0);
    $display("NOTE register sweeps done at %0.3f ns", $realtime);

    load_case("small");
    set_gaps(60, 95, 2, 60);
    arm_watchdog("resets, loading", 20000.0);

    // core reset alone while frames and weights flow
    shadow_reset();
    do_program(32'(case_frames), 32'(case_vocab));
    do_prepare(1'b0);
    gap_valid_pct[PORT_FRAME] = 10;
    frame_enable = 1'b1;
    weight_enable = 1'b1;
    token_enable = 1'b1;
    repeat (2) @(posedge clk);
    write_start();
    while (frame_next < frame_total / 2) begin
      @(posedge clk);
    end
    reset_in_traffic("core reset while loading", 1'b0, 1'b0);
    do_reset_values("after a core reset while loading");

    // both resets together while a token and weights wait and a register read is in flight
    arm_watchdog("resets, token wait", 20000.0);
    gap_valid_pct[PORT_FRAME] = 100;
    do_program(32'(case_frames), 32'(case_vocab));
    write_start();
    while (token_next < 8) begin
      @(posedge clk);
    end
    repeat (random_range(STREAM_TEST, 10, 3000)) @(posedge clk);
    $display("NOTE token_valid %b, weight_valid %b, weight_ready %b before the reset", token_valid, weight_valid,
             weight_ready);
    fork
      reset_in_traffic("core and configuration reset while a token waits", 1'b1, 1'b1);
      begin
        logic [31:0] read_data;
        cfg_access_status(1'b0, REG_STATUS, 32'h0, read_data, aborted);
        if (aborted) begin
          cfg_access_status(1'b0, REG_STATUS, 32'h0, read_data, aborted);
        end
      end
    join
    do_reset_values("after both resets while a token waited");

    // core reset while a score word waits; every hypothesis ends in the first step
    arm_watchdog("resets, score wait", 2.5 * predicted_step_cycles(case_frames, case_vocab, array_rows) + 20000.0);
    do_program(32'(case_frames), 32'(case_vocab));
    score_hold = 1'b1;
    write_start();
    while (score_valid !== 1'b1) begin
      @(posedge clk);
    end
    repeat (random_range(STREAM_TEST, 1, 40)) @(posedge clk);
    if (score_next != 0) begin
      report_error("resets: a score word was taken while score_ready was low");
    end
    reset_in_traffic("core reset while a score word waits", 1'b0, 1'b0);
    score_hold = 1'b0;
    repeat (20) @(posedge clk);
    if (score_next != 0) begin
      report_error("resets: the waiting score word was taken after the reset");
    end
    do_reset_values("after a core reset while a score word waited");

    // a full utterance with configuration resets in between
    arm_watchdog("resets, last utterance",
                 2.5 * case_steps * predicted_step_cycles(case_frames, case_vocab, array_rows) + 20000.0);
    do_program(32'(case_frames), 32'(case_vocab));
    write_start();
    fork
      do_finish("resets, utterance after the resets");
      begin
        for (int i = 0; i < 3; i++) begin
          repeat (random_range(STREAM_TEST, 2000, 20000)) @(posedge clk);
          if (score_next >= expected_words.size()) begin
            break;
          end
          // hold the port so that no other access meets the reset unplanned
          while (cfg_owned) begin
            @(posedge clk_cfg);
          end
          cfg_owned = 1'b1;
          fork
            cfg_reset_pulse(CFG_RESET_CYCLES);
            begin
              agent_write = 1'b0;
              agent_address = REG_STEP;
              agent_pending = 1'b1;
              while (agent_pending) begin
                @(posedge clk_cfg);
              end
            end
          join
          cfg_owned = 1'b0;
        end
      end
    join
    do_check_all("after configuration resets during an utterance");
    $display("FIGURE cycles %0d", score_last_cycle - start_cycle);

    // core reset alone after the utterance, with an access in its first cycle after
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        cfg_access_status(1'b0, REG_STEP, 32'h0, data, aborted);
        expect_equal("STEP read in the first cycle after a core reset", data, 32'h0);
      end
    join
    do_reset_values("after the last core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "small";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    pad_junk = !$test$plusargs("pad=zero");
    for (int i = 0; i < 5; i++) begin
      random_state[i] = stimulus_hash(seed, 100 + i, 0, 0) | 32'h1;
    end
    cfg_phase_ns = (stimulus_hash(seed, 200, 0, 0) % 5000) / 1000.0;
    $display("NOTE test %s, seed %0d, clk %0.3f ns, clk_cfg phase %0.3f ns", test_name, seed, period_ns,
             cfg_phase_ns);
    fork
      core_clock();
      cfg_clock();
      watchdog();
      cfg_agent();
      procedure_server();
    join_none

    arm_watchdog("power-up", 60000.0);
    power_up_reset();
    shadow_reset();
    read_id();
    shadow_reset();

    case (test_name)
      "workload": test_full_load("workload", 1'b0);
      "partial": test_full_load("partial", 1'b1);
      "short": test_short();
      "idle": test_idle();
      "one_live": test_gapped("one_live", 1'b0);
      "staggered": test_gapped("staggered", 1'b1);
      "one_frame": test_gapped("one_frame", 1'b1);
      "saturate": test_gapped("saturate", 1'b0);
      "rescale": test_gapped("rescale", 1'b0);
      "rq_shift": test_gapped("rq_shift", 1'b0);
      "small": test_gapped("small", 1'b0);
      "registers": test_registers();
      "resets": test_resets();
      default: fatal({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
