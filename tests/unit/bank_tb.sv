module bank_tb
  import tdmap_pkg::*;
#(
  parameter int QUEUE_DEPTH = 26
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANE = 0;
  localparam int IN_FLIGHT = 8;
  localparam int PIPE = IN_FLIGHT - 1;
  localparam int READ_START_DELAY = 3;
  localparam int MAX_SYMBOLS = 1500;

  typedef enum int {STEADY, PAIRS, RANDOM} pattern_t;

  typedef struct {
    logic [2:0] ru;
    logic [3:0] seg_mask;
    logic [8:0] stride;
    logic       restart;
    pattern_t   pattern;
    int         read_stall;
    int         input_gap;
  } symbol_t;

  logic clk = 1'b0;
  logic rst_n;

  always #347 clk = !clk;

  // lane under test
  logic                 tone_valid;
  logic [TONE_BITS-1:0] tone_data;
  logic                 tone_last;
  logic                 bank_room;
  logic                 wr_sym_start;
  sym_cfg_t             wr_cfg;
  logic                 wr_done;
  logic                 rd_sym_start;
  sym_cfg_t             rd_cfg;
  logic                 rd_req;
  logic                 rd_valid;
  logic [WORD_BITS-1:0] rd_word;
  logic                 rd_single;
  logic                 rd_done;

  tdmap_bank #(.LANE(LANE), .QUEUE_DEPTH(QUEUE_DEPTH)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_last(tone_last),
    .bank_room(bank_room),
    .wr_sym_start(wr_sym_start),
    .wr_cfg(wr_cfg),
    .wr_done(wr_done),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_req(rd_req),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_single(rd_single),
    .rd_done(rd_done)
  );

  int errors;
  int done_writes;
  int done_reads;
  int peak;
  int room_stalls;
  int words_checked;
  int source_symbol;
  int peak_symbol;
  int symbol_stalls;
  int worst_stalls;

  // symbol program
  symbol_t program_list [MAX_SYMBOLS];
  int      symbols;
  string   test_name;
  int      seed;

  bit      launched [MAX_SYMBOLS];
  bit      written [MAX_SYMBOLS];
  bit      read_finished [MAX_SYMBOLS];
  int      active_order [MAX_SYMBOLS];
  int      actives;

  function automatic bit lane_active(int n);
    return program_list[n].seg_mask[LANE % SEGMENTS];
  endfunction

  function automatic int read_stride(int n);
    int modulus;
    modulus = int'(ru_words(program_list[n].ru)) - 1;
    return (int'(program_list[n].stride) * int'(ru_distance(program_list[n].ru))) % modulus;
  endfunction

  function automatic void add_symbol(logic [2:0] ru, logic [3:0] seg_mask, int start_stride, pattern_t pattern);
    symbol_t symbol;
    bit same;
    same = (symbols > 0) && (program_list[symbols - 1].ru == ru) && (program_list[symbols - 1].seg_mask == seg_mask);
    symbol.ru = ru;
    symbol.seg_mask = seg_mask;
    symbol.restart = !same || (start_stride > 0);
    if (symbol.restart) begin
      symbol.stride = (start_stride > 0) ? 9'(start_stride) : 9'd1;
    end else begin
      symbol.stride = 9'(read_stride(symbols - 1));
    end
    symbol.pattern = pattern;
    symbol.read_stall = 0;
    symbol.input_gap = 0;
    program_list[symbols] = symbol;
    symbols++;
  endfunction

  function automatic pattern_t any_pattern();
    return pattern_t'($urandom_range(2, 0));
  endfunction

  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // tone value of tone t of symbol n
  function automatic logic [TONE_BITS-1:0] tone_value(int n, int t);
    logic [63:0] x;
    x = 64'h9e3779b97f4a7c15 * 64'(n * 4096 + t + 1) + 64'(seed);
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x[TONE_BITS-1:0];
  endfunction

  // Data tones sit in one block of bins after bin 0, with a pilot-like hole every
  // 50 bins, so that input runs at the rate of a real symbol.
  function automatic bit data_bin(logic [2:0] ru, int bin);
    int first;
    int span;
    span = int'(ru_data_tones(ru)) + int'(ru_data_tones(ru)) / 49;
    first = (BINS - span) / 2;
    if (bin < first || bin >= first + span) begin
      return 1'b0;
    end
    return ((bin - first) % 50) != 49;
  endfunction

  // The source decides a launch on the bank_room of the cycle before, so a pipe of
  // PIPE stages lets exactly IN_FLIGHT tones arrive after bank_room falls.
  logic                 pipe_start [PIPE];
  sym_cfg_t             pipe_cfg [PIPE];
  logic                 pipe_valid [PIPE];
  logic [TONE_BITS-1:0] pipe_data [PIPE];
  logic                 pipe_last [PIPE];
  logic                 launch_start;
  sym_cfg_t             launch_cfg;
  logic                 launch_valid;
  logic [TONE_BITS-1:0] launch_data;
  logic                 launch_last;

  assign wr_sym_start = pipe_start[PIPE - 1];
  assign wr_cfg = pipe_cfg[PIPE - 1];
  assign tone_valid = pipe_valid[PIPE - 1];
  assign tone_data = pipe_data[PIPE - 1];
  assign tone_last = pipe_last[PIPE - 1];

  always_ff @(posedge clk) begin
    pipe_start[0] <= launch_start;
    pipe_cfg[0] <= launch_cfg;
    pipe_valid[0] <= launch_valid;
    pipe_data[0] <= launch_data;
    pipe_last[0] <= launch_last;
    for (int i = 1; i < PIPE; i++) begin
      pipe_start[i] <= pipe_start[i - 1];
      pipe_cfg[i] <= pipe_cfg[i - 1];
      pipe_valid[i] <= pipe_valid[i - 1];
      pipe_data[i] <= pipe_data[i - 1];
      pipe_last[i] <= pipe_last[i - 1];
    end
  end


  task automatic source();
    int tone;
    int bin;
    for (int n = 0; n < symbols; n++) begin
      // beat 0 waits for the symbol two back, or the last one after a change
      while (!((n < 2 || read_finished[n - 2]) && (!program_list[n].restart || n == 0 || read_finished[n - 1]))) begin
        @(posedge clk);
      end
      launch_start <= 1'b1;
      launch_cfg <= '{seg_mask: program_list[n].seg_mask, ru_size: program_list[n].ru, stride: program_list[n].stride};
      @(posedge clk);
      launch_start <= 1'b0;
      launched[n] = 1'b1;
      source_symbol = n;
      if (!lane_active(n)) begin
        continue;
      end
      tone = 0;
      bin = 1;
      symbol_stalls = 0;
      while (bin < BINS) begin
        if (program_list[n].input_gap > 0 && bin == 950) begin
          launch_valid <= 1'b0;
          repeat (program_list[n].input_gap) @(posedge clk);
        end
        if (bank_room) begin
          launch_valid <= data_bin(program_list[n].ru, bin);
          launch_data <= tone_value(n, tone);
          launch_last <= (tone == int'(ru_data_tones(program_list[n].ru)) - 1);
          if (data_bin(program_list[n].ru, bin)) begin
            tone++;
          end
          bin++;
        end else begin
          launch_valid <= 1'b0;
          room_stalls++;
          symbol_stalls++;
        end
        @(posedge clk);
      end
      launch_valid <= 1'b0;
      if (symbol_stalls > worst_stalls) begin
        worst_stalls = symbol_stalls;
      end
      if (tone != int'(ru_data_tones(program_list[n].ru))) begin
        $fatal(1, "bench: symbol %0d has %0d data bins", n, tone);
      end
    end
  endtask

  // sequencer and deparser on the read side, driven through registers like the design's
  int       read_symbol;
  int       read_index;
  logic     reset_request;
  logic     start_request;
  sym_cfg_t cfg_request;
  logic     read_request;

  always_ff @(posedge clk) begin
    rst_n <= !reset_request;
    rd_sym_start <= start_request;
    rd_cfg <= cfg_request;
    rd_req <= read_request;
  end

  task automatic reader();
    int words;
    int issued;
    int phase;
    bit want;
    for (int n = 0; n < symbols; n++) begin
      while (!((lane_active(n) ? written[n] : launched[n]) && (n == 0 || read_finished[n - 1]))) begin
        @(posedge clk);
      end
      repeat (READ_START_DELAY) @(posedge clk);
      start_request <= 1'b1;
      cfg_request <= '{seg_mask: program_list[n].seg_mask, ru_size: program_list[n].ru, stride: 9'(read_stride(n))};
      read_symbol = n;
      read_index = 0;
      @(posedge clk);
      start_request <= 1'b0;
      if (!lane_active(n)) begin
        read_finished[n] = 1'b1;
        continue;
      end
      repeat (program_list[n].read_stall) @(posedge clk);
      words = int'(ru_words(program_list[n].ru));
      issued = 0;
      phase = 0;
      while (issued < words) begin
        case (program_list[n].pattern)
          STEADY: want = (phase % 2) == 0;
          PAIRS: want = (phase % 4) < 2;
          default: want = $urandom_range(99, 0) < 60;
        endcase
        read_request <= want;
        if (want) begin
          issued++;
        end
        phase++;
        @(posedge clk);
      end
      read_request <= 1'b0;
      while (!read_finished[n]) begin
        @(posedge clk);
      end
    end
  endtask

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_done) begin
        written[active_order[done_writes]] = 1'b1;
        done_writes++;
      end
      if (rd_done) begin
        read_finished[active_order[done_reads]] = 1'b1;
        done_reads++;
      end
      if (int'(dut.occupancy) > peak) begin
        peak = int'(dut.occupancy);
        peak_symbol = source_symbol;
      end
      if (rd_valid) begin
        check_word(read_symbol, read_index);
        read_index++;
      end
    end
  end

  task automatic check_word(int n, int j);
    int distance;
    int columns;
    int word_columns;
    int row;
    int column;
    logic [WORD_BITS-1:0] expected;
    bit single;
    distance = int'(ru_distance(program_list[n].ru));
    columns = int'(ru_columns(program_list[n].ru));
    word_columns = int'(ru_word_columns(program_list[n].ru));
    row = j / word_columns;
    column = j % word_columns;
    single = (2 * column + 1 == columns);
    expected[TONE_BITS-1:0] = tone_value(n, 2 * column * distance + row);
    expected[WORD_BITS-1:TONE_BITS] = single ? '0 : tone_value(n, (2 * column + 1) * distance + row);
    words_checked++;
    if (rd_word !== expected || rd_single !== single) begin
      errors++;
      $error("symbol %0d word %0d (row %0d column %0d): read %h single %b, expected %h single %b",
             n, j, row, column, rd_word, rd_single, expected, single);
      if (errors >= 10) begin
        $fatal(1, "bench: too many errors");
      end
    end
  endtask

  // programs
  task automatic build_program();
    int only_ru;
    symbols = 0;
    if (test_name == "peak") begin
      // every stride of every RU size once, in chains of the stride update
      if (!$value$plusargs("ru=%d", only_ru)) begin
        only_ru = -1;
      end
      // RU996 runs twice, with the read pattern of four segments and of one
      for (int pass = 0; pass < 7; pass++) begin
        int ru;
        int modulus;
        bit seen [512];
        pattern_t pattern;
        ru = (pass < 6) ? pass : 5;
        pattern = (pass == 5) ? STEADY : PAIRS;
        if (only_ru >= 0 && ru != only_ru) begin
          continue;
        end
        modulus = int'(ru_words(3'(ru))) - 1;
        for (int s = 0; s < 512; s++) begin
          seen[s] = 1'b0;
        end
        for (int start = 1; start < modulus; start++) begin
          int stride;
          if (seen[start] || greatest_divisor(start, modulus) != 1) begin
            continue;
          end
          stride = start;
          add_symbol(3'(ru), 4'b0001, start, pattern);
          seen[stride] = 1'b1;
          forever begin
            stride = (stride * int'(ru_distance(3'(ru)))) % modulus;
            if (seen[stride]) begin
              break;
            end
            seen[stride] = 1'b1;
            add_symbol(3'(ru), 4'b0001, 0, pattern);
          end
          add_symbol(3'(ru), 4'b0001, 0, pattern);
        end
      end
    end else if (test_name == "stalls") begin
      for (int i = 0; i < 4; i++) begin
        add_symbol(RU996, 4'b0001, 0, i == 3 ? RANDOM : STEADY);
      end
      program_list[1].read_stall = 200;
      program_list[2].input_gap = 100;
      for (int i = 0; i < 3; i++) begin
        add_symbol(RU106, 4'b0001, 0, PAIRS);
      end
      program_list[symbols - 2].read_stall = 200;
    end else begin
      for (int i = 0; i < 4; i++) begin
        add_symbol(RU996, 4'b0001, 0, any_pattern());
      end
      add_symbol(RU996, 4'b0010, 0, STEADY);
      add_symbol(RU996, 4'b1111, 0, any_pattern());
      add_symbol(RU996, 4'b1111, 0, any_pattern());
      for (int i = 0; i < 4; i++) begin
        add_symbol(RU106, 4'b0001, 0, any_pattern());
      end
      for (int ru = 0; ru <= 5; ru++) begin
        for (int i = 0; i < 3; i++) begin
          add_symbol(3'(ru), 4'b0001, 0, any_pattern());
        end
      end
    end
    actives = 0;
    for (int n = 0; n < symbols; n++) begin
      if (lane_active(n)) begin
        active_order[actives] = n;
        actives++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_program();
    $display("bench: test %s, %0d symbols", test_name, symbols);

    launch_start = 1'b0;
    launch_cfg = '0;
    launch_valid = 1'b0;
    launch_data = '0;
    launch_last = 1'b0;
    reset_request = 1'b1;
    start_request = 1'b0;
    cfg_request = '0;
    read_request = 1'b0;
    errors = 0;
    done_writes = 0;
    done_reads = 0;
    peak = 0;
    room_stalls = 0;
    words_checked = 0;
    source_symbol = 0;
    peak_symbol = 0;
    worst_stalls = 0;

    repeat (4) @(posedge clk);
    reset_request <= 1'b0;
    repeat (2) @(posedge clk);

    fork
      source();
      reader();
    join

    repeat (4) @(posedge clk);
    $display("bench: %0d words checked, peak queue occupancy %0d of %0d, %0d cycles without room",
             words_checked, peak, QUEUE_DEPTH, room_stalls);
    $display("bench: at most %0d cycles without room in one symbol", worst_stalls);
    $display("bench: peak while writing symbol %0d (RU code %0d, write stride %0d, previous stride %0d)",
             peak_symbol, program_list[peak_symbol].ru, program_list[peak_symbol].stride,
             peak_symbol > 0 ? program_list[peak_symbol - 1].stride : 0);
    if (done_writes != actives || done_reads != actives) begin
      $error("bench: %0d symbols written and %0d read, expected %0d", done_writes, done_reads, actives);
      errors++;
    end
    if (test_name == "peak" && room_stalls != 0) begin
      $error("bench: bank_room fell with neither port stalling");
      errors++;
    end
    if (errors == 0) begin
      $display("BANK PASS");
    end else begin
      $display("BANK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (MAX_SYMBOLS * 4000) @(posedge clk);
    $fatal(1, "bench: watchdog, %0d symbols written and %0d read", done_writes, done_reads);
  end

endmodule
