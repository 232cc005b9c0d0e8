--- a/tb/tdmap_tb.sv
+++ b/tb/tdmap_tb.sv
@@ -25,6 +25,16 @@
   localparam int STALL_LOW = 100;
   localparam int AFTER_BEATS = 8;
   localparam int TAIL_BEAT = 1016;
+  localparam int FIRST_PACE_MAX = 32;
+  localparam int FIRST_RECORDS = 4;
+
+  // beat 0 from an idle input: det_ready 1 from the second cycle after its first offer, taken by its second offer
+  localparam int FIRST_READY = 2;
+  localparam int FIRST_OFFERS = 2;
+
+  // With the decoder ready the symbol before is written within about 24 cycles of its last
+  // beat (5 cycles to the banks, at most 15 queued words), and beat 0 can then be taken.
+  localparam int FIRST_SETTLE = 24;
 
   // register map
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -34,7 +44,7 @@
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
   localparam logic [9:0] ADDR_MASK = 10'h100;
-  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd2, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd3, 4'(LANES)};
   localparam logic [31:0] RU_CFG_RESET = 32'h000000F5;
 
   // error bits
@@ -675,7 +685,9 @@
 
   // symbols of the paced detector runs: in cfgchange four for each pace on mask 1 (RU 996 in
   // segment 0 twice, then in segments 0 and 1 twice), in protocol two 4x996 ones for each pace
+  // and four that the runs of beat 0 after an idle input send in turn
   int paced_first;
+  int first_record;
 
   function automatic void plan_cfgchange_symbols();
     paced_first = symbol_count;
@@ -687,6 +699,9 @@
     paced_first = symbol_count;
     for (int i = 0; i < 4; i++)
       void'(new_record(32'hF5, 0, 32'h5A7E_0020 + i, SHAPE_NONE));
+    first_record = symbol_count;
+    for (int i = 0; i < FIRST_RECORDS; i++)
+      void'(new_record(32'hF5, 0, 32'h5A7E_0030 + i, SHAPE_NONE));
   endfunction
 
   // symbols of the resets run, all 4x996 on its mask 0
@@ -876,6 +891,29 @@
   bit closed_reported = 1'b0;
   string closed_reason = "";
 
+  // beat 0 offered once in first_pace cycles, the first offer first_gap cycles after the last beat before
+  int first_pace = 0;
+  int first_gap = 1;
+  int first_trial = 0;
+  bit offer_open = 1'b0;
+  int offer_pace = 0;
+  int offer_gap = 0;
+  int offer_trial = 0;
+  longint offer_start = 0;
+  longint offer_settled = 0;
+  int offer_count = 0;
+  bit offer_late = 1'b0;
+  bit offer_ready_seen = 1'b0;
+  bit offer_reported = 1'b0;
+  int offer_taken = 0;
+  int offer_idle = 0;
+  int offer_at_first = 0;
+  int offer_second = 0;
+  int offer_longest = 0;
+  int offer_rise = 0;
+  int offer_gap_low = WAIT_TIMEOUT;
+  int offer_gap_high = 0;
+
   // symbol progress, by record
   bit started [MAX_SYMBOLS];
   int beats_needed [MAX_SYMBOLS];
@@ -920,6 +958,7 @@
         lost[s] = 1'b1;
     det_queue.delete();
     det_symbol = -1;
+    offer_open = 1'b0;
     det_raw_left = 0;
     det_raw_active = 1'b0;
     expect_queue.delete();
@@ -1087,11 +1126,28 @@
     pace_missed = 0;
   endfunction
 
+  function automatic void open_offer();
+    offer_open = 1'b1;
+    offer_pace = first_pace;
+    offer_trial = first_trial;
+    offer_start = core_cycle + 1;
+    offer_gap = int'(offer_start - det_last_cycle);
+    offer_settled = det_last_cycle + FIRST_SETTLE;
+    if (offer_settled < offer_start + FIRST_READY)
+      offer_settled = offer_start + FIRST_READY;
+    offer_count = 0;
+    offer_late = 1'b0;
+    offer_ready_seen = 1'b0;
+    offer_reported = 1'b0;
+    first_pace = 0;
+  endfunction
+
   // next detector beat on offer
   task automatic det_drive();
     bit offer;
     bit paced;
-    if (det_symbol < 0 && det_queue.size() > 0 && core_cycle >= det_start_after) begin
+    if (det_symbol < 0 && det_queue.size() > 0 && core_cycle >= det_start_after
+        && (first_pace == 0 || core_cycle + 1 >= det_last_cycle + first_gap)) begin
       if (sym_ru_cfg(det_queue[0]) == applied_ru_cfg && sym_mask(det_queue[0]) == applied_mask) begin
         det_symbol = det_queue.pop_front();
         det_beat = 0;
@@ -1106,6 +1162,8 @@
           det_current = shape_beat(det_symbol, 0, det_current);
           det_current_first = 1'b1;
         end
+        if (first_pace > 0)
+          open_offer();
       end
     end
     if (det_symbol < 0 && det_raw_left > 0 && !det_raw_active) begin
@@ -1114,6 +1172,8 @@
       det_current_first = 1'b0;
     end
     paced = pace_allows();
+    if (offer_open && !offer_late)
+      paced = (core_cycle + 1 - offer_start) % offer_pace == 0;
     offer = (det_symbol >= 0 || det_raw_active) && det_hold_count == 0
             && !det_pause && !det_stalled() && paced;
     if (det_hold_count > 0)
@@ -1262,6 +1322,53 @@
     end
   endtask
 
+  // Beat 0 of a symbol offered once in offer_pace cycles. The offer is remembered, so det_ready
+  // is 1 from FIRST_READY cycles after the first offer, or from FIRST_SETTLE cycles after the
+  // last beat before if that is later, and once 1 it stays 1 until the beat is taken. A first
+  // offer from FIRST_SETTLE cycles on meets an idle input and must be taken by offer FIRST_OFFERS.
+  // An offer missed from then on holds det_valid until the beat is taken, so that the run goes on.
+  task automatic check_first_offer();
+    int waited;
+    if (!offer_open || core_cycle < offer_start)
+      return;
+    waited = int'(core_cycle - offer_start);
+    if (det_ready === 1'b1 && !offer_ready_seen) begin
+      offer_ready_seen = 1'b1;
+      if (waited > FIRST_READY && core_cycle - det_last_cycle > offer_rise)
+        offer_rise = int'(core_cycle - det_last_cycle);
+    end
+    if (det_valid === 1'b1 && det_ready === 1'b1) begin
+      offer_open = 1'b0;
+      offer_taken++;
+      if (offer_gap >= FIRST_SETTLE)
+        offer_idle++;
+      if (waited == 0)
+        offer_at_first++;
+      else if (waited <= offer_pace)
+        offer_second++;
+      if (waited > offer_longest)
+        offer_longest = waited;
+      if (offer_gap < offer_gap_low)
+        offer_gap_low = offer_gap;
+      if (offer_gap > offer_gap_high)
+        offer_gap_high = offer_gap;
+      return;
+    end
+    if (det_ready !== 1'b1 && (offer_ready_seen || core_cycle >= offer_settled) && !offer_reported) begin
+      offer_reported = 1'b1;
+      fail($sformatf("det_ready %s %0d cycles after the first offer of beat 0 of symbol %0d, %0d after the last beat before (trial %0d, det_valid once in %0d cycles)",
+                     offer_ready_seen ? "fell" : "0", waited, det_symbol, waited + offer_gap, offer_trial, offer_pace));
+    end
+    if (det_valid !== 1'b1 || offer_late)
+      return;
+    offer_count++;
+    if (core_cycle >= offer_settled)
+      offer_late = 1'b1;
+    if (offer_gap >= FIRST_SETTLE && offer_count >= FIRST_OFFERS)
+      fail($sformatf("beat 0 of symbol %0d not taken at its first %0d offers from an idle input (trial %0d, det_valid once in %0d cycles from %0d cycles after the last beat before)",
+                     det_symbol, FIRST_OFFERS, offer_trial, offer_pace, offer_gap));
+  endtask
+
   // core domain monitor and drivers
   always @(posedge core_clk) begin
     core_cycle++;
@@ -1284,6 +1391,7 @@
       in_reset_edges = 0;
       check_order();
       check_pace();
+      check_first_offer();
       if (dec_valid === 1'b1 && dec_ready === 1'b1)
         check_beat();
       if (closed_until >= 0 && output_done[closed_until]) begin
@@ -2245,6 +2353,10 @@
     full_rate = 1'b1;
     check_error("after the paced detector");
 
+    // beat 0 after an idle input, offered once in every P cycles
+    paced_first_beats();
+    check_error("after beat 0 offered once in P cycles");
+
     // stale acknowledge: every access starts in the first cycle after the previous acknowledge fell
     reg_write(ADDR_IRQ_ENABLE, 32'h2A);
     reg_expect(ADDR_ID, ID_VALUE, '1, "(ID, back to back)", 1'b1);
@@ -2369,6 +2481,57 @@
     $display("NOTE det_ready held 0 for %0d cycles by the decoder stall in symbol %0d", ready_low_max, first + 1);
   endtask
 
+  // Beat 0 is offered once in every P cycles, in two phases for each P from 2 to FIRST_PACE_MAX:
+  // the first offer 1 to 29 cycles after the last beat of the symbol before, while that symbol
+  // may still hold beat 0 off, and after the input has settled, up to 69 cycles later for even P
+  // and 100 to 400 for odd P. The rest of the symbol comes at full rate. The longer paces at the
+  // end withdraw the offer for 200 cycles and more. The gaps move the reads against the writes,
+  // where the write queues may lower det_ready inside a symbol, so the full rate check is off.
+  task automatic paced_first_beats();
+    int gaps [2];
+    int long_paces [6] = '{37, 48, 64, 200, 200, 250};
+    int long_gaps [6] = '{17, 240, 3, 1, 300, 45};
+    int trial;
+    trial = 0;
+    full_rate = 1'b0;
+    for (int pace = 2; pace <= FIRST_PACE_MAX; pace++) begin
+      gaps = '{1 + pace * 7 % 29, FIRST_SETTLE + (pace % 2 == 0 ? pace * 31 % 70 : 100 + pace * 53 % 301)};
+      foreach (gaps[i]) begin
+        offer_first(trial, pace, gaps[i]);
+        trial++;
+      end
+    end
+    foreach (long_paces[i]) begin
+      offer_first(trial, long_paces[i], long_gaps[i]);
+      trial++;
+    end
+    for (int i = 0; i < FIRST_RECORDS; i++)
+      wait_done(first_record + i);
+    full_rate = 1'b1;
+    $display("NOTE beat 0 offered once in P cycles in %0d trials, first offers %0d to %0d cycles after the last beat before, %0d from an idle input",
+             offer_taken, offer_gap_low, offer_gap_high, offer_idle);
+    $display("NOTE beat 0 taken at the first offer %0d times, at the second %0d times, later %0d times, at most %0d cycles after the first",
+             offer_at_first, offer_second, offer_taken - offer_at_first - offer_second, offer_longest);
+    $display("NOTE det_ready for an early offer of beat 0 rose at most %0d cycles after the last beat before (%0d allowed)",
+             offer_rise, FIRST_SETTLE);
+  endtask
+
+  // the records of these runs go round, each sent again once it has left
+  task automatic offer_first(input int trial, input int pace, input int gap);
+    int s;
+    s = first_record + trial % FIRST_RECORDS;
+    if (started[s])
+      wait_done(s);
+    started[s] = 1'b0;
+    output_done[s] = 1'b0;
+    beats_taken[s] = 0;
+    first_trial = trial;
+    first_gap = gap;
+    first_pace = pace;
+    det_queue.push_back(s);
+    wait_started(s);
+  endtask
+
   // Each reset alone at its minimum length from the start state, while the other domain has
   // not been reset yet. Odd seeds reset the core domain first and even seeds the cfg domain.
   task automatic test_poweron();
