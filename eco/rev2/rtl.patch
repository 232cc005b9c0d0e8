diff -u a/rtl/tdmap_input.sv b/rtl/tdmap_input.sv
--- a/rtl/tdmap_input.sv
+++ b/rtl/tdmap_input.sv
@@ -38,6 +38,10 @@
 
   logic                ready_q;
   logic                ready_next;
+  logic                ready_idle;
+  logic                ready_taken;
+  logic                open_start;
+  logic                open_run;
   logic                paced;
   logic                take;
   logic                port_valid;
@@ -94,7 +98,7 @@
       room_q <= 1'b0;
     end else begin
       ready_q <= ready_next;
-      paced <= ready_q | (paced & ~input_on);
+      paced <= take | (paced & ~input_on);
       port_valid <= take | (port_valid & ~input_on);
       if (take) begin
         port_first <= det_first;
@@ -147,26 +151,28 @@
   assign err_first_late = late_q & input_on;
 
   // ready for the next beat
-  // The beat taken at this edge is not known yet, so the index of the next
-  // one is taken as its upper bound. A late beat 0 only costs a cycle.
-  assign next_start = ~run_next | (ready_q & (index_next == LAST_BIN));
+  // det_valid only selects between two values prepared from registers, which
+  // keeps the port's input path to a few gates. A beat 0 taken in this cycle
+  // keeps the start conditions for one more cycle, as det_first is not decoded.
+  assign next_start = ~run_next | (index_next == LAST_BIN);
   assign unchecked = (queue_count != 2'd0 & queue_start0 & ~queue_checked0)
                    | (queue_count == 2'd2 & queue_start1 & ~queue_checked1);
   assign hold = early_now | unchecked;
+  assign open_start = input_en_next & ~hold & start_allow & select_free & ~mask_req;
+  assign open_run = input_en_next & ~hold & room_q;
 
   always_comb begin
-    ready_next = input_en_next & ~hold;
+    ready_idle = run_next ? open_run : open_start;
+    ready_taken = next_start ? open_start : open_run;
     // with two phases a beat is taken at most every second input clock
     if (PHASES > 1) begin
-      ready_next = ready_next & ~ready_q & ~(paced & ~input_on);
-    end
-    if (next_start) begin
-      ready_next = ready_next & start_allow & select_free & ~mask_req;
-    end else begin
-      ready_next = ready_next & room_q;
+      ready_idle = ready_idle & ~(paced & ~input_on);
+      ready_taken = 1'b0;
     end
   end
 
+  assign ready_next = take ? ready_taken : ready_idle;
+
   // two-beat queue
   // It holds beat 0 and beat 1 of a symbol whose det_first came early,
   // because both can be taken before det_ready falls.
diff -u a/rtl/tdmap_output.sv b/rtl/tdmap_output.sv
--- a/rtl/tdmap_output.sv
+++ b/rtl/tdmap_output.sv
@@ -103,9 +103,9 @@
     end
   end
 
-  // The synchronizer output is asserted asynchronously, so dec_valid falls with it rather
-  // than at the next edge. The data bits are cleared at that edge instead, which keeps the
-  // reset off the 480 data pins.
+  // dec_valid falls with the core_rst_n pin, which gates it at the top level. Here the
+  // synchronized reset gates it and the sideband bits, and clears the port register at the
+  // next clock edge, which keeps the reset off the 480 data pins.
   assign dec_valid = port_valid && rst_n;
   assign dec_data = port_entry[DEC_BITS-1:0];
   assign dec_first = port_entry[DEC_BITS] && dec_valid;
diff -u a/rtl/tdmap_regs.sv b/rtl/tdmap_regs.sv
--- a/rtl/tdmap_regs.sv
+++ b/rtl/tdmap_regs.sv
@@ -23,7 +23,7 @@
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
-  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd1, 4'(TONE_LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd2, 4'(TONE_LANES)};
 
   typedef enum logic [1:0] {
     IDLE,
diff -u a/rtl/tdmap_seq.sv b/rtl/tdmap_seq.sv
--- a/rtl/tdmap_seq.sv
+++ b/rtl/tdmap_seq.sv
@@ -124,7 +124,7 @@
   // register decode
   assign mask_access = reg_addr[9:8] == 2'b01;
   assign ru_cfg_ok = ru_cfg_valid(reg_wdata[2:0], reg_wdata[7:4]);
-  assign status_word = {sent_count, 14'd0, !in_busy, sym_count == 3'd0};
+  assign status_word = {sent_count, 14'd0, !in_busy, sym_count == 3'd0 && !in_busy};
 
   always_comb begin
     case (reg_addr)
