--- a/tb/tdmap_tb.sv
+++ b/tb/tdmap_tb.sv
@@ -1,5 +1,12 @@
 `timescale 1ns / 1ps
 
+// tone lanes of the block, its own default unless the simulator is given +define+TB_TONE_LANES=N
+`ifdef TB_TONE_LANES
+`define TB_LANES `TB_TONE_LANES
+`else
+`define TB_LANES 4
+`endif
+
 module tdmap_tb;
 
   localparam int CASE_WORDS = 1 << 16;
@@ -12,6 +19,12 @@
   localparam int CORE_RESET_CFG_EDGES = 3;
   localparam int RESET_CLEAR_EDGE = 3;
   localparam int IDLE_READY_LIMIT = 64;
+  localparam int LANES = `TB_LANES;
+  localparam int SYMBOL_CYCLES = LANES == 4 ? 1100 : 2100;
+  localparam int PACE_BOUND = 8;
+  localparam int STALL_LOW = 100;
+  localparam int AFTER_BEATS = 8;
+  localparam int TAIL_BEAT = 1016;
 
   // register map
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -21,7 +34,7 @@
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
   localparam logic [9:0] ADDR_MASK = 10'h100;
-  localparam logic [31:0] ID_VALUE = 32'h7D4A0114;
+  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd2, 4'(LANES)};
   localparam logic [31:0] RU_CFG_RESET = 32'h000000F5;
 
   // error bits
@@ -72,7 +85,11 @@
   wire [31:0] cfg_rdata;
   wire cfg_irq;
 
+`ifdef TB_TONE_LANES
+  tdmap #(.TONE_LANES(LANES)) dut (
+`else
   tdmap dut (
+`endif
     .core_clk(core_clk),
     .cfg_clk(cfg_clk),
     .scan_clk(scan_clk),
@@ -303,13 +320,8 @@
     for (int s = 0; s < symbol_count; s++)
       beats_needed[s] = last_tone_beats(s);
 
-    // data tone number of every bin, counted per segment
     for (int m = 0; m < mask_count; m++)
-      for (int g = 0; g < 4; g++) begin
-        tone_number[m][g][0] = 0;
-        for (int k = 1; k < 1024; k++)
-          tone_number[m][g][k] = tone_number[m][g][k - 1] + (mask_code_of(m, g, k - 1) == 2'd1 ? 1 : 0);
-      end
+      number_tones(m);
 
     // The bench's own symbols follow those of the file. The case files predate SATURATION,
     // so the bench models every symbol for it, and builds the decoder beats of its own.
@@ -320,6 +332,10 @@
       plan_resets_symbols();
     if (test_name == "framing")
       plan_framing_symbols();
+    if (test_name == "cfgchange")
+      plan_cfgchange_symbols();
+    if (test_name == "protocol")
+      plan_protocol_symbols();
     for (int s = 0; s < symbol_count; s++) begin
       model_record(s, s >= own_first);
       beats_needed[s] = last_tone_beats(s);
@@ -338,6 +354,15 @@
     return cases[mask_base[mask] + k / 4][2 * (4 * g + k % 4) +: 2];
   endfunction
 
+  // data tone number of every bin, counted per segment
+  function automatic void number_tones(input int m);
+    for (int g = 0; g < 4; g++) begin
+      tone_number[m][g][0] = 0;
+      for (int k = 1; k < 1024; k++)
+        tone_number[m][g][k] = tone_number[m][g][k - 1] + (mask_code_of(m, g, k - 1) == 2'd1 ? 1 : 0);
+    end
+  endfunction
+
   function automatic int tone_distance(input logic [2:0] ru_size);
     case (ru_size)
       3'd0: return 1;
@@ -607,6 +632,24 @@
     return s;
   endfunction
 
+  // a mask of the bench's own, with the 24 data tones of segment 0 in bins 0 to 23 and every
+  // other bin unused
+  function automatic int early_mask();
+    int m;
+    m = mask_count;
+    if (m >= MAX_MASKS || case_end + 256 > CASE_WORDS) begin
+      fail("bench: no room for another mask");
+      return 0;
+    end
+    mask_base[m] = case_end;
+    case_end += 256;
+    for (int w = 0; w < 256; w++)
+      cases[mask_base[m] + w] = w < 6 ? 32'h55 : 32'h0;
+    mask_count++;
+    number_tones(m);
+    return m;
+  endfunction
+
   // symbols of the regs run, on its mask 0 (every segment 996 tones)
   int edges_symbol;
   int positive_symbol;
@@ -615,6 +658,7 @@
   int gap_symbol;
   int once_symbol;
   int held_symbol;
+  int early_symbol;
 
   function automatic void plan_regs_symbols();
     model_copy = new_record(sym_ru_cfg(0), sym_mask(0), sym_seed(0), SHAPE_NONE);
@@ -626,6 +670,23 @@
     gap_symbol = new_record(sym_ru_cfg(0), 0, sym_seed(0), SHAPE_GAP);
     once_symbol = one_clip(32'hF5, 32'h5A7E_0006, 6, 300, 7, 1'b0);
     held_symbol = new_record(32'hF5, 0, 32'h5A7E_0009, SHAPE_EDGES);
+    early_symbol = new_record(32'h10, early_mask(), 32'h5A7E_000A, SHAPE_NONE);
+  endfunction
+
+  // symbols of the paced detector runs: in cfgchange four for each pace on mask 1 (RU 996 in
+  // segment 0 twice, then in segments 0 and 1 twice), in protocol two 4x996 ones for each pace
+  int paced_first;
+
+  function automatic void plan_cfgchange_symbols();
+    paced_first = symbol_count;
+    for (int i = 0; i < 8; i++)
+      void'(new_record(i % 4 < 2 ? 32'h15 : 32'h35, 1, 32'h5A7E_0010 + i, SHAPE_NONE));
+  endfunction
+
+  function automatic void plan_protocol_symbols();
+    paced_first = symbol_count;
+    for (int i = 0; i < 4; i++)
+      void'(new_record(32'hF5, 0, 32'h5A7E_0020 + i, SHAPE_NONE));
   endfunction
 
   // symbols of the resets run, all 4x996 on its mask 0
@@ -794,6 +855,27 @@
   realtime timed_time = 0;
   realtime timed_cfg_rise = 0;
 
+  // paced detector and the beat it waits on
+  int det_pace = 0;
+  int pace_missed = 0;
+  int pace_quiet = 0;
+  bit pace_skipped = 1'b0;
+  int pace_waited = -1;
+  int pace_longest = 0;
+  bit pace_reported = 1'b0;
+  int pace_after_gap = 0;
+  int pace_after_low = 0;
+  bit [4:0] pace_kinds [MAX_SYMBOLS];
+  int pace_quiet_misses = 0;
+  int watch_symbol = -1;
+  int ready_low = 0;
+  int ready_low_max = 0;
+  int closed_after = -1;
+  int closed_until = -1;
+  bit ready_closed = 1'b0;
+  bit closed_reported = 1'b0;
+  string closed_reason = "";
+
   // symbol progress, by record
   bit started [MAX_SYMBOLS];
   int beats_needed [MAX_SYMBOLS];
@@ -959,6 +1041,11 @@
       end
       if (det_beat == sym_beats_in(det_symbol)) begin
         det_last_cycle = core_cycle;
+        if (det_symbol == closed_after) begin
+          ready_closed = 1'b1;
+          closed_reported = 1'b0;
+          closed_after = -1;
+        end
         det_symbol = -1;
         in_symbol = -1;
         return;
@@ -974,9 +1061,36 @@
     end
   endtask
 
+  // A paced detector raises det_valid at most once in det_pace cycles and lowers it in the
+  // cycles between, taken or not. It rises after a cycle with det_ready 1, so a det_ready
+  // that toggles on its own is 0 whenever det_valid is 1. When det_ready was 0 it waits
+  // one cycle more, once, and then rises anyway, because the input gate opens only on det_valid.
+  function automatic bit pace_allows();
+    if (det_pace == 0)
+      return 1'b1;
+    if (det_valid === 1'b1) begin
+      pace_quiet = 0;
+      pace_skipped = 1'b0;
+      return 1'b0;
+    end
+    pace_quiet++;
+    if (pace_quiet < det_pace - 1)
+      return 1'b0;
+    if (det_ready === 1'b1 || pace_skipped)
+      return 1'b1;
+    pace_skipped = 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void set_pace(input int pace);
+    det_pace = pace;
+    pace_missed = 0;
+  endfunction
+
   // next detector beat on offer
   task automatic det_drive();
     bit offer;
+    bit paced;
     if (det_symbol < 0 && det_queue.size() > 0 && core_cycle >= det_start_after) begin
       if (sym_ru_cfg(det_queue[0]) == applied_ru_cfg && sym_mask(det_queue[0]) == applied_mask) begin
         det_symbol = det_queue.pop_front();
@@ -999,8 +1113,9 @@
       det_current = draw_wide();
       det_current_first = 1'b0;
     end
+    paced = pace_allows();
     offer = (det_symbol >= 0 || det_raw_active) && det_hold_count == 0
-            && !det_pause && !det_stalled();
+            && !det_pause && !det_stalled() && paced;
     if (det_hold_count > 0)
       det_hold_count--;
     if (core_inputs_random) begin
@@ -1057,8 +1172,8 @@
       read_checked = next;
     end
 
-    // with both ports at full rate det_ready stays 1 from beat 1 to beat 1023
-    if (full_rate && det_valid === 1'b1 && det_ready !== 1'b1 && !det_raw_active && det_symbol >= 0
+    // with both ports at full rate and four lanes det_ready stays 1 from beat 1 to beat 1023
+    if (full_rate && LANES == 4 && det_valid === 1'b1 && det_ready !== 1'b1 && !det_raw_active && det_symbol >= 0
         && det_stray_left == 0 && det_beat > 0 && !room_may_fall(det_symbol))
       fail($sformatf("det_ready 0 at beat %0d of symbol %0d with both ports at full rate", det_beat, det_symbol));
 
@@ -1075,6 +1190,78 @@
     end
   endtask
 
+  function automatic string pace_kind_name(input int kind);
+    case (kind)
+      0: return "beat 0";
+      1: return "a last beat";
+      2: return "after a gap in det_valid";
+      3: return "after det_ready was held 0";
+      default: return "inside the symbol";
+    endcase
+  endfunction
+
+  // A beat of the paced detector is taken before det_ready has been 1 for it in PACE_BOUND
+  // cycles. det_ready stays 1 until a beat is taken, so a detector that offers once in four
+  // cycles sees it 1 in at most three cycles first, and the bound allows two such periods.
+  // Cycles in which det_ready is 0, for lack of room in the write queues, do not count. A miss is
+  // reported once for each symbol and kind of beat, and the others are only counted. The eight
+  // beats after a gap in det_valid or a long stretch of det_ready 0 are a kind of their own.
+  task automatic check_pace();
+    int kind;
+    if (ready_closed && det_ready === 1'b1 && !closed_reported) begin
+      closed_reported = 1'b1;
+      fail($sformatf("det_ready 1 at beat 0 %s", closed_reason));
+    end
+    if (det_valid === 1'b1 && det_ready === 1'b1) begin
+      if (pace_waited > pace_longest)
+        pace_longest = pace_waited;
+      pace_waited = -1;
+      pace_reported = 1'b0;
+      if (pace_after_gap > 0)
+        pace_after_gap--;
+      if (pace_after_low > 0)
+        pace_after_low--;
+      ready_low = 0;
+      if (pace_missed > 0) begin
+        det_pace = pace_missed;
+        pace_missed = 0;
+      end
+      return;
+    end
+    if (det_symbol >= 0 && det_beat > 0) begin
+      ready_low = det_ready === 1'b1 ? 0 : ready_low + 1;
+      if (ready_low >= STALL_LOW)
+        pace_after_low = AFTER_BEATS;
+      if (det_symbol == watch_symbol && ready_low > ready_low_max)
+        ready_low_max = ready_low;
+    end
+    if (det_hold_count > 0)
+      pace_after_gap = AFTER_BEATS;
+    if (det_pace == 0 || det_symbol < 0 || det_pause || det_hold_count > 0) begin
+      pace_waited = -1;
+      return;
+    end
+    if (det_ready !== 1'b1)
+      return;
+    pace_waited = pace_waited < 0 ? 1 : pace_waited + 1;
+
+    // after a miss det_valid is held until the beat is taken, so that the run goes on
+    if (pace_waited >= PACE_BOUND && !pace_reported) begin
+      pace_reported = 1'b1;
+      kind = det_beat == 0 ? 0 : (det_beat >= TAIL_BEAT ? 1 : (pace_after_gap > 0 ? 2 : (pace_after_low > 0 ? 3 : 4)));
+      if (!pace_kinds[det_symbol][kind]) begin
+        pace_kinds[det_symbol][kind] = 1'b1;
+        fail($sformatf("beat %0d of symbol %0d (%s) not taken in %0d cycles with det_ready 1 (det_valid once in %0d cycles)",
+                       det_beat, det_symbol, pace_kind_name(kind), PACE_BOUND, det_pace));
+      end else begin
+        pace_quiet_misses++;
+      end
+      pace_missed = det_pace;
+      det_pace = 0;
+      pace_longest = pace_waited;
+    end
+  endtask
+
   // core domain monitor and drivers
   always @(posedge core_clk) begin
     core_cycle++;
@@ -1096,8 +1283,13 @@
     end else begin
       in_reset_edges = 0;
       check_order();
+      check_pace();
       if (dec_valid === 1'b1 && dec_ready === 1'b1)
         check_beat();
+      if (closed_until >= 0 && output_done[closed_until]) begin
+        ready_closed = 1'b0;
+        closed_until = -1;
+      end
       if (det_valid === 1'b1 && det_ready === 1'b1)
         det_taken();
       if (dec_valid !== 1'b1 && (dec_data !== '0 || dec_first !== 1'b0 || dec_last !== 1'b0 || dec_half !== 1'b0))
@@ -1468,8 +1660,8 @@
     wait_done(count - 1);
     span = done_cycle[count - 1] - done_cycle[0];
     $display("FIGURE cycles_per_symbol %0d", (span + (count - 1) / 2) / (count - 1));
-    if (span > 1100 * (count - 1))
-      fail($sformatf("%0d cycles per symbol, above 1100", span / (count - 1)));
+    if (span > SYMBOL_CYCLES * (count - 1))
+      fail($sformatf("%0d cycles per symbol, above %0d", span / (count - 1), SYMBOL_CYCLES));
     $display("FIGURE busy_start_ns %0.3f", done_time[0]);
     $display("FIGURE busy_end_ns %0.3f", done_time[count - 2]);
     det_quiet = 1'b1;
@@ -1584,6 +1776,80 @@
     reg_write(ADDR_CTRL, 32'h1);
     wait_done(11);
     check_error("after the configuration changes");
+
+    // last beats under a paced detector, det_valid in alternate cycles and in one of four
+    pace_longest = 0;
+    paced_last_beats(2, paced_first);
+    paced_last_beats(4, paced_first + 4);
+    $display("NOTE a paced beat saw det_ready 1 in at most %0d cycles before it was taken", pace_longest);
+    check_error("after the paced last beats");
+  endtask
+
+  // detector held at TAIL_BEAT, so that the last beats come from the paced detector
+  task automatic hold_near_end(input int symbol);
+    wait_beat(symbol, TAIL_BEAT);
+    det_pause = 1'b1;
+    core_wait(2);
+  endtask
+
+  task automatic resume_paced(input int pace);
+    set_pace(pace);
+    det_pause = 1'b0;
+  endtask
+
+  // The last beats of a symbol come from a paced detector while the next beat 0 is held by a
+  // clear ENABLE, by a new RU_CFG and by a mask write that waits, each in turn. The beats
+  // before come at full rate.
+  task automatic paced_last_beats(input int pace, input int first);
+    int acked_beats;
+
+    // CTRL.ENABLE cleared
+    write_ru_cfg(32'h15);
+    det_queue.push_back(first);
+    det_queue.push_back(first + 1);
+    hold_near_end(first);
+    reg_write(ADDR_CTRL, 32'h0);
+    closed_after = first;
+    closed_reason = $sformatf("of symbol %0d with CTRL.ENABLE clear (det_valid once in %0d cycles)", first + 1, pace);
+    resume_paced(pace);
+    wait_input_done(first);
+    core_wait(300);
+    ready_closed = 1'b0;
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_started(first + 1);
+    set_pace(0);
+
+    // a new RU_CFG holds beat 0 until the previous symbol has left the decoder port
+    hold_near_end(first + 1);
+    write_ru_cfg(32'h35);
+    det_queue.push_back(first + 2);
+    closed_after = first + 1;
+    closed_until = first + 1;
+    closed_reason = $sformatf("of symbol %0d with a new RU_CFG before symbol %0d left (det_valid once in %0d cycles)",
+                              first + 2, first + 1, pace);
+    resume_paced(pace);
+    wait_started(first + 2);
+    set_pace(0);
+
+    // a mask write waits for the last tone and holds the next beat 0 until it is done
+    hold_near_end(first + 2);
+    det_queue.push_back(first + 3);
+    fork
+      begin
+        reg_write(ADDR_MASK + 7, mask_shadow[7]);
+        acked_beats = beats_taken[first + 3];
+      end
+      begin
+        cfg_wait(10);
+        resume_paced(pace);
+        wait_input_done(first + 2);
+      end
+    join
+    if (acked_beats > 64)
+      fail($sformatf("a mask write that waited for symbol %0d was acknowledged after beat %0d of symbol %0d",
+                     first + 2, acked_beats, first + 3));
+    set_pace(0);
+    wait_done(first + 3);
   endtask
 
   // framing errors, mask faults and invalid configurations
@@ -1970,6 +2236,15 @@
     if (det_hold_symbol >= 0)
       fail("bench: the detector gap never happened");
 
+    // paced detector with the input open, det_valid in alternate cycles and in one of four
+    full_rate = 1'b0;
+    pace_longest = 0;
+    paced_open(2, paced_first);
+    paced_open(4, paced_first + 2);
+    $display("NOTE a paced beat saw det_ready 1 in at most %0d cycles before it was taken", pace_longest);
+    full_rate = 1'b1;
+    check_error("after the paced detector");
+
     // stale acknowledge: every access starts in the first cycle after the previous acknowledge fell
     reg_write(ADDR_IRQ_ENABLE, 32'h2A);
     reg_expect(ADDR_ID, ID_VALUE, '1, "(ID, back to back)", 1'b1);
@@ -2067,6 +2342,33 @@
     end
   endtask
 
+  // A paced detector offers a whole symbol and then the next. In the second, det_valid stops
+  // for 40 cycles at beat 600, and the decoder stalls for 3000 cycles at beat 100 of the first,
+  // which fills the write queues and holds det_ready low until the reads go on.
+  task automatic paced_open(input int pace, input int first);
+    set_pace(pace);
+    watch_symbol = first + 1;
+    ready_low = 0;
+    ready_low_max = 0;
+    det_hold_symbol = first + 1;
+    det_hold_beat = 600;
+    det_hold_cycles = 40;
+    dec_hold_symbol = first;
+    dec_hold_beat = 100;
+    dec_hold_cycles = 3000;
+    det_queue.push_back(first);
+    det_queue.push_back(first + 1);
+    wait_done(first + 1);
+    set_pace(0);
+    watch_symbol = -1;
+    if (det_hold_symbol >= 0 || dec_hold_symbol >= 0)
+      fail("bench: a stall of the paced run never happened");
+    if (ready_low_max < STALL_LOW)
+      fail($sformatf("bench: det_ready was 0 for at most %0d cycles in a row in symbol %0d, so the write queues did not fill",
+                     ready_low_max, first + 1));
+    $display("NOTE det_ready held 0 for %0d cycles by the decoder stall in symbol %0d", ready_low_max, first + 1);
+  endtask
+
   // Each reset alone at its minimum length from the start state, while the other domain has
   // not been reset yet. Odd seeds reset the core domain first and even seeds the cfg domain.
   task automatic test_poweron();
@@ -2232,6 +2534,37 @@
     reg_expect(ADDR_STATUS, 32'h0001_0003, 32'hFFFF_0003, "(STATUS after a symbol)");
     check_error("after the symbol");
     test_saturation();
+    status_early_tones();
+  endtask
+
+  // STATUS is read between the last decoder beat and beat 1023 of a symbol whose 24 data tones
+  // are in bins 0 to 23, with det_valid in about 30% of cycles. The symbol is still in the input
+  // region, so IDLE and INPUT_IDLE read 0.
+  task automatic status_early_tones();
+    logic [31:0] data;
+    int judged;
+    int s;
+    s = early_symbol;
+    clear_error();
+    reconfigure(sym_mask(s), sym_ru_cfg(s));
+    det_stall_percent = 70;
+    det_queue.push_back(s);
+    wait_done(s);
+    judged = 0;
+    for (int i = 0; i < 4; i++) begin
+      reg_read(ADDR_STATUS, data);
+      if (beats_taken[s] >= 1024)
+        break;
+      judged++;
+      if (data[1:0] !== 2'b00)
+        fail($sformatf("STATUS reads %08h after the last decoder beat of symbol %0d, with %0d of its beats taken",
+                       data, s, beats_taken[s]));
+    end
+    if (judged < 4)
+      fail($sformatf("bench: beat 1023 of symbol %0d was taken after %0d of 4 STATUS reads", s, judged));
+    wait_input_done(s);
+    det_stall_percent = 0;
+    check_error("after a symbol with early data tones");
   endtask
 
   // Latency of a clip to cfg_irq, in cfg_clk edges after the beat that carries it. The request
@@ -2426,6 +2759,7 @@
       sat_clip[s] = 1'b0;
       sat_required[s] = 1'b0;
       lost[s] = 1'b0;
+      pace_kinds[s] = '0;
     end
     for (int k = 0; k < 1024; k++)
       sweep_at[k] = -1;
@@ -2448,6 +2782,8 @@
     endcase
     if (symbols_started != symbols_out)
       fail($sformatf("%0d symbols started and %0d left", symbols_started, symbols_out));
+    if (pace_quiet_misses > 0)
+      $display("NOTE %0d more paced beats were not taken within the bound", pace_quiet_misses);
     reg_expect(ADDR_STATUS, symbols_since_reset << 16, 32'hFFFF_0000, "(symbols sent)");
     finish_bench();
   end
