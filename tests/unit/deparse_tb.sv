module deparse_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import tdmap_pkg::*;

  localparam int PERIOD_PS = 694;
  localparam int MAX_SYMBOLS = 32;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef enum int {ALWAYS, RANDOM, SPARSE, BURSTS} ready_t;

  typedef struct {
    logic [2:0] ru;
    logic [3:0] seg_mask;
    ready_t     ready;
    int         start_gap;
  } symbol_t;

  logic clk = 1'b0;
  logic rst_n;

  logic                            rd_sym_start;
  sym_cfg_t                        rd_cfg;
  logic [LANES-1:0]                rd_req;
  logic [LANES-1:0]                rd_valid;
  logic [LANES-1:0][WORD_BITS-1:0] rd_word;
  logic [LANES-1:0]                rd_single;

  logic                beat_valid;
  logic [DEC_BITS-1:0] beat_data;
  logic                beat_first;
  logic                beat_last;
  logic                beat_half;
  logic                beat_taken;
  logic                port_stall;
  logic                xbar_busy;

  logic                dec_valid;
  logic                dec_ready;
  logic [DEC_BITS-1:0] dec_data;
  logic                dec_first;
  logic                dec_last;
  logic                dec_half;
  logic                out_empty;
  logic                out_sym_done;

  always #(PERIOD_PS / 2) clk = !clk;

  tdmap_deparse u_deparse (
    .clk(clk),
    .rst_n(rst_n),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_req(rd_req),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_single(rd_single),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_half(beat_half),
    .beat_taken(beat_taken),
    .port_stall(port_stall),
    .xbar_busy(xbar_busy)
  );

  tdmap_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_half(beat_half),
    .beat_taken(beat_taken),
    .port_stall(port_stall),
    .xbar_busy(xbar_busy),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_half(dec_half),
    .out_empty(out_empty),
    .out_sym_done(out_sym_done)
  );

  // symbol list
  symbol_t symbols [MAX_SYMBOLS];
  int      symbol_count;

  function automatic void add(input logic [2:0] ru, input logic [3:0] seg_mask, input ready_t ready,
                              input int start_gap);
    symbols[symbol_count].ru = ru;
    symbols[symbol_count].seg_mask = seg_mask;
    symbols[symbol_count].ready = ready;
    symbols[symbol_count].start_gap = start_gap;
    symbol_count++;
  endfunction

  function automatic int active_segments(input logic [3:0] seg_mask);
    return int'(seg_mask[0]) + int'(seg_mask[1]) + int'(seg_mask[2]) + int'(seg_mask[3]);
  endfunction

  function automatic int nth_segment(input logic [3:0] seg_mask, input int index);
    int seen;
    seen = 0;
    for (int g = 0; g < SEGMENTS; g++) begin
      if (seg_mask[g]) begin
        if (seen == index) begin
          return g;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int symbol_beats(input int symbol);
    int tones;
    tones = active_segments(symbols[symbol].seg_mask) * int'(ru_data_tones(symbols[symbol].ru));
    return (tones + 3) / 4;
  endfunction

  // LLR j of codeword tone k, stream s, segment g, in a given symbol
  function automatic logic [LLR_BITS-1:0] tone_llr(input int symbol, input int s, input int g, input int k,
                                                   input int j);
    int unsigned h;
    h = 32'h9E37_79B9 * (symbol + 1) ^ 32'h85EB_CA6B * (s * 4 + g + 1) ^ 32'hC2B2_AE35 * (k + 1) ^ 32'h27D4_EB2F * (j + 7);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[LLR_BITS-1:0];
  endfunction

  function automatic logic [TONE_BITS-1:0] tone(input int symbol, input int s, input int g, input int k);
    logic [TONE_BITS-1:0] value;
    for (int j = 0; j < LLRS_PER_TONE; j++) begin
      value[LLR_BITS*j +: LLR_BITS] = tone_llr(symbol, s, g, k, j);
    end
    return value;
  endfunction

  // expected beat from the order of the decoder beat
  function automatic logic [DEC_BITS-1:0] expected_beat(input int symbol, input int beat);
    logic [DEC_BITS-1:0] value;
    int segments;
    int tones;
    segments = active_segments(symbols[symbol].seg_mask);
    tones = int'(ru_data_tones(symbols[symbol].ru));
    for (int p = 0; p < DEC_LLRS; p++) begin
      int n;
      int s;
      int m;
      int g;
      int segment_block;
      int k;
      int j;
      n = 16 * beat + p / 6;
      s = n % 2;
      m = n / 2;
      g = nth_segment(symbols[symbol].seg_mask, m % segments);
      segment_block = m / segments;
      k = segment_block / 2;
      j = 6 * (segment_block % 2) + p % 6;
      value[LLR_BITS*p +: LLR_BITS] = k < tones ? tone_llr(symbol, s, g, k, j) : '0;
    end
    return value;
  endfunction

  // bank model: words in codeword order, answered two cycles after the read
  int read_symbol [LANES];
  int read_word [LANES];
  logic [LANES-1:0]                stage_valid;
  logic [LANES-1:0][WORD_BITS-1:0] stage_word;
  logic [LANES-1:0]                stage_single;
  int reads_total;
  int burst [LANES];
  int burst_max;
  int errors;
  int cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      rd_valid <= '0;
      rd_single <= '0;
      for (int l = 0; l < LANES; l++) begin
        read_symbol[l] = -1;
        burst[l] = 0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (rd_req[l]) begin
          int symbol;
          int columns;
          int word_columns;
          int row;
          int column;
          int s;
          int g;
          symbol = read_symbol[l];
          s = l / SEGMENTS;
          g = l % SEGMENTS;
          if (symbol < 0 || !symbols[symbol].seg_mask[g]) begin
            $error("read on lane %0d outside an active symbol", l);
            errors++;
          end else if (read_word[l] >= int'(ru_words(symbols[symbol].ru))) begin
            $error("lane %0d read past the last word of symbol %0d", l, symbol);
            errors++;
          end else begin
            columns = int'(ru_columns(symbols[symbol].ru));
            word_columns = int'(ru_word_columns(symbols[symbol].ru));
            row = read_word[l] / word_columns;
            column = 2 * (read_word[l] % word_columns);
            stage_word[l][TONE_BITS-1:0] <= tone(symbol, s, g, row * columns + column);
            if (column + 1 < columns) begin
              stage_word[l][WORD_BITS-1:TONE_BITS] <= tone(symbol, s, g, row * columns + column + 1);
              stage_single[l] <= 1'b0;
            end else begin
              stage_word[l][WORD_BITS-1:TONE_BITS] <= 'x;
              stage_single[l] <= 1'b1;
            end
            read_word[l]++;
            reads_total++;
          end
          burst[l]++;
          if (burst[l] > burst_max) begin
            burst_max = burst[l];
          end
        end else begin
          burst[l] = 0;
        end
      end
      stage_valid <= rd_req;
      rd_valid <= stage_valid;
      rd_word <= stage_word;
      rd_single <= stage_single & stage_valid;
    end
  end

  // sequencer model: a symbol's reads start once the previous one's reads are all issued
  int started;
  int start_wait;

  function automatic logic reads_finished(input int symbol);
    for (int l = 0; l < LANES; l++) begin
      if (symbols[symbol].seg_mask[l % SEGMENTS] && read_word[l] < int'(ru_words(symbols[symbol].ru))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_sym_start <= 1'b0;
      started = 0;
      start_wait = 0;
    end else begin
      rd_sym_start <= 1'b0;
      if (started < symbol_count && (started == 0 || reads_finished(started - 1))) begin
        if (start_wait < symbols[started].start_gap) begin
          start_wait++;
        end else begin
          rd_sym_start <= 1'b1;
          rd_cfg.seg_mask <= symbols[started].seg_mask;
          rd_cfg.ru_size <= symbols[started].ru;
          rd_cfg.stride <= 9'd1;
          for (int l = 0; l < LANES; l++) begin
            if (symbols[started].seg_mask[l % SEGMENTS]) begin
              read_symbol[l] = started;
              read_word[l] = 0;
            end
          end
          started++;
          start_wait = 0;
        end
      end
    end
  end

  // decoder model
  int out_symbol;
  int out_beat;
  int done_count;
  int stall_run;

  always @(posedge clk) begin
    ready_t mode;
    mode = symbols[out_symbol < symbol_count ? out_symbol : symbol_count - 1].ready;
    case (mode)
      ALWAYS: dec_ready <= 1'b1;
      RANDOM: dec_ready <= $urandom_range(1, 0) == 1;
      SPARSE: dec_ready <= $urandom_range(3, 0) == 0;
      default: begin
        if (stall_run > 0) begin
          stall_run--;
          dec_ready <= 1'b0;
        end else begin
          dec_ready <= 1'b1;
          if ($urandom_range(40, 0) == 0) begin
            stall_run = $urandom_range(60, 1);
          end
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (!dec_valid && (dec_data != '0 || dec_first || dec_last || dec_half)) begin
        $error("decoder outputs not zero while dec_valid is 0");
        errors++;
      end
      if (out_sym_done) begin
        $display("deparse_tb: symbol %0d (RU_SIZE %0d, SEG_MASK %b) done at cycle %0d", done_count,
                 symbols[done_count].ru, symbols[done_count].seg_mask, cycles);
        done_count++;
      end
      if (dec_valid && dec_ready) begin
        if (out_symbol >= symbol_count) begin
          $error("beat after the last symbol");
          errors++;
        end else begin
          logic [DEC_BITS-1:0] want;
          int beats;
          int bad;
          beats = symbol_beats(out_symbol);
          want = expected_beat(out_symbol, out_beat);
          bad = 0;
          for (int p = 0; p < DEC_LLRS; p++) begin
            if (dec_data[LLR_BITS*p +: LLR_BITS] !== want[LLR_BITS*p +: LLR_BITS]) begin
              if (bad < 4) begin
                $error("symbol %0d beat %0d LLR %0d: got %0d, want %0d", out_symbol, out_beat, p,
                       dec_data[LLR_BITS*p +: LLR_BITS], want[LLR_BITS*p +: LLR_BITS]);
              end
              bad++;
            end
          end
          if (dec_first !== (out_beat == 0) || dec_last !== (out_beat == beats - 1)
              || dec_half !== (out_beat == beats - 1
                               && active_segments(symbols[out_symbol].seg_mask)
                                  * int'(ru_data_tones(symbols[out_symbol].ru)) % 4 != 0)) begin
            $error("symbol %0d beat %0d: first %0b last %0b half %0b", out_symbol, out_beat, dec_first,
                   dec_last, dec_half);
            bad++;
          end
          if (bad != 0) begin
            errors++;
          end
          if (out_beat == beats - 1) begin
            out_symbol++;
            out_beat = 0;
          end else begin
            out_beat++;
          end
        end
      end
    end
  end

  // test sequence
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    symbol_count = 0;
    errors = 0;
    reads_total = 0;
    burst_max = 0;
    out_symbol = 0;
    out_beat = 0;
    done_count = 0;
    stall_run = 0;

    add(RU996, 4'b1111, ALWAYS, 0);
    add(RU996, 4'b1111, ALWAYS, 0);
    add(RU996, 4'b0011, ALWAYS, 2);
    add(RU996, 4'b1100, RANDOM, 0);
    add(RU996, 4'b0001, ALWAYS, 1);
    add(RU996, 4'b0100, SPARSE, 0);
    add(RU106, 4'b0100, ALWAYS, 0);
    add(RU106, 4'b0001, RANDOM, 0);
    add(RU242, 4'b1000, ALWAYS, 3);
    add(RU242, 4'b0010, BURSTS, 0);
    add(RU26, 4'b0001, RANDOM, 0);
    add(RU52, 4'b0010, ALWAYS, 0);
    add(RU484, 4'b0100, BURSTS, 0);
    add(RU996, 4'b1111, BURSTS, 0);
    add(RU996, 4'b1111, RANDOM, 0);
    add(RU996, 4'b0001, ALWAYS, 0);
    add(RU996, 4'b1111, ALWAYS, 0);
    add(RU996, 4'b0100, ALWAYS, 0);
    add(RU996, 4'b0011, BURSTS, 0);
    add(RU484, 4'b0001, ALWAYS, 0);

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    cycles = 0;
    while (done_count < symbol_count && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);

    if (cycles >= WATCHDOG_CYCLES) begin
      $error("watchdog: %0d of %0d symbols done", done_count, symbol_count);
      errors++;
    end
    if (out_symbol != symbol_count) begin
      $error("%0d of %0d symbols left the port", out_symbol, symbol_count);
      errors++;
    end
    if (!out_empty) begin
      $error("out_empty is 0 after the last symbol");
      errors++;
    end
    $display("deparse_tb: %0d symbols, %0d reads, %0d cycles, longest read burst %0d", symbol_count,
             reads_total, cycles, burst_max);
    if (errors != 0) begin
      $fatal(1, "deparse_tb: FAIL, %0d errors", errors);
    end
    $display("deparse_tb: PASS");
    $finish;
  end

endmodule
