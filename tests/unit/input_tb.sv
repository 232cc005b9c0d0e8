`timescale 1ns/1ps

module input_tb
  import tdmap_pkg::*;
#(
  parameter int TONE_LANES = 4
);

  localparam int UNITS = STREAMS * TONE_LANES;
  localparam int PHASES = (SEGMENTS + TONE_LANES - 1) / TONE_LANES;
  localparam int BANK_DEPTH = 12;
  localparam int BANK_ROOM = 8;

  typedef struct {
    logic                first;
    logic [DET_BITS-1:0] data;
  } beat_t;

  typedef struct {
    logic [TONE_BITS-1:0] data;
    logic                 last;
  } tone_t;

  // clocks and the input clock gate
  logic clk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_open;
  logic clk;
  logic rst_n = 1'b0;

  always #0.347 clk_free = ~clk_free;

  always @(clk_free or gate_enable) begin
    if (!clk_free) begin
      gate_open = gate_enable;
    end
  end

  assign clk = clk_free & gate_open;

  // device ports
  logic                                     det_valid = 1'b0;
  logic                                     det_first = 1'b0;
  logic [DET_BITS-1:0]                      det_data = '0;
  logic                                     det_ready;
  logic                                     det_valid_seen;
  logic                                     start_allow;
  logic                                     input_en_next;
  logic [LANES-1:0]                         room = '0;
  sym_cfg_t                                 next_cfg = '0;
  logic                                     sym_start;
  logic                                     err_first_early;
  logic                                     err_first_late;
  logic                                     beat_valid;
  logic                                     beat_start;
  logic                                     beat_zero;
  logic [9:0]                               beat_bin;
  logic [DET_BITS-1:0]                      beat_data;
  logic                                     input_quiet;
  logic                                     input_idle;
  logic                                     select_free;
  logic                                     beat_pop;
  logic                                     mask_req = 1'b0;
  logic                                     mask_we = 1'b0;
  logic [7:0]                               mask_addr = '0;
  logic [31:0]                              mask_wdata = '0;
  logic                                     mask_done;
  logic [31:0]                              mask_rdata;
  logic                                     sel_idle;
  logic                                     sym_in_done;
  logic                                     err_tone_count;
  logic                                     err_mask_code;
  logic [UNITS-1:0][TONE_BITS-1:0]          weight_llr;
  logic [UNITS-1:0][WEIGHT_BITS-1:0]        weight_factor;
  logic                                     weight_clear;
  logic [UNITS-1:0][TONE_BITS-1:0]          weight_result;
  logic [LANES-1:0]                         tone_valid;
  logic [LANES-1:0][TONE_BITS-1:0]          tone_data;
  logic [LANES-1:0]                         tone_last;

  tdmap_input #(.TONE_LANES(TONE_LANES)) u_input (
    .clk_free        (clk_free),
    .clk             (clk),
    .rst_n           (rst_n),
    .det_valid       (det_valid),
    .det_first       (det_first),
    .det_data        (det_data),
    .det_ready       (det_ready),
    .input_on        (gate_enable),
    .input_en_next   (input_en_next),
    .start_allow     (start_allow),
    .mask_req        (mask_req),
    .room            (room),
    .det_valid_seen  (det_valid_seen),
    .sym_start       (sym_start),
    .err_first_early (err_first_early),
    .err_first_late  (err_first_late),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_zero       (beat_zero),
    .beat_bin        (beat_bin),
    .beat_data       (beat_data),
    .input_quiet     (input_quiet),
    .input_idle      (input_idle),
    .select_free     (select_free),
    .beat_pop        (beat_pop)
  );

  tdmap_select #(.TONE_LANES(TONE_LANES)) u_select (
    .clk_free       (clk_free),
    .clk            (clk),
    .rst_n          (rst_n),
    .input_on       (gate_enable),
    .next_cfg       (next_cfg),
    .room           (room),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_zero      (beat_zero),
    .beat_bin       (beat_bin),
    .beat_data      (beat_data),
    .input_quiet    (input_quiet),
    .input_idle     (input_idle),
    .select_free    (select_free),
    .beat_pop       (beat_pop),
    .mask_req       (mask_req),
    .mask_we        (mask_we),
    .mask_addr      (mask_addr),
    .mask_wdata     (mask_wdata),
    .mask_done      (mask_done),
    .mask_rdata     (mask_rdata),
    .sel_idle       (sel_idle),
    .sym_in_done    (sym_in_done),
    .err_tone_count (err_tone_count),
    .err_mask_code  (err_mask_code),
    .weight_llr     (weight_llr),
    .weight_factor  (weight_factor),
    .weight_clear   (weight_clear),
    .weight_result  (weight_result),
    .tone_valid     (tone_valid),
    .tone_data      (tone_data),
    .tone_last      (tone_last)
  );

  for (genvar i = 0; i < UNITS; i++) begin : u_weight
    tdmap_weight u_unit (
      .clk       (clk),
      .llr_in    (weight_llr[i]),
      .weight_in (weight_factor[i]),
      .clear     (weight_clear),
      .llr_out   (weight_result[i])
    );
  end

  // sequencer stand-in
  // The gate closes at random even while work is pending, which the input
  // region must survive as a pause.
  int  gate_roll = 0;
  int  start_roll = 0;
  bit  enable = 1'b0;

  always @(posedge clk_free) begin
    gate_roll <= $urandom_range(99);
    start_roll <= $urandom_range(99);
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= input_en_next;
    end
  end

  assign input_en_next = (det_valid_seen | ~sel_idle | mask_req) ? (gate_roll < 90) : (gate_roll < 50);
  assign start_allow = enable & (start_roll >= 10);

  // reference model
  beat_t                send_queue[$];
  beat_t                taken_queue[$];
  tone_t                expected[LANES][$];
  sym_cfg_t             start_cfg[$];
  logic [8191:0]        start_words[$];
  logic [31:0]          mask_words[256];

  bit                   model_open = 1'b0;
  int                   model_index = 0;
  sym_cfg_t             model_cfg;
  logic [8191:0]        model_words;
  int                   model_tones = 0;
  int                   model_count[SEGMENTS];
  bit                   model_overflow = 1'b0;

  int expect_start = 0;
  int expect_done = 0;
  int expect_early = 0;
  int expect_late = 0;
  int expect_tone_count = 0;
  int expect_mask_code = 0;
  int seen_start = 0;
  int seen_done = 0;
  int seen_early = 0;
  int seen_late = 0;
  int seen_tone_count = 0;
  int seen_mask_code = 0;
  int seen_mask_done = 0;
  int seen_tones = 0;
  logic [31:0] seen_mask_rdata;
  int errors = 0;

  function automatic logic [TONE_BITS-1:0] weigh(logic [IN_TONE_BITS-1:0] tone);
    logic [TONE_BITS-1:0] result;
    int weight;
    weight = int'(tone[TONE_BITS +: WEIGHT_BITS]);
    for (int j = 0; j < LLRS_PER_TONE; j++) begin
      int llr;
      int value;
      llr = int'($signed(tone[LLR_BITS*j +: LLR_BITS]));
      value = (llr * weight + 16) >>> 5;
      if (value > 15) begin
        value = 15;
      end
      if (value < -15) begin
        value = -15;
      end
      result[LLR_BITS*j +: LLR_BITS] = value[LLR_BITS-1:0];
    end
    return result;
  endfunction

  task automatic model_bin(int bin, logic [DET_BITS-1:0] data, bit zero);
    for (int p = 0; p < PHASES; p++) begin
      bit reserved;
      reserved = 1'b0;
      for (int g = p * TONE_LANES; g < SEGMENTS && g < (p + 1) * TONE_LANES; g++) begin
        logic [1:0] code;
        code = model_words[32 * (bin / 4) + 2 * (4 * g + bin % 4) +: 2];
        if (model_cfg.seg_mask[g] && code == 2'd3) begin
          reserved = 1'b1;
        end
        if (model_cfg.seg_mask[g] && code == 2'd1) begin
          if (model_count[g] < model_tones) begin
            model_count[g]++;
            for (int s = 0; s < STREAMS; s++) begin
              tone_t tone;
              tone.data = zero ? '0 : weigh(data[IN_TONE_BITS * (SEGMENTS * s + g) +: IN_TONE_BITS]);
              tone.last = model_count[g] == model_tones;
              expected[SEGMENTS * s + g].push_back(tone);
            end
          end else begin
            model_overflow = 1'b1;
          end
        end
      end
      if (reserved) begin
        expect_mask_code++;
      end
    end
  endtask

  task automatic model_close();
    bit short;
    short = 1'b0;
    for (int g = 0; g < SEGMENTS; g++) begin
      while (model_cfg.seg_mask[g] && model_count[g] < model_tones) begin
        short = 1'b1;
        model_count[g]++;
        for (int s = 0; s < STREAMS; s++) begin
          tone_t tone;
          tone.data = '0;
          tone.last = model_count[g] == model_tones;
          expected[SEGMENTS * s + g].push_back(tone);
        end
      end
    end
    if (short || model_overflow) begin
      expect_tone_count++;
    end
    expect_done++;
    model_open = 1'b0;
    model_index = 0;
  endtask

  // A symbol takes the configuration and mask in force at its sym_start,
  // which the monitor records, so beat 0 waits here until that pulse.
  task automatic model_run();
    while (taken_queue.size() != 0) begin
      if (!model_open && !taken_queue[0].first) begin
        expect_late++;
        void'(taken_queue.pop_front());
      end else if (!model_open) begin
        if (start_cfg.size() == 0) begin
          break;
        end
        model_cfg = start_cfg.pop_front();
        model_words = start_words.pop_front();
        model_tones = int'(ru_data_tones(model_cfg.ru_size));
        model_overflow = 1'b0;
        for (int g = 0; g < SEGMENTS; g++) begin
          model_count[g] = 0;
        end
        expect_start++;
        model_open = 1'b1;
        model_bin(0, taken_queue[0].data, 1'b0);
        model_index = 1;
        void'(taken_queue.pop_front());
      end else if (taken_queue[0].first) begin
        expect_early++;
        for (int bin = model_index; bin < BINS; bin++) begin
          model_bin(bin, '0, 1'b1);
        end
        model_close();
      end else begin
        model_bin(model_index, taken_queue[0].data, 1'b0);
        model_index++;
        void'(taken_queue.pop_front());
        if (model_index == BINS) begin
          model_close();
        end
      end
    end
  endtask

  function automatic logic [8191:0] pack_words();
    logic [8191:0] words;
    for (int w = 0; w < 256; w++) begin
      words[32 * w +: 32] = mask_words[w];
    end
    return words;
  endfunction

  // A waiting mask access holds off beat 0. A beat 0 taken in the cycle that
  // mask_req rises gives sym_start three cycles later at most.
  int mask_wait = 0;

  always @(posedge clk_free) begin
    mask_wait <= mask_req ? mask_wait + 1 : 0;
    if (rst_n && sym_start && mask_wait > 3) begin
      $error("symbol started while a mask access waited %0d cycles", mask_wait);
      errors++;
    end
  end

  // monitor
  always @(posedge clk_free) begin
    if (rst_n) begin
      if (det_ready && !gate_enable) begin
        $error("det_ready high while the input clock is stopped");
        errors++;
      end
      if (sym_start) begin
        seen_start++;
        start_cfg.push_back(next_cfg);
        start_words.push_back(pack_words());
      end
      if (det_valid && det_ready) begin
        taken_queue.push_back(send_queue.pop_front());
      end
      model_run();
      for (int l = 0; l < LANES; l++) begin
        if (tone_valid[l]) begin
          seen_tones++;
          if (expected[l].size() == 0) begin
            $error("lane %0d: tone with none expected", l);
            errors++;
          end else begin
            tone_t tone;
            tone = expected[l].pop_front();
            if (tone_data[l] !== tone.data || tone_last[l] !== tone.last) begin
              $error("symbol %0d lane %0d: tone %h last %b, expected %h last %b", seen_done, l, tone_data[l], tone_last[l], tone.data, tone.last);
              errors++;
            end
          end
        end else if (tone_last[l]) begin
          $error("lane %0d: tone_last without tone_valid", l);
          errors++;
        end
      end
      if (sym_in_done) begin
        seen_done++;
      end
      if (err_first_early) begin
        seen_early++;
      end
      if (err_first_late) begin
        seen_late++;
      end
      if (err_tone_count) begin
        seen_tone_count++;
      end
      if (err_mask_code) begin
        seen_mask_code++;
      end
      if (mask_done) begin
        if (seen_start != seen_done) begin
          $error("mask access done with a symbol in the input region");
          errors++;
        end
        seen_mask_done++;
        seen_mask_rdata = mask_rdata;
        if (mask_we) begin
          mask_words[mask_addr] = mask_wdata;
        end
      end
    end else if (det_ready) begin
      $error("det_ready high in reset");
      errors++;
    end
  end

  // banks stand-in
  int bank_fill[LANES];
  int drain_percent = 95;

  always @(posedge clk_free) begin
    for (int l = 0; l < LANES; l++) begin
      int fill;
      fill = bank_fill[l] + int'(tone_valid[l]);
      if (fill > 0 && $urandom_range(99) < drain_percent) begin
        fill--;
      end
      if (fill > BANK_DEPTH) begin
        $error("lane %0d: bank overflow", l);
        errors++;
      end
      bank_fill[l] = fill;
      room[l] <= BANK_DEPTH - fill >= BANK_ROOM;
    end
  end

  // detector
  int valid_percent = 100;

  always @(negedge clk_free) begin
    if (send_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
      det_valid = 1'b1;
      det_first = send_queue[0].first;
      det_data = send_queue[0].data;
    end else begin
      det_valid = 1'b0;
      det_first = 1'(($urandom_range(99)) < 50);
      for (int i = 0; i < DET_BITS; i += 32) begin
        det_data[i +: 32] = $urandom();
      end
    end
  end

  function automatic logic [DET_BITS-1:0] random_beat();
    logic [DET_BITS-1:0] data;
    for (int i = 0; i < DET_BITS; i += 32) begin
      data[i +: 32] = $urandom();
    end
    return data;
  endfunction

  task automatic send_beats(int count, bit first);
    for (int k = 0; k < count; k++) begin
      beat_t beat;
      beat.first = first && k == 0;
      beat.data = random_beat();
      send_queue.push_back(beat);
    end
  endtask

  task automatic send_symbol();
    send_beats(BINS, 1'b1);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0) begin
      @(posedge clk_free);
    end
  endtask

  task automatic wait_drained();
    bit busy;
    wait_sent();
    busy = 1'b1;
    while (busy) begin
      repeat (8) @(posedge clk_free);
      busy = !sel_idle || taken_queue.size() != 0 || model_open;
      for (int l = 0; l < LANES; l++) begin
        busy = busy || expected[l].size() != 0;
      end
    end
  endtask

  task automatic mask_access(bit write, int address, logic [31:0] data);
    int done;
    done = seen_mask_done;
    @(negedge clk_free);
    mask_req = 1'b1;
    mask_we = write;
    mask_addr = 8'(address);
    mask_wdata = data;
    while (seen_mask_done == done) begin
      @(posedge clk_free);
    end
    @(negedge clk_free);
    mask_req = 1'b0;
    mask_wdata = $urandom();
  endtask

  task automatic check_read(int address);
    mask_access(1'b0, address, '0);
    if (seen_mask_rdata !== mask_words[address]) begin
      $error("mask word %0d read %h, expected %h", address, seen_mask_rdata, mask_words[address]);
      errors++;
    end
  endtask

  // Every active segment gets N_SD data bins plus delta, some pilots and
  // optionally one reserved code; inactive segments get random codes.
  task automatic write_mask(sym_cfg_t cfg, int delta, bit reserved);
    logic [1:0] codes[SEGMENTS][BINS];
    int tones;
    tones = int'(ru_data_tones(cfg.ru_size));
    for (int g = 0; g < SEGMENTS; g++) begin
      int order[BINS];
      for (int k = 0; k < BINS; k++) begin
        order[k] = k;
      end
      for (int k = BINS - 1; k > 0; k--) begin
        int other;
        int swap;
        other = $urandom_range(k);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < BINS; k++) begin
        if (!cfg.seg_mask[g]) begin
          codes[g][order[k]] = 2'($urandom_range(3));
        end else if (k < tones + delta) begin
          codes[g][order[k]] = 2'd1;
        end else if (k < tones + delta + 16) begin
          codes[g][order[k]] = 2'd2;
        end else if (reserved && k == tones + delta + 16) begin
          codes[g][order[k]] = 2'd3;
        end else begin
          codes[g][order[k]] = 2'd0;
        end
      end
    end
    for (int w = 0; w < 256; w++) begin
      logic [31:0] word;
      for (int g = 0; g < SEGMENTS; g++) begin
        for (int k = 0; k < 4; k++) begin
          word[2 * (4 * g + k) +: 2] = codes[g][4 * w + k];
        end
      end
      mask_access(1'b1, w, word);
    end
  endtask

  // software order: clear enable, wait for input idle, rewrite, enable
  task automatic configure(logic [3:0] seg_mask, logic [2:0] ru_size, int delta, bit reserved);
    sym_cfg_t cfg;
    cfg = '0;
    cfg.seg_mask = seg_mask;
    cfg.ru_size = ru_size;
    enable = 1'b0;
    wait_drained();
    write_mask(cfg, delta, reserved);
    for (int i = 0; i < 4; i++) begin
      check_read($urandom_range(255));
    end
    next_cfg = cfg;
    enable = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int l = 0; l < LANES; l++) begin
      bank_fill[l] = 0;
    end
    repeat (10) @(posedge clk_free);
    @(negedge clk_free);
    rst_n = 1'b1;

    // two segments, back to back, with detector gaps and bank stalls
    configure(4'b0011, RU996, 0, 1'b0);
    valid_percent = 85;
    send_symbol();
    send_symbol();
    wait_sent();
    drain_percent = 40;
    send_symbol();
    wait_drained();
    drain_percent = 95;

    // framing: stray beats, early det_first at a random beat and at beat 1
    send_beats(3, 1'b0);
    send_symbol();
    send_beats(1 + $urandom_range(900), 1'b1);
    send_symbol();
    send_beats(1, 1'b1);
    send_symbol();
    wait_drained();

    // one segment, fewer data bins than N_SD and a reserved code
    configure(4'b0100, RU242, -30, 1'b1);
    drain_percent = 40;
    send_symbol();
    send_beats(200, 1'b1);
    send_symbol();
    wait_drained();
    drain_percent = 95;

    // more data bins than N_SD, and mask reads racing beat 0
    configure(4'b1000, RU52, 7, 1'b0);
    for (int i = 0; i < 8; i++) begin
      fork
        send_symbol();
        begin
          repeat (i % 3) @(posedge clk_free);
          check_read($urandom_range(255));
        end
      join
      wait_drained();
    end

    // same RU, other segments
    configure(4'b0001, RU996, 0, 1'b0);
    send_symbol();
    wait_drained();
    configure(4'b1111, RU996, 0, 1'b0);
    valid_percent = 100;
    send_symbol();

    // mask accesses issued while a symbol is in the input region
    repeat (300) @(posedge clk_free);
    check_read(17);
    send_symbol();
    repeat (300) @(posedge clk_free);
    mask_access(1'b1, 3, $urandom());
    send_symbol();
    wait_drained();

    if (seen_start != expect_start || seen_done != expect_done) begin
      $error("symbols: started %0d done %0d, expected %0d and %0d", seen_start, seen_done, expect_start, expect_done);
      errors++;
    end
    if (seen_early != expect_early || seen_late != expect_late) begin
      $error("framing: early %0d late %0d, expected %0d and %0d", seen_early, seen_late, expect_early, expect_late);
      errors++;
    end
    if (seen_tone_count != expect_tone_count || seen_mask_code != expect_mask_code) begin
      $error("errors: tone count %0d mask code %0d, expected %0d and %0d", seen_tone_count, seen_mask_code, expect_tone_count, expect_mask_code);
      errors++;
    end
    $display("lanes %0d: %0d symbols, %0d tones, early %0d, late %0d, tone count %0d, mask code %0d",
             TONE_LANES, seen_start, seen_tones, seen_early, seen_late, seen_tone_count, seen_mask_code);
    if (errors == 0 && expect_start > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
