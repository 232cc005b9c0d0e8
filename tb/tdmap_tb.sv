`timescale 1ns / 1ps

module tdmap_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_MASKS = 8;
  localparam int MAX_SYMBOLS = 64;
  localparam logic [31:0] CASE_MAGIC = 32'h7D4AC45E;
  localparam int MAX_ERRORS = 20;
  localparam int CFG_TIMEOUT = 4000;
  localparam int WAIT_TIMEOUT = 60000;
  localparam int CORE_RESET_CFG_EDGES = 3;
  localparam int RESET_CLEAR_EDGE = 3;
  localparam int IDLE_READY_LIMIT = 64;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_RU_CFG = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ERROR = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_MASK = 10'h100;
  localparam logic [31:0] ID_VALUE = 32'h7D4A0104;
  localparam logic [31:0] RU_CFG_RESET = 32'h000000F5;

  // error bits
  localparam logic [31:0] FIRST_EARLY = 32'h01;
  localparam logic [31:0] FIRST_LATE = 32'h02;
  localparam logic [31:0] TONE_COUNT = 32'h04;
  localparam logic [31:0] MASK_CODE = 32'h08;
  localparam logic [31:0] CFG_INVALID = 32'h10;
  localparam logic [31:0] CORE_RESET = 32'h20;

  // pins
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic det_valid = 1'b0;
  logic det_first = 1'b0;
  logic [527:0] det_data = '0;
  wire det_ready;
  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [479:0] dec_data;
  wire dec_first;
  wire dec_last;
  wire dec_half;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_irq;

  tdmap dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_first(det_first),
    .det_data(det_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_half(dec_half),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq)
  );

  // run options
  string test_name = "workload";
  int unsigned run_seed = 1;
  real core_period = 0.694;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // clocks
  initial begin
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts at an unrelated phase and never lines up with core_clk
  initial begin
    #1.2381;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // failures
  int error_count = 0;
  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // stop early once the log is full
  always @(posedge cfg_clk)
    if (error_count >= MAX_ERRORS)
      finish_bench();

  // The RTL assertions are held off until the first core reset has reached the control
  // registers, because before that their disable input is the unknown synchronizer output.
  initial begin
    $assertoff;
    @(negedge core_rst_n);
    repeat (RESET_CLEAR_EDGE) @(posedge core_clk);
    $asserton;
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the test did not finish within 2 ms");
    finish_bench();
  end

  // shared generator of the model (Xorshift32)
  function automatic logic [31:0] prng_next(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] prng_seed(input logic [31:0] seed);
    return seed == 0 ? 32'd1 : seed;
  endfunction

  // next generator state and the beat drawn on the way, as {state, beat}
  function automatic logic [559:0] make_beat(input logic [31:0] state);
    logic [527:0] beat;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] top;
    beat = '0;
    for (int tone = 0; tone < 8; tone++) begin
      state = prng_next(state);
      low = state;
      state = prng_next(state);
      high = state;
      state = prng_next(state);
      top = state;
      beat[66 * tone +: 66] = {top[1:0], high, low};
    end
    return {state, beat};
  endfunction

  // stall and start-state draws, own stream so the data stream stays the model's
  logic [31:0] stall_state = 32'h1234_5678;

  function automatic logic [31:0] draw();
    stall_state = prng_next(stall_state);
    return stall_state;
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  // stalls in runs of 1 to 40 cycles, so that a write can wait on its read for long
  int burst_limit = 1;
  int det_run_left = 0;
  bit det_run_stalled = 1'b0;
  int dec_run_left = 0;
  bit dec_run_stalled = 1'b0;

  function automatic bit det_stalled();
    if (det_run_left == 0) begin
      det_run_stalled = chance(det_stall_percent);
      det_run_left = 1 + draw() % burst_limit;
    end
    det_run_left--;
    return det_run_stalled;
  endfunction

  function automatic bit dec_stalled();
    if (dec_run_left == 0) begin
      dec_run_stalled = chance(dec_stall_percent);
      dec_run_left = 1 + draw() % burst_limit;
    end
    dec_run_left--;
    return dec_run_stalled;
  endfunction

  function automatic logic [527:0] draw_wide();
    logic [527:0] value;
    for (int i = 0; i < 17; i++)
      value[32 * i +: 32] = draw();
    return value;
  endfunction

  // CRC-32 of a beat, LLR 0 first, as zlib.crc32 of its 60 bytes
  function automatic logic [31:0] beat_crc(input logic [479:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 480; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic bit ru_cfg_valid(input logic [31:0] value);
    logic [2:0] ru_size;
    logic [3:0] seg_mask;
    ru_size = value[2:0];
    seg_mask = value[7:4];
    case (seg_mask)
      4'b0001, 4'b0010, 4'b0100, 4'b1000: return ru_size <= 3'd5;
      4'b0011, 4'b1100, 4'b1111: return ru_size == 3'd5;
      default: return 1'b0;
    endcase
  endfunction

  // case file
  logic [31:0] cases [0:CASE_WORDS-1];
  int mask_base [MAX_MASKS];
  int symbol_base [MAX_SYMBOLS];
  int mask_count = 0;
  int symbol_count = 0;

  task automatic load_cases();
    int pointer;
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      cases[i] = '0;
    $readmemh(path, cases);
    if (cases[0] !== CASE_MAGIC) begin
      fail($sformatf("cannot read the cases of %s", path));
      finish_bench();
    end
    mask_count = cases[1];
    pointer = 2;
    for (int m = 0; m < mask_count; m++) begin
      mask_base[m] = pointer;
      pointer += 256;
    end
    symbol_count = cases[pointer];
    pointer++;
    for (int s = 0; s < symbol_count; s++) begin
      symbol_base[s] = pointer;
      pointer += 8 + (cases[pointer + 7][1] ? 15 * cases[pointer + 6] : cases[pointer + 6]);
    end
    if (mask_count > MAX_MASKS || symbol_count > MAX_SYMBOLS || pointer > CASE_WORDS) begin
      fail("case file larger than the bench's tables");
      finish_bench();
    end
    for (int s = 0; s < symbol_count; s++)
      beats_needed[s] = last_tone_beats(s);
  endtask

  function automatic int data_tones(input logic [2:0] ru_size);
    case (ru_size)
      3'd0: return 24;
      3'd1: return 48;
      3'd2: return 102;
      3'd3: return 234;
      3'd4: return 468;
      default: return 980;
    endcase
  endfunction

  // detector beats up to the one carrying the last data tone of every active segment
  function automatic int last_tone_beats(input int s);
    logic [31:0] ru_cfg;
    logic [1:0] code;
    int base;
    int limit;
    int count;
    int needed;
    ru_cfg = sym_ru_cfg(s);
    base = mask_base[sym_mask(s)];
    limit = data_tones(ru_cfg[2:0]);
    needed = 0;
    for (int g = 0; g < 4; g++) begin
      if (!ru_cfg[4 + g])
        continue;
      count = 0;
      for (int k = 0; k < 1024 && count < limit; k++) begin
        code = cases[base + k / 4][2 * (4 * g + k % 4) +: 2];
        if (code == 2'd1) begin
          count++;
          if (count == limit && k + 1 > needed)
            needed = k + 1;
        end
      end
      if (count < limit)
        needed = 1024;
    end
    return needed < sym_beats_in(s) ? needed : sym_beats_in(s);
  endfunction

  // one 484- or 996-tone segment is the only mode whose write queue may lower det_ready
  function automatic bit room_may_fall(input int s);
    logic [31:0] ru_cfg;
    ru_cfg = sym_ru_cfg(s);
    return $countones(ru_cfg[7:4]) == 1 && ru_cfg[2:0] >= 3'd4;
  endfunction

  function automatic logic [31:0] sym_ru_cfg(input int s);
    return cases[symbol_base[s]];
  endfunction

  function automatic int sym_mask(input int s);
    return cases[symbol_base[s] + 1];
  endfunction

  function automatic logic [31:0] sym_seed(input int s);
    return cases[symbol_base[s] + 2];
  endfunction

  function automatic int sym_beats_in(input int s);
    return cases[symbol_base[s] + 3];
  endfunction

  function automatic int sym_stray(input int s);
    return cases[symbol_base[s] + 4];
  endfunction

  function automatic logic [31:0] sym_errors(input int s);
    return cases[symbol_base[s] + 5];
  endfunction

  function automatic int sym_beats_out(input int s);
    return cases[symbol_base[s] + 6];
  endfunction

  function automatic bit sym_half(input int s);
    return cases[symbol_base[s] + 7][0];
  endfunction

  function automatic bit sym_full(input int s);
    return cases[symbol_base[s] + 7][1];
  endfunction

  // bench view of the core registers, updated when an access is acknowledged
  logic [31:0] applied_ru_cfg = RU_CFG_RESET;
  bit applied_enable = 1'b0;
  int applied_mask = -1;
  logic [31:0] mask_shadow [256];
  bit mask_known [256];
  logic [31:0] expected_error = '0;
  logic [31:0] error_unknown = '0;

  // access in flight
  bit cfg_busy = 1'b0;
  logic [9:0] busy_addr;
  bit busy_we;
  realtime busy_since;

  // core side state
  longint core_cycle = 0;
  bit core_inputs_random = 1'b0;
  bit cfg_inputs_random = 1'b0;

  // a domain that has not left its first reset may be in any state, so its ports are not judged
  bit core_unknown = 1'b1;
  bit cfg_unknown = 1'b1;
  bit det_quiet = 1'b0;

  // detector driver
  int det_queue [$];
  int det_symbol = -1;
  int det_beat = 0;
  int det_stray_left = 0;
  logic [31:0] det_state;
  logic [31:0] det_stray_state;
  logic [527:0] det_current;
  bit det_current_first;
  int det_raw_left = 0;
  bit det_raw_active = 1'b0;
  int det_stall_percent = 0;
  int det_hold_symbol = -1;
  int det_hold_beat = 0;
  int det_hold_cycles = 0;
  int det_hold_count = 0;
  longint det_start_after = 0;
  longint det_last_cycle = 0;

  // symbol progress, by record
  bit started [MAX_SYMBOLS];
  int beats_needed [MAX_SYMBOLS];
  bit output_done [MAX_SYMBOLS];
  int beats_taken [MAX_SYMBOLS];
  longint done_cycle [MAX_SYMBOLS];
  realtime done_time [MAX_SYMBOLS];
  realtime start_time [MAX_SYMBOLS];
  int symbols_started = 0;
  int symbols_out = 0;
  int symbols_since_reset = 0;
  logic [31:0] previous_cfg = '1;
  int in_symbol = -1;

  // decoder monitor
  int expect_queue [$];
  int expect_symbol = -1;
  int expect_beat = 0;
  bit mismatch_reported = 1'b0;
  int dec_stall_percent = 0;
  int dec_hold_symbol = -1;
  int dec_hold_beat = 0;
  int dec_hold_cycles = 0;
  int dec_hold_count = 0;
  bit dec_pattern = 1'b0;
  int pattern_count = 0;
  int pattern_left = 0;
  bit pattern_low = 1'b0;
  bit previous_stalled = 1'b0;
  logic [482:0] previous_beat;
  bit scan_reported = 1'b0;
  int in_reset_edges = 0;
  int read_checked = -1;
  bit full_rate = 1'b0;
  int det_idle_cycles = 0;
  bit idle_reported = 1'b0;

  task automatic core_reset_state();
    det_queue.delete();
    det_symbol = -1;
    det_raw_left = 0;
    det_raw_active = 1'b0;
    expect_queue.delete();
    expect_symbol = -1;
    in_symbol = -1;
    previous_cfg = '1;
    previous_stalled = 1'b0;
    symbols_out = symbols_started;
    symbols_since_reset = 0;
    det_hold_count = 0;
    dec_hold_count = 0;
    applied_ru_cfg = RU_CFG_RESET;
    applied_enable = 1'b0;
  endtask

  // a decoder beat against the model
  task automatic check_beat();
    int symbol;
    int base;
    bit last;
    logic [479:0] expected;
    if (expect_symbol < 0) begin
      if (expect_queue.size() == 0) begin
        fail("decoder beat with no symbol expected");
        return;
      end
      expect_symbol = expect_queue.pop_front();
      expect_beat = 0;
      mismatch_reported = 1'b0;
    end
    symbol = expect_symbol;
    last = expect_beat == sym_beats_out(symbol) - 1;
    if (dec_first !== (expect_beat == 0) || dec_last !== last || dec_half !== (last && sym_half(symbol)))
      fail($sformatf("symbol %0d beat %0d: first/last/half %b%b%b, expected %b%b%b", symbol, expect_beat,
                     dec_first, dec_last, dec_half, expect_beat == 0, last, last && sym_half(symbol)));
    base = symbol_base[symbol] + 8;
    if (sym_full(symbol)) begin
      for (int j = 0; j < 15; j++)
        expected[32 * j +: 32] = cases[base + 15 * expect_beat + j];
      if (dec_data !== expected && !mismatch_reported) begin
        mismatch_reported = 1'b1;
        for (int i = 0; i < 96; i++)
          if (dec_data[5 * i +: 5] !== expected[5 * i +: 5]) begin
            fail($sformatf("symbol %0d beat %0d: first wrong LLR %0d is %0d, expected %0d", symbol,
                           expect_beat, i, $signed(dec_data[5 * i +: 5]), $signed(expected[5 * i +: 5])));
            break;
          end
      end
    end else if (beat_crc(dec_data) !== cases[base + expect_beat] && !mismatch_reported) begin
      mismatch_reported = 1'b1;
      fail($sformatf("symbol %0d (RU_CFG %02h): first wrong beat is %0d of %0d", symbol,
                     sym_ru_cfg(symbol), expect_beat, sym_beats_out(symbol)));
    end
    expect_beat++;
    if (expect_beat == sym_beats_out(symbol)) begin
      output_done[symbol] = 1'b1;
      done_cycle[symbol] = core_cycle;
      done_time[symbol] = $realtime;
      expected_error |= sym_errors(symbol);
      symbols_out++;
      symbols_since_reset++;
      expect_symbol = -1;
      expect_beat = 0;
    end
    if (dec_hold_symbol >= 0 && dec_hold_beat == expect_beat
        && (expect_symbol == dec_hold_symbol
            || (expect_symbol < 0 && expect_queue.size() > 0 && expect_queue[0] == dec_hold_symbol))) begin
      dec_hold_count = dec_hold_cycles;
      dec_hold_symbol = -1;
    end
  endtask

  // beat 0 of a record was taken
  task automatic symbol_started(input int symbol);
    if (!applied_enable && !(cfg_busy && busy_we && busy_addr == ADDR_CTRL))
      fail($sformatf("beat 0 of symbol %0d taken with CTRL.ENABLE clear", symbol));
    if (cfg_busy && busy_we && busy_addr == ADDR_RU_CFG)
      fail("bench: RU_CFG write in flight at beat 0");
    if (previous_cfg != '1 && previous_cfg != sym_ru_cfg(symbol) && symbols_out != symbols_started)
      fail($sformatf("symbol %0d with a new RU_CFG %02h started before the previous one left the decoder port",
                     symbol, sym_ru_cfg(symbol)));
    previous_cfg = sym_ru_cfg(symbol);
    started[symbol] = 1'b1;
    start_time[symbol] = $realtime;
    symbols_started++;
    expect_queue.push_back(symbol);
    in_symbol = symbol;
  endtask

  // detector transfer
  task automatic det_taken();
    if (det_raw_active) begin
      det_raw_left--;
      det_raw_active = 1'b0;
      return;
    end
    if (det_symbol < 0) begin
      fail("detector beat taken that the bench did not offer");
      return;
    end
    if (det_stray_left > 0) begin
      det_stray_left--;
    end else begin
      if (det_beat == 0)
        symbol_started(det_symbol);
      det_beat++;
      beats_taken[det_symbol] = det_beat;
      if (det_symbol == det_hold_symbol && det_beat == det_hold_beat) begin
        det_hold_count = det_hold_cycles;
        det_hold_symbol = -1;
      end
      if (det_beat == sym_beats_in(det_symbol)) begin
        det_last_cycle = core_cycle;
        det_symbol = -1;
        in_symbol = -1;
        return;
      end
    end
    if (det_stray_left > 0) begin
      {det_stray_state, det_current} = make_beat(det_stray_state);
      det_current_first = 1'b0;
    end else begin
      {det_state, det_current} = make_beat(det_state);
      det_current_first = det_beat == 0;
    end
  endtask

  // next detector beat on offer
  task automatic det_drive();
    bit offer;
    if (det_symbol < 0 && det_queue.size() > 0 && core_cycle >= det_start_after) begin
      if (sym_ru_cfg(det_queue[0]) == applied_ru_cfg && sym_mask(det_queue[0]) == applied_mask) begin
        det_symbol = det_queue.pop_front();
        det_beat = 0;
        det_stray_left = sym_stray(det_symbol);
        det_state = prng_seed(sym_seed(det_symbol));
        det_stray_state = prng_seed(sym_seed(det_symbol) ^ 32'hA5A5_A5A5);
        if (det_stray_left > 0) begin
          {det_stray_state, det_current} = make_beat(det_stray_state);
          det_current_first = 1'b0;
        end else begin
          {det_state, det_current} = make_beat(det_state);
          det_current_first = 1'b1;
        end
      end
    end
    if (det_symbol < 0 && det_raw_left > 0 && !det_raw_active) begin
      det_raw_active = 1'b1;
      det_current = draw_wide();
      det_current_first = 1'b0;
    end
    offer = (det_symbol >= 0 || det_raw_active) && det_hold_count == 0
            && !det_stalled();
    if (det_hold_count > 0)
      det_hold_count--;
    if (core_inputs_random) begin
      det_valid <= draw() % 2;
      det_first <= draw() % 2;
      det_data <= draw_wide();
    end else if (offer) begin
      det_valid <= 1'b1;
      det_first <= det_current_first;
      det_data <= det_current;
    end else begin
      det_valid <= 1'b0;
      if (!det_quiet) begin
        det_first <= draw() % 2;
        det_data <= draw_wide();
      end
    end
  endtask

  // decoder ready
  task automatic dec_drive();
    bit ready;
    if (dec_pattern) begin
      if (pattern_left == 0) begin
        pattern_low = !pattern_low;
        pattern_count++;
        pattern_left = pattern_low ? 1 + pattern_count % 7 : 3 + pattern_count % 11;
      end
      pattern_left--;
      ready = !pattern_low;
    end else begin
      ready = !dec_stalled();
    end
    if (dec_hold_count > 0) begin
      ready = 1'b0;
      dec_hold_count--;
    end
    if (core_inputs_random)
      dec_ready <= draw() % 2;
    else
      dec_ready <= ready;
  endtask

  // pin rules on the order of the two ports
  task automatic check_order();
    int next;

    // no beat of a symbol leaves before the beat with its last data tone is taken
    if (dec_valid === 1'b1 && expect_beat == 0) begin
      next = expect_symbol >= 0 ? expect_symbol : (expect_queue.size() > 0 ? expect_queue[0] : -1);
      if (next >= 0 && next != read_checked && beats_taken[next] < beats_needed[next])
        fail($sformatf("symbol %0d: first decoder beat after %0d detector beats, its last data tone is in beat %0d",
                       next, beats_taken[next], beats_needed[next] - 1));
      read_checked = next;
    end

    // with both ports at full rate det_ready stays 1 from beat 1 to beat 1023
    if (full_rate && det_valid === 1'b1 && det_ready !== 1'b1 && !det_raw_active && det_symbol >= 0
        && det_stray_left == 0 && det_beat > 0 && !room_may_fall(det_symbol))
      fail($sformatf("det_ready 0 at beat %0d of symbol %0d with both ports at full rate", det_beat, det_symbol));

    // the input gate closes between symbols, and det_ready falls with it
    if (det_valid === 1'b1 || det_symbol >= 0 || !cfg_rst_n || cfg_unknown || (cfg_busy && busy_addr[9:8] == 2'b01))
      det_idle_cycles = 0;
    else
      det_idle_cycles++;
    if (det_idle_cycles > IDLE_READY_LIMIT && det_ready === 1'b1 && !idle_reported) begin
      idle_reported = 1'b1;
      fail($sformatf("det_ready 1 after det_valid has been 0 for %0d cycles", IDLE_READY_LIMIT));
    end
  endtask

  // core domain monitor and drivers
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      if (det_ready !== 1'b0)
        fail("det_ready is not 0 during core reset");
      if (dec_valid !== 1'b0)
        fail("dec_valid is not 0 during core reset");

      // dec_data and the sidebands may hold until the third edge in reset
      if (in_reset_edges >= RESET_CLEAR_EDGE
          && (dec_data !== '0 || dec_first !== 1'b0 || dec_last !== 1'b0 || dec_half !== 1'b0))
        fail("decoder data or sideband not 0 after the third edge of core reset");
      in_reset_edges++;
      previous_stalled = 1'b0;
      det_idle_cycles = 0;
    end else if (core_unknown) begin
      in_reset_edges = 0;
    end else begin
      in_reset_edges = 0;
      check_order();
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        check_beat();
      if (det_valid === 1'b1 && det_ready === 1'b1)
        det_taken();
      if (dec_valid !== 1'b1 && (dec_data !== '0 || dec_first !== 1'b0 || dec_last !== 1'b0 || dec_half !== 1'b0))
        fail("decoder data or sideband not 0 without dec_valid");
      if (previous_stalled && (dec_valid !== 1'b1 || {dec_first, dec_last, dec_half, dec_data} !== previous_beat))
        fail("decoder beat changed or withdrawn before it was taken");
      previous_stalled = dec_valid === 1'b1 && dec_ready !== 1'b1;
      previous_beat = {dec_first, dec_last, dec_half, dec_data};
      if (scan_out !== '0 && !scan_reported) begin
        scan_reported = 1'b1;
        fail("scan_out is not 0 in functional mode");
      end
    end
    if ((!core_rst_n || !core_unknown) && (det_ready === 1'bx || dec_valid === 1'bx))
      fail("det_ready or dec_valid unknown");
    det_drive();
    dec_drive();
  end

  // resets are asserted asynchronously, so check the ports right after
  always @(negedge core_rst_n) begin
    #0.02;
    if (det_ready !== 1'b0 || dec_valid !== 1'b0)
      fail("det_ready or dec_valid not 0 right after core reset assertion");
  end

  always @(negedge cfg_rst_n) begin
    #0.02;
    if (cfg_ack !== 1'b0 || cfg_irq !== 1'b0)
      fail("cfg_ack or cfg_irq not 0 right after cfg reset assertion");
  end

  // register port
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && (cfg_ack !== 1'b0 || cfg_irq !== 1'b0))
      fail("cfg_ack or cfg_irq is not 0 during cfg reset");
    if (cfg_inputs_random) begin
      cfg_req <= draw() % 2;
      cfg_we <= draw() % 2;
      cfg_addr <= draw();
      cfg_wdata <= draw();
    end
    if (cfg_rst_n && !cfg_unknown && !cfg_busy && cfg_ack === 1'b1)
      fail("cfg_ack with no access in flight");
    if ((!cfg_rst_n || !cfg_unknown) && (cfg_ack === 1'bx || cfg_irq === 1'bx))
      fail("cfg_ack or cfg_irq unknown");
  end

  task automatic cfg_acked(input bit we, input logic [9:0] addr, input logic [31:0] wdata);
    if (!we) return;
    if (addr == ADDR_CTRL)
      applied_enable = wdata[0];
    if (addr == ADDR_RU_CFG && ru_cfg_valid(wdata))
      applied_ru_cfg = {24'd0, wdata[7:4], 1'b0, wdata[2:0]};
    if (addr >= ADDR_MASK && addr < ADDR_MASK + 256) begin
      mask_shadow[addr - ADDR_MASK] = wdata;
      mask_known[addr - ADDR_MASK] = 1'b1;
      if (in_symbol >= 0 && start_time[in_symbol] < busy_since)
        fail($sformatf("mask write to word %0d done while symbol %0d was in the input region",
                       addr - ADDR_MASK, in_symbol));
    end
  endtask

  // one four-phase access, driven and sampled at the falling edge, at once when now is set
  task automatic cfg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 1'b0);
    int waited;
    if (!now)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    busy_addr = addr;
    busy_we = we;
    busy_since = $realtime;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of address %03h", we ? "a write" : "a read", addr));
      finish_bench();
    end
    rdata = cfg_rdata;
    cfg_acked(we, addr, wdata);

    // a master may see cfg_ack a cycle or two late
    repeat (draw() % 3) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b1 || cfg_rdata !== rdata)
        fail($sformatf("cfg_ack or cfg_rdata changed while cfg_req was still 1 (address %03h)", addr));
    end
    cfg_req = 1'b0;
    cfg_we = draw() % 2;
    cfg_addr = draw();
    cfg_wdata = draw();
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays 1 after the access to %03h", addr));
      finish_bench();
    end
    cfg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused, now);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data, input bit now = 1'b0);
    cfg_access(1'b0, addr, '0, data, now);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = '1, input string what = "", input bit now = 1'b0);
    logic [31:0] data;
    reg_read(addr, data, now);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h %s reads %08h, expected %08h under mask %08h", addr, what, data,
                     expected, mask));
  endtask

  // waits
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_started(input int symbol);
    int waited = 0;
    while (!started[symbol] && waited < WAIT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!started[symbol]) begin
      fail($sformatf("symbol %0d never started", symbol));
      finish_bench();
    end
  endtask

  task automatic wait_beat(input int symbol, input int beat);
    int waited = 0;
    while (beats_taken[symbol] < beat && waited < WAIT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats_taken[symbol] < beat) begin
      fail($sformatf("symbol %0d never reached beat %0d", symbol, beat));
      finish_bench();
    end
  endtask

  task automatic wait_input_done(input int symbol);
    wait_beat(symbol, sym_beats_in(symbol));
  endtask

  task automatic wait_done(input int symbol);
    int waited = 0;
    while (!output_done[symbol] && waited < WAIT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!output_done[symbol]) begin
      fail($sformatf("symbol %0d never left the decoder port (%0d beats in)", symbol,
                     beats_taken[symbol]));
      finish_bench();
    end
  endtask

  task automatic wait_status(input int bit_index);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (!status[bit_index] && tries < 2000);
    if (!status[bit_index]) begin
      fail($sformatf("STATUS bit %0d never set", bit_index));
      finish_bench();
    end
  endtask

  // configuration
  task automatic load_mask(input int index);
    logic [31:0] value;
    applied_mask = -1;
    for (int w = 0; w < 256; w++) begin
      value = cases[mask_base[index] + w];
      if (!mask_known[w] || mask_shadow[w] !== value)
        reg_write(ADDR_MASK + w, value);
    end
    applied_mask = index;
  endtask

  task automatic check_mask(input int first, input int count);
    for (int w = first; w < first + count; w++)
      if (mask_known[w])
        reg_expect(ADDR_MASK + w, mask_shadow[w], '1, $sformatf("(mask word %0d)", w));
  endtask

  task automatic write_ru_cfg(input logic [31:0] value);
    reg_write(ADDR_RU_CFG, value);
    if (!ru_cfg_valid(value))
      expected_error |= CFG_INVALID;
  endtask

  // software sequence for a new mask (clear ENABLE, wait for input idle, rewrite, set ENABLE)
  task automatic reconfigure(input int mask, input logic [31:0] ru_cfg);
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(1);
    if (applied_mask != mask)
      load_mask(mask);
    if (applied_ru_cfg != ru_cfg)
      write_ru_cfg(ru_cfg);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // symbols back to back, each RU_CFG write landing while the previous symbol is in
  task automatic run_series(input int first, input int last, input bit wait_last = 1'b1);
    for (int s = first; s <= last; s++) begin
      if (sym_mask(s) != applied_mask)
        reconfigure(sym_mask(s), sym_ru_cfg(s));
      else if (sym_ru_cfg(s) != applied_ru_cfg)
        write_ru_cfg(sym_ru_cfg(s));
      det_queue.push_back(s);
      wait_started(s);
    end
    if (wait_last)
      wait_done(last);
  endtask

  task automatic check_error(input string where);
    cfg_wait(12);
    reg_expect(ADDR_ERROR, expected_error, 32'h3F & ~error_unknown,
               {"(ERROR ", where, ")"});
  endtask

  task automatic clear_error();
    reg_write(ADDR_ERROR, 32'h3F);
    expected_error = '0;
    error_unknown = '0;
  endtask

  // resets are asserted between edges and released right after the last rising edge they must
  // cover, which for core_rst_n includes CORE_RESET_CFG_EDGES of cfg_clk
  task automatic core_reset_edges(input int edges, input bit random_inputs, input int first_symbol = -1,
                                  input realtime lead = 0.2);
    #(lead);
    core_rst_n = 1'b0;
    core_reset_state();
    if (first_symbol >= 0)
      det_queue.push_back(first_symbol);
    core_inputs_random = random_inputs;
    fork
      begin
        repeat (edges - 1) @(posedge core_clk);
        core_inputs_random = 1'b0;
        @(posedge core_clk);
      end
      repeat (CORE_RESET_CFG_EDGES) @(posedge cfg_clk);
    join
    #0.1;
    core_rst_n = 1'b1;
    core_unknown = 1'b0;
    expected_error |= CORE_RESET;
  endtask

  task automatic cfg_reset_edges(input int edges, input bit random_inputs, input realtime lead = 1.3);
    #(lead);
    cfg_rst_n = 1'b0;
    expected_error = '0;
    error_unknown = '0;
    cfg_inputs_random = random_inputs;
    repeat (edges - 1) @(posedge cfg_clk);
    cfg_inputs_random = 1'b0;
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    #0.4;
    cfg_rst_n = 1'b1;
    cfg_unknown = 1'b0;
  endtask

  task automatic power_on(input int edges, input bit random_inputs);
    for (int w = 0; w < 256; w++)
      mask_known[w] = 1'b0;
    // both fall right after time 0, before the first edge of either clock
    fork
      core_reset_edges(edges, random_inputs, -1, 0.01);
      cfg_reset_edges(edges, random_inputs, 0.01);
    join
    // the core leaves reset first, and the interface leaves open whether CORE_RESET survives the cfg reset
    error_unknown = CORE_RESET;
  endtask

  // workload
  task automatic test_workload();
    int count;
    longint span;
    power_on(16, 1'b0);
    full_rate = 1'b1;
    cfg_wait(2);
    reconfigure(0, sym_ru_cfg(0));
    count = symbol_count;
    for (int s = 0; s < count; s++)
      det_queue.push_back(s);
    wait_done(count - 1);
    span = done_cycle[count - 1] - done_cycle[0];
    $display("FIGURE cycles_per_symbol %0d", (span + (count - 1) / 2) / (count - 1));
    if (span > 1100 * (count - 1))
      fail($sformatf("%0d cycles per symbol, above 1100", span / (count - 1)));
    $display("FIGURE busy_start_ns %0.3f", done_time[0]);
    $display("FIGURE busy_end_ns %0.3f", done_time[count - 2]);
    det_quiet = 1'b1;
    core_wait(400);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    core_wait(4000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_error("after the workload");
  endtask

  // random and directed stalls
  task automatic test_stalls();
    int gap;
    power_on(16, 1'b0);
    reconfigure(0, sym_ru_cfg(0));

    // random stalls on both ports
    det_stall_percent = 30;
    dec_stall_percent = 30;
    run_series(0, 1);
    det_stall_percent = 0;
    dec_stall_percent = 0;

    // a symbol after a long idle
    core_wait(3000);
    run_series(2, 2);

    // decoder stalled for 200 cycles at the first beat of a symbol whose successor is being written
    dec_hold_symbol = 4;
    dec_hold_beat = 0;
    dec_hold_cycles = 200;
    det_hold_symbol = 6;
    det_hold_beat = 951;
    det_hold_cycles = 100;
    run_series(3, 5, 1'b0);

    // detector gap of 100 cycles after beat 950, behind a symbol still being read
    run_series(6, 6, 1'b0);
    wait_done(5);

    // decoder stalled over the last beat of a symbol
    dec_hold_symbol = 7;
    dec_hold_beat = sym_beats_out(7) - 1;
    dec_hold_cycles = 60;
    run_series(7, 7);
    if (dec_hold_symbol >= 0 || det_hold_symbol >= 0)
      fail("bench: a directed stall never happened");

    // det_valid rising at each offset from the end of the previous symbol, so one of them meets the input gate closing
    dec_stall_percent = 20;
    for (int s = 8; s < 20; s++) begin
      gap = (run_seed % 2 == 1 ? 0 : 12) + s - 8;
      det_start_after = det_last_cycle + gap;
      det_queue.push_back(s);
      wait_input_done(s);
    end
    wait_done(19);
    $display("NOTE det_valid rose %0d to %0d cycles after the last beat of the previous symbol", gap - 11, gap);

    // long stall runs on both ports over every segment mode
    burst_limit = 40;
    det_stall_percent = 40;
    dec_stall_percent = 50;
    run_series(20, 22);
    run_series(23, 27);
    run_series(28, symbol_count - 1);
    det_stall_percent = 0;
    dec_stall_percent = 0;
    burst_limit = 1;
    check_error("after the stalls");
  endtask

  // every RU size, segment and mask group
  task automatic test_rusizes();
    power_on(16, 1'b0);
    dec_stall_percent = 0;
    full_rate = 1'b1;
    run_series(0, 7);
    full_rate = 1'b0;
    dec_stall_percent = 15;
    run_series(8, 12);
    det_stall_percent = 10;
    run_series(13, 17);
    check_error("after every RU size");
  endtask

  // configuration changes at symbol boundaries
  task automatic test_cfgchange();
    logic [31:0] data;
    power_on(16, 1'b0);

    // RU size changes back to back, then segment changes at RU 996 after a mask rewrite
    run_series(0, 2);
    run_series(3, 8);

    // mask rewritten while a symbol is in the input region
    run_series(9, 9, 1'b0);
    wait_beat(9, 500);
    load_mask(2);
    det_queue.push_back(10);
    wait_done(10);

    // ENABLE clear holds a symbol that is on offer
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(0);
    load_mask(1);
    check_mask(0, 64);
    det_queue.push_back(11);
    core_wait(600);
    if (started[11])
      fail("symbol started with CTRL.ENABLE clear");
    reg_write(ADDR_CTRL, 32'h1);
    wait_done(11);
    check_error("after the configuration changes");
  endtask

  // framing errors, mask faults and invalid configurations
  task automatic test_framing();
    logic [31:0] values [4] = '{32'h33, 32'h06, 32'h05, 32'h95};
    power_on(16, 1'b0);
    reg_write(ADDR_IRQ_ENABLE, FIRST_EARLY | MASK_CODE | CFG_INVALID);

    // late first
    run_series(0, 0);
    check_error("late first");
    check_irq(1'b0);
    clear_error();

    // early first, twice in a row, and at beat 1023
    run_series(1, 4);
    check_error("early first");
    check_irq(1'b1);
    clear_error();
    check_irq(1'b0);

    // too few, too many and reserved mask codes
    for (int s = 5; s <= 7; s++) begin
      run_series(s, s);
      check_error($sformatf("mask of symbol %0d", s));
      check_irq(s == 7);
      clear_error();
    end

    // unsupported RU_CFG values are dropped
    foreach (values[i]) begin
      write_ru_cfg(values[i]);
      reg_expect(ADDR_RU_CFG, applied_ru_cfg, 32'hF7, "after an invalid write");
      check_error("invalid RU_CFG");
      check_irq(1'b1);
      clear_error();
    end
    run_series(8, 8);
    check_error("clean symbol");
    check_irq(1'b0);
  endtask

  task automatic check_irq(input bit expected);
    cfg_wait(4);
    if (cfg_irq !== expected)
      fail($sformatf("cfg_irq is %b, expected %b", cfg_irq, expected));
  endtask

  // a cfg reset in cycle `at` of an access to a core register
  task automatic access_with_cfg_reset(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                                       input int at, output bit acked);
    int cycle = 0;
    int phase = 0;
    acked = 1'b0;
    @(negedge cfg_clk);
    cfg_busy = 1'b1;
    busy_addr = addr;
    busy_we = we;
    busy_since = $realtime;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    while (cycle < at && phase < 2) begin
      @(negedge cfg_clk);
      cycle++;
      if (phase == 0 && cfg_ack === 1'b1) begin
        acked = 1'b1;
        cfg_acked(we, addr, wdata);
        cfg_req = 1'b0;
        phase = 1;
      end else if (phase == 1 && cfg_ack === 1'b0) begin
        phase = 2;
      end
    end
    cfg_busy = 1'b0;
    cfg_reset_edges(8, 1'b1);
  endtask

  // cycles of one whole access to a core register
  task automatic measure_access(input logic [9:0] addr, output int cycles);
    realtime begin_time;
    logic [31:0] data;
    @(negedge cfg_clk);
    begin_time = $realtime;
    reg_read(addr, data, 1'b1);
    cycles = int'(($realtime - begin_time) / 5.0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int length;
    bit acked;
    realtime release_time;

    // both resets together at their minimum length from random inputs, then an access in the first cycle
    power_on(8, 1'b1);
    full_rate = 1'b1;
    reg_read(ADDR_ID, data, 1'b1);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after power-on", data));
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "(CTRL after power-on)");
    reg_expect(ADDR_RU_CFG, RU_CFG_RESET, 32'hF7, "(RU_CFG after power-on)");
    reconfigure(0, sym_ru_cfg(0));

    // core reset alone in mid-traffic, with an access to a core register waiting through it
    run_series(0, 1, 1'b0);
    wait_beat(1, 300);
    release_time = 0;
    fork
      core_reset_edges(8, 1'b1, 2);
      begin
        wait (core_rst_n === 1'b0);
        reg_write(ADDR_CTRL, 32'h1);
        if (release_time == 0)
          fail("an access to CTRL finished during core reset");
      end
      begin
        @(posedge core_rst_n);
        release_time = $realtime;
      end
    join
    reg_expect(ADDR_RU_CFG, RU_CFG_RESET, 32'hF7, "(RU_CFG after core reset)");
    wait_done(2);
    check_error("core reset in traffic");
    clear_error();
    check_mask(0, 16);

    // cfg reset alone in mid-traffic with cfg_irq set, while symbols keep flowing
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    run_series(3, 4, 1'b0);
    write_ru_cfg(32'h06);
    check_error("invalid RU_CFG before cfg reset");
    check_irq(1'b1);
    wait_beat(3, 200);
    cfg_reset_edges(8, 1'b1);
    reg_expect(ADDR_ERROR, 32'h0, '1, "(ERROR in the first cycle after cfg reset)");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after cfg reset)");
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "(CTRL after cfg reset)");
    check_mask(0, 16);
    wait_done(4);

    // core reset alone at its minimum length while idle, then a beat and an access in the first cycle
    core_reset_edges(8, 1'b1, 5);
    reg_read(ADDR_STATUS, data, 1'b1);
    if (data !== 32'h0000_0003)
      fail($sformatf("STATUS reads %08h in the first cycle after core reset", data));
    reg_expect(ADDR_CTRL, 32'h0, '1, "(CTRL after core reset)");
    reg_write(ADDR_CTRL, 32'h1);
    wait_done(5);

    // cfg reset alone at its minimum length while idle
    cfg_reset_edges(8, 1'b1);
    reg_read(ADDR_RU_CFG, data, 1'b1);
    if ((data & 32'hF7) !== applied_ru_cfg)
      fail($sformatf("RU_CFG reads %08h after cfg reset", data));

    // both together while idle
    fork
      core_reset_edges(8, 1'b1, 6);
      cfg_reset_edges(8, 1'b1);
    join
    error_unknown = CORE_RESET;
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    wait_done(6);
    clear_error();

    // cfg reset in each cycle of an access to a core register
    measure_access(ADDR_RU_CFG, length);
    $display("NOTE an access to RU_CFG takes %0d cfg_clk cycles; cfg reset swept over cycles 0 to %0d",
             length, length + 1);
    for (int at = 0; at <= length + 1; at++) begin
      old_value = applied_ru_cfg;
      new_value = old_value == 32'hF5 ? 32'h15 : 32'hF5;
      access_with_cfg_reset(1'b1, ADDR_RU_CFG, new_value, at, acked);
      reg_read(ADDR_RU_CFG, data, 1'b1);
      data &= 32'hF7;
      if (data !== old_value && data !== new_value)
        fail($sformatf("RU_CFG is %02h after a cancelled write of %02h over %02h", data, new_value,
                       old_value));
      applied_ru_cfg = data;
      access_with_cfg_reset(1'b0, ADDR_STATUS, '0, at, acked);
      reg_expect(ADDR_STATUS, 32'h3, 32'h3, "(STATUS after a cancelled read)");
      old_value = mask_shadow[at];
      access_with_cfg_reset(1'b1, ADDR_MASK + at, ~old_value, at, acked);
      reg_read(ADDR_MASK + at, data, 1'b1);
      if (data !== old_value && data !== ~old_value)
        fail($sformatf("mask word %0d is %08h after a cancelled write", at, data));
      reg_write(ADDR_MASK + at, old_value);
    end
    // an error event cut by either reset must not swallow the next one
    for (int at = 0; at <= length + 4; at++) begin
      access_with_cfg_reset(1'b1, ADDR_RU_CFG, 32'h06, at, acked);
      write_ru_cfg(32'h07);
      check_error($sformatf("event after a cfg reset in cycle %0d", at));
      clear_error();
    end
    for (int at = 0; at < 12; at++) begin
      fork
        write_ru_cfg(32'h06);
        begin
          cfg_wait(at / 2);
          #(at % 2 * 2.5);
          core_reset_edges(8, 1'b0);
        end
      join
      write_ru_cfg(32'h07);
      check_error($sformatf("event after a core reset at step %0d", at));
      clear_error();
    end

    if (applied_ru_cfg != sym_ru_cfg(7))
      write_ru_cfg(sym_ru_cfg(7));
    reg_write(ADDR_CTRL, 32'h1);

    // a mask write waiting behind a symbol is cancelled by cfg reset
    run_series(7, 7, 1'b0);
    wait_beat(7, 300);
    old_value = mask_shadow[40];
    access_with_cfg_reset(1'b1, ADDR_MASK + 40, ~old_value, 10, acked);
    if (acked)
      fail("a mask write was done while a symbol was in the input region");
    run_series(8, 9);
    check_mask(40, 1);
    clear_error();
    check_error("end of the reset test");
  endtask

  // both resets from random inputs, the core released lead cfg_clk cycles ahead of the register port
  task automatic both_resets(input int lead);
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_state();
    expected_error = '0;
    core_inputs_random = 1'b1;
    cfg_inputs_random = 1'b1;
    repeat (7 - lead) @(posedge cfg_clk);
    core_inputs_random = 1'b0;
    cfg_inputs_random = 1'b0;
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    #0.4;
    core_rst_n = 1'b1;
    if (lead > 0) begin
      repeat (lead) @(posedge cfg_clk);
      #0.4;
    end
    cfg_rst_n = 1'b1;
    error_unknown = CORE_RESET;
  endtask

  // counterexamples of the protocol models
  task automatic test_protocol();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    int length;
    int cycles;
    int waited;
    bit acked;
    power_on(16, 1'b0);
    full_rate = 1'b1;

    // bank meeting at full rate, back to back in two segments and in one
    run_series(0, 2);
    run_series(3, 5);

    // detector gap once the first words are written, decoder ready throughout
    det_hold_symbol = 6;
    det_hold_beat = 64;
    det_hold_cycles = 100;
    run_series(6, 6);
    if (det_hold_symbol >= 0)
      fail("bench: the detector gap never happened");

    // stale acknowledge: every access starts in the first cycle after the previous acknowledge fell
    reg_write(ADDR_IRQ_ENABLE, 32'h2A);
    reg_expect(ADDR_ID, ID_VALUE, '1, "(ID, back to back)", 1'b1);
    reg_expect(ADDR_RU_CFG, applied_ru_cfg, 32'hF7, "(RU_CFG, back to back)", 1'b1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2A, '1, "(IRQ_ENABLE, back to back)", 1'b1);
    reg_expect(ADDR_MASK + 5, mask_shadow[5], '1, "(mask word 5, back to back)", 1'b1);
    reg_expect(ADDR_CTRL, 32'h1, '1, "(CTRL, back to back)", 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h15, 1'b1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h15, '1, "(IRQ_ENABLE, back to back)", 1'b1);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "(STATUS, back to back)", 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 1'b1);

    // cfg reset while a mask write waits behind a symbol, then a mask write in the first cycle after release
    run_series(7, 7, 1'b0);
    wait_beat(7, 300);
    old_value = mask_shadow[40];
    access_with_cfg_reset(1'b1, ADDR_MASK + 40, ~old_value, 10, acked);
    if (acked)
      fail("a mask write was done while a symbol was in the input region");
    value = ~mask_shadow[41];
    reg_write(ADDR_MASK + 41, value, 1'b1);
    reg_expect(ADDR_MASK + 40, old_value, '1, "(mask word 40 after a cancelled write)");
    reg_expect(ADDR_MASK + 41, value, '1, "(mask word 41)");
    reg_write(ADDR_MASK + 41, ~value);
    wait_done(7);
    run_series(8, 8);
    check_error("after the cancelled mask write");

    // core reset a few cfg_clk cycles after a detector event, then a second event
    for (int delay = 0; delay < 4; delay++) begin
      det_raw_left = 1;
      waited = 0;
      while (det_raw_left > 0 && waited < WAIT_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
      if (det_raw_left > 0)
        fail("a beat without det_first was not taken");
      cfg_wait(delay);
      core_reset_edges(8, 1'b0);
      error_unknown = FIRST_LATE;
      write_ru_cfg(32'h06);
      check_error($sformatf("core reset %0d cfg_clk cycles after an event", delay));
      clear_error();
      reg_write(ADDR_CTRL, 32'h1);
    end

    // core reset in each core cycle of a write and of a read of a core register
    write_ru_cfg(32'h35);
    measure_access(ADDR_RU_CFG, length);
    cycles = int'(length * 5.0 / core_period) + 2;
    $display("NOTE core reset swept over %0d core_clk cycles of an access", cycles);
    for (int at = 0; at < cycles; at++) begin
      @(negedge cfg_clk);
      fork
        reg_write(ADDR_RU_CFG, 32'h35, 1'b1);
        begin
          core_wait(at);
          core_reset_edges(8, 1'b0);
        end
      join
      reg_read(ADDR_RU_CFG, data);
      data &= 32'hF7;
      if (data !== RU_CFG_RESET && data !== 32'h35)
        fail($sformatf("RU_CFG is %02h after a write cut by core reset in cycle %0d", data, at));
      if (data != 32'h35)
        write_ru_cfg(32'h35);
      @(negedge cfg_clk);
      fork
        reg_read(ADDR_RU_CFG, value, 1'b1);
        begin
          core_wait(at);
          core_reset_edges(8, 1'b0);
        end
      join
      value &= 32'hF7;
      if (value !== RU_CFG_RESET && value !== 32'h35)
        fail($sformatf("a read of RU_CFG cut by core reset in cycle %0d returns %02h", at, value));
      applied_ru_cfg = RU_CFG_RESET;
      check_error($sformatf("core reset in cycle %0d of an access", at));
      clear_error();
      check_error($sformatf("CORE_RESET set once for cycle %0d", at));
      write_ru_cfg(32'h35);
    end

    // power-on from random inputs, the core released one cfg_clk cycle ahead of the register port and with it
    for (int lead = 1; lead >= 0; lead--) begin
      both_resets(lead);
      reg_expect(ADDR_CTRL, 32'h0, '1, "(CTRL after both resets)", 1'b1);
      reg_expect(ADDR_RU_CFG, RU_CFG_RESET, '1, "(RU_CFG after both resets)");
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after both resets)");
      check_error($sformatf("both resets, core %0d cycles ahead", lead));
      check_mask(0, 256);
      clear_error();
    end
  endtask

  // Each reset alone at its minimum length from the start state, while the other domain has
  // not been reset yet. Odd seeds reset the core domain first and even seeds the cfg domain.
  task automatic test_poweron();
    logic [31:0] data;
    bit core_first;
    core_first = run_seed % 2 == 1;
    for (int w = 0; w < 256; w++)
      mask_known[w] = 1'b0;

    if (core_first) begin
      // core reset with the register port still in its start state, which may hold a request
      cfg_inputs_random = 1'b1;
      core_reset_edges(8, 1'b1, -1, 0.01);
      cfg_wait(10);
      cfg_inputs_random = 1'b0;
      cfg_req = 1'b0;
      cfg_wait(20);
      cfg_reset_edges(8, 1'b1);

      // requests of the start state may have written CTRL and RU_CFG, never with a value the map forbids
      reg_read(ADDR_STATUS, data, 1'b1);
      if (data !== 32'h0000_0003)
        fail($sformatf("STATUS reads %08h in the first cycle after cfg reset", data));
      reg_expect(ADDR_ID, ID_VALUE, '1, "(ID after both resets)");
      reg_read(ADDR_CTRL, data);
      if (data[31:1] !== '0)
        fail($sformatf("CTRL reads %08h", data));
      applied_enable = data[0];
      reg_read(ADDR_RU_CFG, data);
      if (!ru_cfg_valid(data) || (data & ~32'hF7) !== '0)
        fail($sformatf("RU_CFG reads %08h, not a supported value", data));
      applied_ru_cfg = data;
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after cfg reset)");
      check_error("after the cfg reset, core reset first");
    end else begin
      // cfg reset with the core domain still in its start state, then the core reset
      core_inputs_random = 1'b1;
      cfg_reset_edges(8, 1'b1, 0.01);
      cfg_wait(10);
      core_reset_edges(8, 1'b1);

      // the core domain may have raised any event before its reset
      reg_read(ADDR_STATUS, data, 1'b1);
      if (data !== 32'h0000_0003)
        fail($sformatf("STATUS reads %08h in the first cycle after core reset", data));
      reg_expect(ADDR_CTRL, 32'h0, '1, "(CTRL after core reset)");
      reg_expect(ADDR_RU_CFG, RU_CFG_RESET, '1, "(RU_CFG after core reset)");
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after cfg reset)");
      error_unknown = 32'h1F;
      check_error("after the core reset, cfg reset first");
      clear_error();
      check_error("cleared after both resets");
    end
    if (cfg_irq !== 1'b0)
      fail("cfg_irq set with IRQ_ENABLE 0");

    // the mask is not reset, so it is written whole before the first symbol
    reconfigure(0, sym_ru_cfg(0));
    run_series(0, 1);
    check_mask(0, 256);
    check_error("after the first symbols");
  endtask

  // decoder ready falling at every phase of the read schedule
  task automatic test_decstall();
    power_on(16, 1'b0);
    dec_pattern = 1'b1;
    run_series(0, symbol_count - 1);
    dec_pattern = 1'b0;
    $display("NOTE dec_ready fell %0d times", pattern_count / 2);
    check_error("after the decoder stalls");
  endtask

  // register map
  task automatic test_regs();
    logic [31:0] data;
    logic [9:0] unlisted [8] = '{10'h006, 10'h007, 10'h010, 10'h0FF, 10'h200, 10'h2AA, 10'h300, 10'h3FF};
    logic [31:0] valid [9] = '{32'h10, 32'h21, 32'h42, 32'h83, 32'h14, 32'h25, 32'h35, 32'hC5, 32'hF5};
    power_on(16, 1'b0);

    // reset values after a cfg reset alone, so that ERROR is known
    cfg_wait(30);
    cfg_reset_edges(8, 1'b0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "(ID)");
    reg_expect(ADDR_CTRL, 32'h0, '1, "(CTRL reset)");
    reg_expect(ADDR_RU_CFG, RU_CFG_RESET, '1, "(RU_CFG reset)");
    reg_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_0003, "(STATUS reset)");
    reg_expect(ADDR_ERROR, 32'h0, '1, "(ERROR reset)");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE reset)");
    if (cfg_irq !== 1'b0)
      fail("cfg_irq set after reset");

    // read and write
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "(CTRL)");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "(CTRL)");
    foreach (valid[i]) begin
      write_ru_cfg(valid[i]);
      reg_expect(ADDR_RU_CFG, valid[i], 32'hF7, "(RU_CFG)");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "(IRQ_ENABLE)");
    reg_write(ADDR_IRQ_ENABLE, 32'h2A);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2A, 32'h3F, "(IRQ_ENABLE)");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "(ID after a write)");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_0003, "(STATUS after a write)");
    reg_expect(ADDR_ERROR, 32'h0, '1, "(ERROR after the writes)");

    // every error source that needs no symbol, then RW1C one bit at a time
    write_ru_cfg(32'h06);
    core_reset_edges(8, 1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    det_raw_left = 2;
    core_wait(200);
    if (det_raw_left != 0)
      fail("beats without det_first were not taken");
    expected_error |= FIRST_LATE;
    check_error("three sources");
    for (int b = 0; b < 6; b++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << b);
      check_irq(expected_error[b]);
    end
    reg_write(ADDR_ERROR, 32'h0);
    check_error("after writing 0");
    reg_write(ADDR_ERROR, FIRST_LATE);
    expected_error &= ~FIRST_LATE;
    check_error("after clearing FIRST_LATE");
    reg_write(ADDR_IRQ_ENABLE, FIRST_LATE);
    check_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    check_irq(1'b1);
    clear_error();
    check_error("after clearing all");
    check_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // the whole mask, read back
    load_mask(0);
    check_mask(0, 256);

    // unlisted addresses read 0 and drop writes
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, '1, "(unlisted)");
    end
    reg_expect(ADDR_CTRL, 32'h1, '1, "(CTRL after unlisted writes)");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after unlisted writes)");
    check_error("after unlisted writes");
    check_mask(0, 256);

    // STATUS through one symbol
    run_series(0, 0, 1'b0);
    wait_beat(0, 100);
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "(STATUS during a symbol)");
    wait_done(0);
    cfg_wait(10);
    reg_expect(ADDR_STATUS, 32'h0001_0003, 32'hFFFF_0003, "(STATUS after a symbol)");
    check_error("after the symbol");
  endtask

  // test sequence
  initial begin
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      started[s] = 1'b0;
      output_done[s] = 1'b0;
      beats_taken[s] = 0;
    end
    #0;
    stall_state = prng_seed(32'h9E37_79B9 * run_seed);
    scan_in = draw();
    load_cases();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "rusizes": test_rusizes();
      "cfgchange": test_cfgchange();
      "framing": test_framing();
      "resets": test_resets();
      "decstall": test_decstall();
      "regs": test_regs();
      "protocol": test_protocol();
      "poweron": test_poweron();
      default: fail({"unknown test ", test_name});
    endcase
    if (symbols_started != symbols_out)
      fail($sformatf("%0d symbols started and %0d left", symbols_started, symbols_out));
    reg_expect(ADDR_STATUS, symbols_since_reset << 16, 32'hFFFF_0000, "(symbols sent)");
    finish_bench();
  end

endmodule
