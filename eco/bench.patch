--- a/tb/tdmap_tb.sv
+++ b/tb/tdmap_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
   localparam logic [9:0] ADDR_MASK = 10'h100;
-  localparam logic [31:0] ID_VALUE = 32'h7D4A0104;
+  localparam logic [31:0] ID_VALUE = 32'h7D4A0114;
   localparam logic [31:0] RU_CFG_RESET = 32'h000000F5;
 
   // error bits
@@ -31,6 +31,18 @@
   localparam logic [31:0] MASK_CODE = 32'h08;
   localparam logic [31:0] CFG_INVALID = 32'h10;
   localparam logic [31:0] CORE_RESET = 32'h20;
+  localparam logic [31:0] SATURATION = 32'h40;
+  localparam logic [31:0] ERROR_BITS = 32'h7F;
+
+  // data shapes of the bench's own symbols
+  localparam int SHAPE_NONE = 0;
+  localparam int SHAPE_EDGES = 1;
+  localparam int SHAPE_ONE_CLIP = 2;
+  localparam int SHAPE_SWEEP = 3;
+  localparam int SHAPE_GAP = 4;
+  localparam int GAP_FIRST = 300;
+  localparam int GAP_END = 760;
+  localparam int SWEEP_POINTS = 96;
 
   // pins
   logic core_clk = 1'b0;
@@ -257,6 +269,8 @@
   int symbol_base [MAX_SYMBOLS];
   int mask_count = 0;
   int symbol_count = 0;
+  int case_end = 0;
+  int tone_number [MAX_MASKS][4][1024];
 
   task automatic load_cases();
     int pointer;
@@ -285,10 +299,361 @@
       fail("case file larger than the bench's tables");
       finish_bench();
     end
+    case_end = pointer;
     for (int s = 0; s < symbol_count; s++)
       beats_needed[s] = last_tone_beats(s);
+
+    // data tone number of every bin, counted per segment
+    for (int m = 0; m < mask_count; m++)
+      for (int g = 0; g < 4; g++) begin
+        tone_number[m][g][0] = 0;
+        for (int k = 1; k < 1024; k++)
+          tone_number[m][g][k] = tone_number[m][g][k - 1] + (mask_code_of(m, g, k - 1) == 2'd1 ? 1 : 0);
+      end
+
+    // The bench's own symbols follow those of the file. The case files predate SATURATION,
+    // so the bench models every symbol for it, and builds the decoder beats of its own.
+    own_first = symbol_count;
+    if (test_name == "regs")
+      plan_regs_symbols();
+    if (test_name == "resets")
+      plan_resets_symbols();
+    if (test_name == "framing")
+      plan_framing_symbols();
+    for (int s = 0; s < symbol_count; s++) begin
+      model_record(s, s >= own_first);
+      beats_needed[s] = last_tone_beats(s);
+    end
+
+    // the model against the case file, on an unshaped copy of one of its symbols
+    if (model_copy >= 0)
+      for (int w = 5; w < record_words(sym_ru_cfg(model_source)); w++)
+        if (cases[symbol_base[model_copy] + w] !== cases[symbol_base[model_source] + w]) begin
+          fail($sformatf("bench: its model of symbol %0d differs from the case file in word %0d", model_source, w));
+          break;
+        end
   endtask
 
+  function automatic logic [1:0] mask_code_of(input int mask, input int g, input int k);
+    return cases[mask_base[mask] + k / 4][2 * (4 * g + k % 4) +: 2];
+  endfunction
+
+  function automatic int tone_distance(input logic [2:0] ru_size);
+    case (ru_size)
+      3'd0: return 1;
+      3'd1: return 3;
+      3'd2: return 6;
+      3'd3: return 9;
+      3'd4: return 12;
+      default: return 20;
+    endcase
+  endfunction
+
+  // data tone number of a kept tone, -1 for a dropped one
+  function automatic int kept_tone(input int s, input int g, input int k);
+    logic [31:0] ru_cfg;
+    int mask;
+    ru_cfg = sym_ru_cfg(s);
+    mask = sym_mask(s);
+    if (!ru_cfg[4 + g] || mask_code_of(mask, g, k) != 2'd1)
+      return -1;
+    if (tone_number[mask][g][k] >= data_tones(ru_cfg[2:0]))
+      return -1;
+    return tone_number[mask][g][k];
+  endfunction
+
+  // shaped symbols
+  int record_shape [MAX_SYMBOLS];
+  int clip_lane [MAX_SYMBOLS];
+  int clip_tone [MAX_SYMBOLS];
+  int clip_llr [MAX_SYMBOLS];
+  bit clip_negative [MAX_SYMBOLS];
+  int sweep_at [1024];
+  int sweep_bin [SWEEP_POINTS];
+  bit sweep_kept [SWEEP_POINTS];
+
+  function automatic logic [59:0] same_llrs(input logic [4:0] value);
+    logic [59:0] llrs;
+    for (int j = 0; j < 12; j++)
+      llrs[5 * j +: 5] = value;
+    return llrs;
+  endfunction
+
+  // LLR j clips from the products nearest the limit (8 x 62 = 496, -10 x 50 = -500), and the
+  // other LLRs, limited to -8 to 7, stay inside it
+  function automatic logic [65:0] clip_one(input logic [65:0] tone, input int j, input bit negative);
+    logic [59:0] llrs;
+    for (int i = 0; i < 12; i++)
+      llrs[5 * i +: 5] = {tone[5 * i + 3], tone[5 * i +: 4]};
+    llrs[5 * j +: 5] = negative ? 5'h16 : 5'h08;
+    return {negative ? 6'd50 : 6'd62, llrs};
+  endfunction
+
+  // Every weight below 32 keeps a 5-bit LLR inside -15 to 15, so a shaped symbol clips only
+  // where its shape puts a clip.
+  function automatic logic [527:0] shape_beat(input int s, input int k, input logic [527:0] beat);
+    int shape;
+    int t;
+    int point;
+    logic [65:0] tone;
+    shape = record_shape[s];
+    if (shape == SHAPE_NONE || (shape == SHAPE_GAP && (k < GAP_FIRST || k >= GAP_END)))
+      return beat;
+    for (int lane = 0; lane < 8; lane++) begin
+      tone = beat[66 * lane +: 66];
+      t = kept_tone(s, lane % 4, k);
+      tone[65] = 1'b0;
+
+      // exactly 15 or -15 in kept tones (495, -496 and -495 before rounding), clips in the others
+      if (shape == SHAPE_EDGES) begin
+        if (t < 0)
+          tone = {6'd63, same_llrs(5'h10)};
+        else
+          case (t % 4)
+            0: tone = {6'd33, same_llrs(5'h0F)};
+            1: tone = {6'd31, same_llrs(5'h10)};
+            2: tone = {6'd62, {6{5'h07, 5'h18}}};
+            default: tone = {6'd33, same_llrs(5'h11)};
+          endcase
+      end
+
+      if (shape == SHAPE_ONE_CLIP && lane == clip_lane[s] && t == clip_tone[s])
+        tone = clip_one(tone, clip_llr[s], clip_negative[s]);
+      point = sweep_at[k];
+      if (shape == SHAPE_SWEEP && point >= 0 && lane == point % 8)
+        tone = clip_one(tone, point / 8, (point + point / 8) % 2 == 1);
+      beat[66 * lane +: 66] = tone;
+    end
+    return beat;
+  endfunction
+
+  // One clip point every ten bins, each in the next lane, and in the next LLR after every
+  // eight. A point takes the first kept tone of its window.
+  function automatic void plan_sweep(input int s);
+    for (int k = 0; k < 1024; k++)
+      sweep_at[k] = -1;
+    for (int i = 0; i < SWEEP_POINTS; i++) begin
+      sweep_bin[i] = 10 * i + 4;
+      sweep_kept[i] = 1'b0;
+      for (int k = 10 * i + 8; k >= 10 * i + 4; k--)
+        if (kept_tone(s, i % 4, k) >= 0) begin
+          sweep_bin[i] = k;
+          sweep_kept[i] = 1'b1;
+        end
+      sweep_at[sweep_bin[i]] = i;
+    end
+  endfunction
+
+  // bench model of a symbol: errors, SATURATION and, with build set, its decoder beats
+  logic signed [4:0] tone_llr [2][4][980][12];
+  bit sat_clip [MAX_SYMBOLS];
+
+  function automatic void model_record(input int s, input bit build);
+    logic [31:0] ru_cfg;
+    logic [31:0] errors;
+    logic [31:0] state;
+    logic [527:0] beat;
+    logic [65:0] tone;
+    logic [479:0] data;
+    int active [4];
+    int segments;
+    int n_sd;
+    int distance;
+    int columns;
+    int count;
+    int t;
+    int product;
+    int value;
+    int blocks;
+    int beats;
+    int base;
+    int n;
+    int stream;
+    int g;
+    int block;
+    int k;
+    bit full;
+    bit half;
+
+    ru_cfg = sym_ru_cfg(s);
+    n_sd = data_tones(ru_cfg[2:0]);
+    distance = tone_distance(ru_cfg[2:0]);
+    columns = n_sd / distance;
+    segments = 0;
+    for (int a = 0; a < 4; a++)
+      if (ru_cfg[4 + a]) begin
+        active[segments] = a;
+        segments++;
+      end
+
+    // errors of the mask and the framing
+    errors = '0;
+    if (sym_beats_in(s) < 1024)
+      errors |= FIRST_EARLY;
+    if (sym_stray(s) > 0)
+      errors |= FIRST_LATE;
+    for (int a = 0; a < segments; a++) begin
+      count = 0;
+      for (k = 0; k < 1024; k++) begin
+        if (mask_code_of(sym_mask(s), active[a], k) == 2'd1)
+          count++;
+        if (mask_code_of(sym_mask(s), active[a], k) == 2'd3)
+          errors |= MASK_CODE;
+      end
+      if (count != n_sd)
+        errors |= TONE_COUNT;
+    end
+
+    // selection and weighting; tones not sent stay 0
+    if (build)
+      for (stream = 0; stream < 2; stream++)
+        for (int a = 0; a < segments; a++)
+          for (t = 0; t < n_sd; t++)
+            for (int j = 0; j < 12; j++)
+              tone_llr[stream][active[a]][t][j] = '0;
+    sat_clip[s] = 1'b0;
+    state = prng_seed(sym_seed(s));
+    for (k = 0; k < sym_beats_in(s); k++) begin
+      {state, beat} = make_beat(state);
+      beat = shape_beat(s, k, beat);
+      for (int a = 0; a < segments; a++) begin
+        g = active[a];
+        t = kept_tone(s, g, k);
+        if (t < 0)
+          continue;
+        for (stream = 0; stream < 2; stream++) begin
+          tone = beat[66 * (4 * stream + g) +: 66];
+          for (int j = 0; j < 12; j++) begin
+            product = int'($signed(tone[5 * j +: 5])) * int'(tone[65:60]) + 16;
+            value = product >>> 5;
+            if (value > 15 || value < -15)
+              sat_clip[s] = 1'b1;
+            if (build)
+              tone_llr[stream][g][t][j] = 5'(value > 15 ? 15 : (value < -15 ? -15 : value));
+          end
+        end
+      end
+    end
+    if (!build)
+      return;
+
+    // tone demapping, both deparsers and packing, as in the case files
+    blocks = 4 * segments * n_sd;
+    beats = (blocks + 15) / 16;
+    half = blocks % 16 != 0;
+    full = beats <= 64;
+    base = symbol_base[s];
+    cases[base + 5] = errors;
+    cases[base + 6] = beats;
+    cases[base + 7] = {30'd0, full, half};
+    for (int b = 0; b < beats; b++) begin
+      data = '0;
+      for (int i = 0; i < 16 && 16 * b + i < blocks; i++) begin
+        n = 16 * b + i;
+        stream = n % 2;
+        g = active[n / 2 % segments];
+        block = n / 2 / segments;
+        t = distance * (block / 2 % columns) + block / 2 / columns;
+        for (int j = 0; j < 6; j++)
+          data[5 * (6 * i + j) +: 5] = tone_llr[stream][g][t][6 * (block % 2) + j];
+      end
+      if (full)
+        for (int w = 0; w < 15; w++)
+          cases[base + 8 + 15 * b + w] = data[32 * w +: 32];
+      else
+        cases[base + 8 + b] = beat_crc(data);
+    end
+  endfunction
+
+  function automatic int record_words(input logic [31:0] ru_cfg);
+    int beats;
+    beats = ($countones(ru_cfg[7:4]) * data_tones(ru_cfg[2:0]) + 3) / 4;
+    return 8 + (beats <= 64 ? 15 * beats : beats);
+  endfunction
+
+  // a symbol of the bench's own, of 1,024 beats with no stray ones
+  int own_first = 0;
+  int model_copy = -1;
+  int model_source = 0;
+
+  function automatic int new_record(input logic [31:0] ru_cfg, input int mask, input logic [31:0] seed,
+                                    input int shape);
+    int s;
+    s = symbol_count;
+    if (s >= MAX_SYMBOLS || case_end + record_words(ru_cfg) > CASE_WORDS) begin
+      fail("bench: no room for another symbol");
+      return 0;
+    end
+    symbol_base[s] = case_end;
+    case_end += record_words(ru_cfg);
+    cases[symbol_base[s]] = ru_cfg;
+    cases[symbol_base[s] + 1] = mask;
+    cases[symbol_base[s] + 2] = seed;
+    cases[symbol_base[s] + 3] = 1024;
+    cases[symbol_base[s] + 4] = 0;
+    record_shape[s] = shape;
+    symbol_count++;
+    return s;
+  endfunction
+
+  function automatic int one_clip(input logic [31:0] ru_cfg, input logic [31:0] seed, input int lane,
+                                  input int tone, input int llr, input bit negative);
+    int s;
+    s = new_record(ru_cfg, 0, seed, SHAPE_ONE_CLIP);
+    clip_lane[s] = lane;
+    clip_tone[s] = tone;
+    clip_llr[s] = llr;
+    clip_negative[s] = negative;
+    return s;
+  endfunction
+
+  // symbols of the regs run, on its mask 0 (every segment 996 tones)
+  int edges_symbol;
+  int positive_symbol;
+  int negative_symbol;
+  int sweep_symbol;
+  int gap_symbol;
+  int once_symbol;
+  int held_symbol;
+
+  function automatic void plan_regs_symbols();
+    model_copy = new_record(sym_ru_cfg(0), sym_mask(0), sym_seed(0), SHAPE_NONE);
+    edges_symbol = new_record(32'h10, 0, 32'h5A7E_0001, SHAPE_EDGES);
+    positive_symbol = one_clip(32'h10, 32'h5A7E_0002, 4, 23, 11, 1'b0);
+    negative_symbol = one_clip(32'h10, 32'h5A7E_0003, 0, 0, 0, 1'b1);
+    sweep_symbol = new_record(32'hF5, 0, 32'h5A7E_0004, SHAPE_SWEEP);
+    plan_sweep(sweep_symbol);
+    gap_symbol = new_record(sym_ru_cfg(0), 0, sym_seed(0), SHAPE_GAP);
+    once_symbol = one_clip(32'hF5, 32'h5A7E_0006, 6, 300, 7, 1'b0);
+    held_symbol = new_record(32'hF5, 0, 32'h5A7E_0009, SHAPE_EDGES);
+  endfunction
+
+  // symbols of the resets run, all 4x996 on its mask 0
+  int cut_cfg_symbol;
+  int cut_core_symbol;
+  int cut_clear_symbol;
+  int after_symbol;
+
+  function automatic void plan_resets_symbols();
+    model_copy = new_record(sym_ru_cfg(0), sym_mask(0), sym_seed(0), SHAPE_NONE);
+    cut_cfg_symbol = new_record(sym_ru_cfg(0), 0, sym_seed(0), SHAPE_GAP);
+    cut_core_symbol = new_record(sym_ru_cfg(1), 0, sym_seed(1), SHAPE_NONE);
+    cut_clear_symbol = new_record(sym_ru_cfg(2), 0, sym_seed(2), SHAPE_NONE);
+    after_symbol = one_clip(32'hF5, 32'h5A7E_0005, 7, 500, 5, 1'b1);
+  endfunction
+
+  // symbols of the framing run: mask 1 gives segment 0 ten data tones too few and segment 1
+  // 512, so the block appends fill tones while every dropped bin clips
+  int fill_few_symbol;
+  int fill_many_symbol;
+
+  function automatic void plan_framing_symbols();
+    model_source = 5;
+    model_copy = new_record(sym_ru_cfg(5), sym_mask(5), sym_seed(5), SHAPE_NONE);
+    fill_few_symbol = new_record(32'h15, 1, 32'h5A7E_0007, SHAPE_EDGES);
+    fill_many_symbol = new_record(32'h25, 1, 32'h5A7E_0008, SHAPE_EDGES);
+  endfunction
+
   function automatic int data_tones(input logic [2:0] ru_size);
     case (ru_size)
       3'd0: return 24;
@@ -382,6 +747,12 @@
   logic [31:0] expected_error = '0;
   logic [31:0] error_unknown = '0;
 
+  // A symbol's clips set SATURATION from its start, so the bit is expected once the symbol has
+  // left, and is free while it is in the block or after a clear or a reset cut it.
+  bit sat_required [MAX_SYMBOLS];
+  bit lost [MAX_SYMBOLS];
+  bit sat_unknown = 1'b0;
+
   // access in flight
   bit cfg_busy = 1'b0;
   logic [9:0] busy_addr;
@@ -397,6 +768,7 @@
   bit core_unknown = 1'b1;
   bit cfg_unknown = 1'b1;
   bit det_quiet = 1'b0;
+  bit det_pause = 1'b0;
 
   // detector driver
   int det_queue [$];
@@ -416,6 +788,11 @@
   int det_hold_count = 0;
   longint det_start_after = 0;
   longint det_last_cycle = 0;
+  int timed_symbol = -1;
+  int timed_beat = -1;
+  longint timed_cfg_cycle = 0;
+  realtime timed_time = 0;
+  realtime timed_cfg_rise = 0;
 
   // symbol progress, by record
   bit started [MAX_SYMBOLS];
@@ -455,6 +832,10 @@
   bit idle_reported = 1'b0;
 
   task automatic core_reset_state();
+    sat_cut();
+    for (int s = 0; s < symbol_count; s++)
+      if (started[s] && !output_done[s])
+        lost[s] = 1'b1;
     det_queue.delete();
     det_symbol = -1;
     det_raw_left = 0;
@@ -516,6 +897,8 @@
       done_cycle[symbol] = core_cycle;
       done_time[symbol] = $realtime;
       expected_error |= sym_errors(symbol);
+      if (sat_required[symbol])
+        expected_error |= SATURATION;
       symbols_out++;
       symbols_since_reset++;
       expect_symbol = -1;
@@ -540,6 +923,7 @@
                      symbol, sym_ru_cfg(symbol)));
     previous_cfg = sym_ru_cfg(symbol);
     started[symbol] = 1'b1;
+    sat_required[symbol] = sat_clip[symbol];
     start_time[symbol] = $realtime;
     symbols_started++;
     expect_queue.push_back(symbol);
@@ -560,6 +944,11 @@
     if (det_stray_left > 0) begin
       det_stray_left--;
     end else begin
+      if (det_symbol == timed_symbol && det_beat == timed_beat) begin
+        timed_time = $realtime;
+        timed_cfg_cycle = cfg_cycle;
+        timed_cfg_rise = cfg_rise_time;
+      end
       if (det_beat == 0)
         symbol_started(det_symbol);
       det_beat++;
@@ -580,6 +969,7 @@
       det_current_first = 1'b0;
     end else begin
       {det_state, det_current} = make_beat(det_state);
+      det_current = shape_beat(det_symbol, det_beat, det_current);
       det_current_first = det_beat == 0;
     end
   endtask
@@ -599,6 +989,7 @@
           det_current_first = 1'b0;
         end else begin
           {det_state, det_current} = make_beat(det_state);
+          det_current = shape_beat(det_symbol, 0, det_current);
           det_current_first = 1'b1;
         end
       end
@@ -609,7 +1000,7 @@
       det_current_first = 1'b0;
     end
     offer = (det_symbol >= 0 || det_raw_active) && det_hold_count == 0
-            && !det_stalled();
+            && !det_pause && !det_stalled();
     if (det_hold_count > 0)
       det_hold_count--;
     if (core_inputs_random) begin
@@ -671,14 +1062,16 @@
         && det_stray_left == 0 && det_beat > 0 && !room_may_fall(det_symbol))
       fail($sformatf("det_ready 0 at beat %0d of symbol %0d with both ports at full rate", det_beat, det_symbol));
 
-    // the input gate closes between symbols, and det_ready falls with it
+    // The input gate closes between symbols, and det_ready falls with it. Only cycles with
+    // det_ready 1 count, because fill tones can keep the block busy with det_ready 0 for
+    // hundreds of cycles after beat 1023.
     if (det_valid === 1'b1 || det_symbol >= 0 || !cfg_rst_n || cfg_unknown || (cfg_busy && busy_addr[9:8] == 2'b01))
       det_idle_cycles = 0;
-    else
+    else if (det_ready === 1'b1)
       det_idle_cycles++;
     if (det_idle_cycles > IDLE_READY_LIMIT && det_ready === 1'b1 && !idle_reported) begin
       idle_reported = 1'b1;
-      fail($sformatf("det_ready 1 after det_valid has been 0 for %0d cycles", IDLE_READY_LIMIT));
+      fail($sformatf("det_ready 1 in %0d cycles with det_valid 0", IDLE_READY_LIMIT));
     end
   endtask
 
@@ -753,6 +1146,19 @@
       fail("cfg_ack or cfg_irq unknown");
   end
 
+  // cfg_clk edges, for latencies counted in cycles
+  longint cfg_cycle = 0;
+  realtime cfg_rise_time = 0;
+  longint irq_rise_cycle = 0;
+
+  always @(posedge cfg_clk) begin
+    cfg_cycle++;
+    cfg_rise_time = $realtime;
+  end
+
+  always @(posedge cfg_irq)
+    irq_rise_cycle = cfg_cycle;
+
   task automatic cfg_acked(input bit we, input logic [9:0] addr, input logic [31:0] wdata);
     if (!we) return;
     if (addr == ADDR_CTRL)
@@ -946,16 +1352,54 @@
       wait_done(last);
   endtask
 
+  // A clipping symbol in the block may raise its events at any time. A symbol of 26 tones on a
+  // mask of 996 leaves the decoder port long before its last beat is taken.
+  function automatic bit sat_in_flight();
+    for (int s = 0; s < symbol_count; s++)
+      if (started[s] && !lost[s] && sat_clip[s] && (!output_done[s] || beats_taken[s] < sym_beats_in(s)))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic [31:0] sat_free();
+    return sat_unknown || sat_in_flight() ? ~SATURATION : '1;
+  endfunction
+
+  // a clear or a reset meets the clips of the symbols in the block
+  function automatic void sat_cut();
+    for (int s = 0; s < symbol_count; s++)
+      if (started[s] && !lost[s] && sat_clip[s] && (!output_done[s] || beats_taken[s] < sym_beats_in(s))) begin
+        sat_required[s] = 1'b0;
+        sat_unknown = 1'b1;
+      end
+  endfunction
+
   task automatic check_error(input string where);
+    logic [31:0] data;
+    logic [31:0] mask;
     cfg_wait(12);
-    reg_expect(ADDR_ERROR, expected_error, 32'h3F & ~error_unknown,
-               {"(ERROR ", where, ")"});
+    reg_read(ADDR_ERROR, data);
+
+    // the mask is taken after the read, so that a symbol started meanwhile counts
+    mask = ERROR_BITS & ~error_unknown & sat_free();
+    if ((data & mask) !== (expected_error & mask))
+      fail($sformatf("register %03h (ERROR %s) reads %08h, expected %08h under mask %08h", ADDR_ERROR, where,
+                     data, expected_error, mask));
+  endtask
+
+  task automatic sat_expect(input bit expected, input string where);
+    logic [31:0] data;
+    reg_read(ADDR_ERROR, data);
+    if (data[6] !== expected)
+      fail($sformatf("ERROR[6] is %b %s, expected %b", data[6], where, expected));
   endtask
 
   task automatic clear_error();
-    reg_write(ADDR_ERROR, 32'h3F);
+    reg_write(ADDR_ERROR, ERROR_BITS);
     expected_error = '0;
     error_unknown = '0;
+    sat_unknown = 1'b0;
+    sat_cut();
   endtask
 
   // resets are asserted between edges and released right after the last rising edge they must
@@ -987,6 +1431,7 @@
     cfg_rst_n = 1'b0;
     expected_error = '0;
     error_unknown = '0;
+    sat_cut();
     cfg_inputs_random = random_inputs;
     repeat (edges - 1) @(posedge cfg_clk);
     cfg_inputs_random = 1'b0;
@@ -1179,6 +1624,18 @@
     run_series(8, 8);
     check_error("clean symbol");
     check_irq(1'b0);
+
+    // fill tones behind dropped bins that all clip
+    if (sat_clip[fill_few_symbol] || sat_clip[fill_many_symbol])
+      fail("bench: a fill symbol clips in a kept tone");
+    clear_error();
+    run_series(fill_few_symbol, fill_few_symbol);
+    check_error("after ten fill tones");
+    sat_expect(1'b0, "after ten fill tones behind clipping dropped bins");
+    run_series(fill_many_symbol, fill_many_symbol);
+    check_error("after 512 fill tones");
+    sat_expect(1'b0, "after 512 fill tones behind clipping dropped bins");
+    check_irq(1'b0);
   endtask
 
   task automatic check_irq(input bit expected);
@@ -1277,7 +1734,7 @@
     check_irq(1'b1);
     wait_beat(3, 200);
     cfg_reset_edges(8, 1'b1);
-    reg_expect(ADDR_ERROR, 32'h0, '1, "(ERROR in the first cycle after cfg reset)");
+    reg_expect(ADDR_ERROR, 32'h0, sat_free(), "(ERROR in the first cycle after cfg reset)");
     reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after cfg reset)");
     reg_expect(ADDR_CTRL, 32'h1, 32'h1, "(CTRL after cfg reset)");
     check_mask(0, 16);
@@ -1352,6 +1809,8 @@
       clear_error();
     end
 
+    request_in_cfg_reset();
+
     if (applied_ru_cfg != sym_ru_cfg(7))
       write_ru_cfg(sym_ru_cfg(7));
     reg_write(ADDR_CTRL, 32'h1);
@@ -1367,6 +1826,99 @@
     check_mask(40, 1);
     clear_error();
     check_error("end of the reset test");
+    saturation_resets();
+  endtask
+
+  // A read of STATUS raised in each cycle of a cfg reset is dropped or carried out, and raises
+  // no event. The access before it is an invalid RU_CFG write, whose event has landed, so
+  // ERROR must read 0 after release.
+  task automatic request_in_cfg_reset();
+    for (int at = 0; at < 7; at++) begin
+      write_ru_cfg(32'h06);
+      check_error("invalid RU_CFG before a request in cfg reset");
+      fork
+        cfg_reset_edges(8, 1'b0);
+        begin
+          wait (cfg_rst_n === 1'b0);
+          repeat (at) @(negedge cfg_clk);
+          cfg_req = 1'b1;
+          cfg_we = 1'b0;
+          cfg_addr = ADDR_STATUS;
+        end
+      join
+      check_error($sformatf("after a STATUS request raised in cycle %0d of a cfg reset", at));
+    end
+  endtask
+
+  // each reset alone in the middle of clips, and an access in the first cycle after it
+  task automatic saturation_resets();
+    logic [31:0] data;
+    int cut_cfg;
+    int cut_core;
+    int cut_clear;
+    int after;
+    cut_cfg = cut_cfg_symbol;
+    cut_core = cut_core_symbol;
+    cut_clear = cut_clear_symbol;
+    after = after_symbol;
+    if (!sat_clip[cut_cfg] || !sat_clip[cut_core] || !sat_clip[cut_clear] || !sat_clip[after])
+      fail("bench: a shaped symbol does not clip as planned");
+    if (applied_ru_cfg != 32'hF5)
+      write_ru_cfg(32'hF5);
+
+    // cfg reset at beat 150 of clips in every cycle, IRQ_ENABLE written in the first cycle after it;
+    // clips raised while the reset was low are set after release
+    run_series(cut_cfg, cut_cfg, 1'b0);
+    wait_beat(cut_cfg, 150);
+    cfg_reset_edges(8, 1'b1);
+    reg_write(ADDR_IRQ_ENABLE, SATURATION, 1'b1);
+    reg_expect(ADDR_IRQ_ENABLE, SATURATION, '1, "(IRQ_ENABLE written in the first cycle after cfg reset)");
+    wait_beat(cut_cfg, GAP_FIRST + 100);
+    sat_expect(1'b1, "after clips during and after a cfg reset");
+    check_irq(1'b1);
+    reg_write(ADDR_ERROR, SATURATION);
+    sat_expect(1'b0, "after a write of 1 in a gap of the clips");
+    check_irq(1'b0);
+    if (beats_taken[cut_cfg] >= GAP_END)
+      fail("bench: the gap of the clips ended before it was checked");
+    wait_done(cut_cfg);
+    sat_expect(1'b1, "after the clips came back");
+    clear_error();
+    check_error("before the core reset");
+
+    // core reset at beat 150 of clips in every cycle, ERROR read in the first cycle after it
+    run_series(cut_core, cut_core, 1'b0);
+    wait_beat(cut_core, 150);
+    check_irq(1'b1);
+    core_reset_edges(8, 1'b1);
+    reg_read(ADDR_ERROR, data, 1'b1);
+    if (data[6] !== 1'b1)
+      fail($sformatf("ERROR reads %08h in the first cycle after a core reset, SATURATION lost", data));
+    if (cfg_irq !== 1'b1)
+      fail("cfg_irq fell with a core reset");
+    check_error("after a core reset in the middle of clips");
+    clear_error();
+    check_error("no clip left after the core reset");
+    check_irq(1'b0);
+
+    // a write of 1 and a core reset right after it, both in the middle of clips
+    reg_write(ADDR_CTRL, 32'h1);
+    run_series(cut_clear, cut_clear, 1'b0);
+    wait_beat(cut_clear, 150);
+    reg_write(ADDR_ERROR, SATURATION);
+    core_reset_edges(8, 1'b0, -1, 0.0);
+    reg_read(ADDR_ERROR, data, 1'b1);
+    check_error("after a write of 1 and a core reset in the middle of clips");
+    clear_error();
+    check_error("no clip left after the write and the core reset");
+
+    // the event path works after both
+    reg_write(ADDR_CTRL, 32'h1);
+    run_series(after, after);
+    check_error("one clip after the resets");
+    check_irq(1'b1);
+    clear_error();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
   endtask
 
   // both resets from random inputs, the core released lead cfg_clk cycles ahead of the register port
@@ -1376,6 +1928,7 @@
     cfg_rst_n = 1'b0;
     core_reset_state();
     expected_error = '0;
+    sat_cut();
     core_inputs_random = 1'b1;
     cfg_inputs_random = 1'b1;
     repeat (7 - lead) @(posedge cfg_clk);
@@ -1424,8 +1977,8 @@
     reg_expect(ADDR_IRQ_ENABLE, 32'h2A, '1, "(IRQ_ENABLE, back to back)", 1'b1);
     reg_expect(ADDR_MASK + 5, mask_shadow[5], '1, "(mask word 5, back to back)", 1'b1);
     reg_expect(ADDR_CTRL, 32'h1, '1, "(CTRL, back to back)", 1'b1);
-    reg_write(ADDR_IRQ_ENABLE, 32'h15, 1'b1);
-    reg_expect(ADDR_IRQ_ENABLE, 32'h15, '1, "(IRQ_ENABLE, back to back)", 1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h55, 1'b1);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h55, '1, "(IRQ_ENABLE, back to back)", 1'b1);
     reg_expect(ADDR_STATUS, 32'h3, 32'h3, "(STATUS, back to back)", 1'b1);
     reg_write(ADDR_IRQ_ENABLE, 32'h0, 1'b1);
 
@@ -1562,7 +2115,7 @@
       reg_expect(ADDR_CTRL, 32'h0, '1, "(CTRL after core reset)");
       reg_expect(ADDR_RU_CFG, RU_CFG_RESET, '1, "(RU_CFG after core reset)");
       reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "(IRQ_ENABLE after cfg reset)");
-      error_unknown = 32'h1F;
+      error_unknown = 32'h1F | SATURATION;
       check_error("after the core reset, cfg reset first");
       clear_error();
       check_error("cleared after both resets");
@@ -1615,10 +2168,12 @@
       write_ru_cfg(valid[i]);
       reg_expect(ADDR_RU_CFG, valid[i], 32'hF7, "(RU_CFG)");
     end
-    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
-    reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "(IRQ_ENABLE)");
+    reg_write(ADDR_IRQ_ENABLE, 32'h7F);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h7F, ERROR_BITS, "(IRQ_ENABLE)");
     reg_write(ADDR_IRQ_ENABLE, 32'h2A);
-    reg_expect(ADDR_IRQ_ENABLE, 32'h2A, 32'h3F, "(IRQ_ENABLE)");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h2A, ERROR_BITS, "(IRQ_ENABLE)");
+    reg_write(ADDR_IRQ_ENABLE, 32'h55);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h55, ERROR_BITS, "(IRQ_ENABLE)");
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
     reg_write(ADDR_ID, 32'h0);
     reg_expect(ADDR_ID, ID_VALUE, '1, "(ID after a write)");
@@ -1636,7 +2191,7 @@
       fail("beats without det_first were not taken");
     expected_error |= FIRST_LATE;
     check_error("three sources");
-    for (int b = 0; b < 6; b++) begin
+    for (int b = 0; b < 7; b++) begin
       reg_write(ADDR_IRQ_ENABLE, 32'h1 << b);
       check_irq(expected_error[b]);
     end
@@ -1676,6 +2231,189 @@
     cfg_wait(10);
     reg_expect(ADDR_STATUS, 32'h0001_0003, 32'hFFFF_0003, "(STATUS after a symbol)");
     check_error("after the symbol");
+    test_saturation();
+  endtask
+
+  // Latency of a clip to cfg_irq, in cfg_clk edges after the beat that carries it. The request
+  // rises within 8 core_clk cycles, the bit is set at the fourth edge that sees it, and cfg_irq
+  // follows at the next edge. The fifth edge that the interface allows for a synchronizer that
+  // resolves late never occurs in simulation, so it is not allowed here.
+  int latency_low = 99;
+  int latency_high = 0;
+  realtime phase_low = 5.0;
+  realtime phase_high = 0.0;
+
+  task automatic check_clip_latency(input string where);
+    int seen;
+    int request_edges;
+    seen = int'(irq_rise_cycle - timed_cfg_cycle);
+    request_edges = $rtoi((timed_time + 8 * core_period - timed_cfg_rise) / 5.0);
+    if (timed_time == 0 || irq_rise_cycle <= timed_cfg_cycle)
+      fail($sformatf("no cfg_irq after the beat of %s", where));
+    else if (seen < 5 || seen > request_edges + 5)
+      fail($sformatf("cfg_irq rose %0d cfg_clk edges after the beat of %s, %0.3f ns after an edge; allowed 5 to %0d",
+                     seen, where, timed_time - timed_cfg_rise, request_edges + 5));
+    if (seen < latency_low)
+      latency_low = seen;
+    if (seen > latency_high)
+      latency_high = seen;
+    if (timed_time - timed_cfg_rise < phase_low)
+      phase_low = timed_time - timed_cfg_rise;
+    if (timed_time - timed_cfg_rise > phase_high)
+      phase_high = timed_time - timed_cfg_rise;
+  endtask
+
+  // SATURATION and its enable, with the bench's own symbols on mask 0
+  task automatic test_saturation();
+    logic [31:0] data;
+    int edges;
+    int positive;
+    int negative;
+    int sweep;
+    int gap;
+    int once;
+    int held;
+    int waited;
+    edges = edges_symbol;
+    positive = positive_symbol;
+    negative = negative_symbol;
+    sweep = sweep_symbol;
+    gap = gap_symbol;
+    once = once_symbol;
+    held = held_symbol;
+    if (sat_clip[edges] || sat_clip[held] || !sat_clip[positive] || !sat_clip[negative] || !sat_clip[sweep]
+        || !sat_clip[gap] || !sat_clip[once])
+      fail("bench: a shaped symbol does not clip as planned");
+
+    // bit 6 of both registers with no event
+    clear_error();
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_IRQ_ENABLE, ERROR_BITS, ERROR_BITS, "(IRQ_ENABLE, all ones)");
+    check_irq(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, SATURATION);
+    reg_expect(ADDR_IRQ_ENABLE, SATURATION, ERROR_BITS, "(IRQ_ENABLE[6] alone)");
+    reg_write(ADDR_ERROR, SATURATION);
+    check_error("after a write of 1 to a clear SATURATION");
+    check_irq(1'b0);
+
+    // exactly +15 and -15 in every kept tone, and clips in every dropped one
+    run_series(edges, edges);
+    wait_input_done(edges);
+    check_error("after a symbol at exactly +15 and -15");
+    check_irq(1'b0);
+
+    // one clipped LLR, then the enable set and cleared
+    run_series(positive, positive);
+    wait_input_done(positive);
+    check_error("after one LLR clipped at +16");
+    check_irq(1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
+    reg_write(ADDR_ERROR, 32'h3F);
+    expected_error &= ~32'h3F;
+    check_error("after a write of 0 to SATURATION");
+    check_irq(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, SATURATION);
+    check_irq(1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_irq(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, SATURATION);
+    check_irq(1'b1);
+    reg_write(ADDR_ERROR, SATURATION);
+    expected_error &= ~SATURATION;
+    check_error("after SATURATION was cleared");
+    check_irq(1'b0);
+    run_series(negative, negative);
+    wait_input_done(negative);
+    check_error("after one LLR clipped at -16");
+    check_irq(1'b1);
+    clear_error();
+    check_irq(1'b0);
+
+    // One clip, and a write of 1 in the first cycle after cfg_irq shows it. The write comes
+    // within the worst case latency of the clip, but the bit was set before the request, and
+    // one clip sets it once, so it stays 0.
+    timed_symbol = once;
+    for (int k = 1023; k >= 0; k--)
+      if (kept_tone(once, clip_lane[once] % 4, k) == clip_tone[once])
+        timed_beat = k;
+    run_series(once, once, 1'b0);
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+    end while (cfg_irq !== 1'b1 && waited < CFG_TIMEOUT);
+    if (cfg_irq !== 1'b1)
+      fail("no cfg_irq for a single clip");
+    check_clip_latency("the single clip");
+    reg_write(ADDR_ERROR, SATURATION, 1'b1);
+    sat_required[once] = 1'b0;
+    wait_done(once);
+    sat_expect(1'b0, "after a write of 1 in the cycle after cfg_irq rose for a single clip");
+    check_irq(1'b0);
+    check_error("after the single clip");
+
+    // every LLR of every lane clipped alone, the detector held while the bit is read and cleared
+    run_series(sweep, sweep, 1'b0);
+    sat_required[sweep] = 1'b0;
+    timed_symbol = sweep;
+    for (int i = 0; i < SWEEP_POINTS; i++) begin
+      timed_beat = sweep_bin[i];
+      timed_time = 0;
+      wait_beat(sweep, sweep_bin[i] + 1);
+      det_pause = 1'b1;
+      cfg_wait(12);
+      if (sweep_kept[i])
+        check_clip_latency($sformatf("sweep point %0d", i));
+      reg_read(ADDR_ERROR, data);
+      if (data[6] !== sweep_kept[i])
+        fail($sformatf("ERROR[6] is %b after LLR %0d of lane %0d clipped alone in bin %0d", data[6],
+                       i / 8, i % 8, sweep_bin[i]));
+      if (data[6] === 1'b1) begin
+        reg_write(ADDR_ERROR, SATURATION);
+        sat_expect(1'b0, $sformatf("after clearing the clip of sweep point %0d", i));
+      end
+
+      // the next clip comes at another phase of cfg_clk
+      core_wait(i % 8);
+      det_pause = 1'b0;
+    end
+    wait_done(sweep);
+    check_error("after the clip sweep");
+    $display("NOTE cfg_irq rose %0d to %0d cfg_clk edges after the beat of a clip, taken %0.3f to %0.3f ns after an edge",
+             latency_low, latency_high, phase_low, phase_high);
+
+    // a write of 1 while clips keep coming, then again in a quiet gap
+    reg_write(ADDR_IRQ_ENABLE, SATURATION);
+    run_series(gap, gap, 1'b0);
+    wait_beat(gap, 100);
+    reg_write(ADDR_ERROR, SATURATION);
+    wait_beat(gap, GAP_FIRST + 100);
+    sat_expect(1'b1, "after clips that followed a write of 1");
+    check_irq(1'b1);
+    reg_write(ADDR_ERROR, SATURATION);
+    sat_expect(1'b0, "after a write of 1 in a gap of the clips");
+    check_irq(1'b0);
+    if (beats_taken[gap] >= GAP_END)
+      fail("bench: the gap of the clips ended before it was checked");
+    wait_beat(gap, GAP_END + 60);
+    sat_expect(1'b1, "after the clips came back");
+    check_irq(1'b1);
+    wait_done(gap);
+    check_error("after the gap symbol");
+
+    // a mask write with the bit held, then a clean symbol through the reopened input gate
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_status(1);
+    reg_write(ADDR_MASK + 100, mask_shadow[100]);
+    sat_expect(1'b1, "after a mask write");
+    reg_write(ADDR_CTRL, 32'h1);
+    run_series(held, held);
+    check_error("after a clean symbol behind a mask write with SATURATION held");
+    check_irq(1'b1);
+    clear_error();
+    check_error("after the held bit was cleared");
+    check_irq(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
   endtask
 
   // test sequence
@@ -1684,7 +2422,13 @@
       started[s] = 1'b0;
       output_done[s] = 1'b0;
       beats_taken[s] = 0;
+      record_shape[s] = SHAPE_NONE;
+      sat_clip[s] = 1'b0;
+      sat_required[s] = 1'b0;
+      lost[s] = 1'b0;
     end
+    for (int k = 0; k < 1024; k++)
+      sweep_at[k] = -1;
     #0;
     stall_state = prng_seed(32'h9E37_79B9 * run_seed);
     scan_in = draw();
