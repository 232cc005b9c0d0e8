diff -ru a/rtl/tdmap.sv b/rtl/tdmap.sv
--- a/rtl/tdmap.sv
+++ b/rtl/tdmap.sv
@@ -130,6 +130,8 @@
   logic [UNITS-1:0][TONE_BITS-1:0]      weight_llr;
   logic [UNITS-1:0][WEIGHT_BITS-1:0]    weight_factor;
   logic [UNITS-1:0][TONE_BITS-1:0]      weight_result;
+  logic [UNITS-1:0]                     weight_clip;
+  logic                                 err_saturation;
   logic                                 weight_clear;
   logic [LANES-1:0]                     tone_valid;
   logic [LANES-1:0][TONE_BITS-1:0]      tone_data;
@@ -196,6 +198,8 @@
     .weight_llr(weight_llr),
     .weight_factor(weight_factor),
     .weight_result(weight_result),
+    .weight_clip(weight_clip),
+    .err_saturation(err_saturation),
     .weight_clear(weight_clear),
     .tone_valid(tone_valid),
     .tone_data(tone_data),
@@ -207,7 +211,8 @@
     .llr_in(weight_llr),
     .weight_in(weight_factor),
     .clear(weight_clear),
-    .llr_out(weight_result)
+    .llr_out(weight_result),
+    .clip(weight_clip)
   );
 
   // banks, lanes 0 to 3 on the stream 0 branch and 4 to 7 on the stream 1 branch
@@ -305,8 +310,8 @@
   logic [31:0] reg_wdata;
   logic        reg_done;
   logic [31:0] reg_rdata;
-  logic [5:0]  core_events;
-  logic [5:0]  cfg_events;
+  logic [6:0]  core_events;
+  logic [6:0]  cfg_events;
   logic        fwd_req;
   logic        fwd_we;
   logic [9:0]  fwd_addr;
@@ -333,6 +338,7 @@
     .err_first_late(err_first_late),
     .err_tone_count(err_tone_count),
     .err_mask_code(err_mask_code),
+    .err_saturation(err_saturation),
     .start_allow(start_allow),
     .next_cfg(next_cfg),
     .mask_req(mask_req),
diff -ru a/rtl/tdmap_cfg_bridge.sv b/rtl/tdmap_cfg_bridge.sv
--- a/rtl/tdmap_cfg_bridge.sv
+++ b/rtl/tdmap_cfg_bridge.sv
@@ -7,7 +7,7 @@
   input  logic [31:0] fwd_wdata,
   output logic        fwd_done,
   output logic [31:0] fwd_rdata,
-  output logic [5:0]  cfg_events,
+  output logic [6:0]  cfg_events,
 
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -18,7 +18,7 @@
   output logic [31:0] reg_wdata,
   input  logic        reg_done,
   input  logic [31:0] reg_rdata,
-  input  logic [5:0]  core_events
+  input  logic [6:0]  core_events
 );
 
   typedef enum logic [1:0] {
@@ -53,8 +53,8 @@
   logic        cancel_now;
   logic        event_req_q;
   logic        event_ack_seen;
-  logic [5:0]  event_pending;
-  logic [5:0]  event_hold;
+  logic [6:0]  event_pending;
+  logic [6:0]  event_hold;
   logic        event_launch;
   logic        cfg_was_running;
   logic        cfg_reset_start;
diff -ru a/rtl/tdmap_regs.sv b/rtl/tdmap_regs.sv
--- a/rtl/tdmap_regs.sv
+++ b/rtl/tdmap_regs.sv
@@ -17,13 +17,13 @@
   output logic [31:0] fwd_wdata,
   input  logic        fwd_done,
   input  logic [31:0] fwd_rdata,
-  input  logic [5:0]  events
+  input  logic [6:0]  events
 );
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
-  localparam logic [31:0] ID_VALUE = {28'h7D4A010, 4'(TONE_LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd1, 4'(TONE_LANES)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -36,8 +36,8 @@
   logic        irq_q;
   logic        local_access;
   logic        error_write;
-  logic [5:0]  error;
-  logic [5:0]  irq_enable;
+  logic [6:0]  error;
+  logic [6:0]  irq_enable;
   logic [31:0] local_value;
 
   assign local_access = cfg_addr == ADDR_ID || cfg_addr == ADDR_ERROR || cfg_addr == ADDR_IRQ_ENABLE;
@@ -46,8 +46,8 @@
   always_comb begin
     case (cfg_addr)
       ADDR_ID: local_value = ID_VALUE;
-      ADDR_ERROR: local_value = {26'd0, error};
-      ADDR_IRQ_ENABLE: local_value = {26'd0, irq_enable};
+      ADDR_ERROR: local_value = {25'd0, error};
+      ADDR_IRQ_ENABLE: local_value = {25'd0, irq_enable};
       default: local_value = '0;
     endcase
   end
@@ -107,9 +107,9 @@
       irq_enable <= '0;
       irq_q <= 1'b0;
     end else begin
-      error <= (error & ~(error_write ? cfg_wdata[5:0] : 6'd0)) | events;
+      error <= (error & ~(error_write ? cfg_wdata[6:0] : 7'd0)) | events;
       if (state == IDLE && cfg_req && cfg_we && cfg_addr == ADDR_IRQ_ENABLE) begin
-        irq_enable <= cfg_wdata[5:0];
+        irq_enable <= cfg_wdata[6:0];
       end
       irq_q <= (error & irq_enable) != '0;
     end
diff -ru a/rtl/tdmap_select.sv b/rtl/tdmap_select.sv
--- a/rtl/tdmap_select.sv
+++ b/rtl/tdmap_select.sv
@@ -36,6 +36,8 @@
   output logic [2*TONE_LANES-1:0][WEIGHT_BITS-1:0] weight_factor,
   output logic                                     weight_clear,
   input  logic [2*TONE_LANES-1:0][TONE_BITS-1:0]   weight_result,
+  input  logic [2*TONE_LANES-1:0]                  weight_clip,
+  output logic                                     err_saturation,
 
   output logic [LANES-1:0]                         tone_valid,
   output logic [LANES-1:0][TONE_BITS-1:0]          tone_data,
@@ -101,6 +103,7 @@
   logic [31:0]                   current_word;
 
   logic [TONE_LANES-1:0]         valid_stage1;
+  logic [UNITS-1:0]              sat_stage2;
   logic [TONE_LANES-1:0]         valid_stage2;
   logic [TONE_LANES-1:0]         last_stage1;
   logic [TONE_LANES-1:0]         last_stage2;
@@ -306,6 +309,19 @@
 
   assign sym_in_done = done_stage2 & input_on;
 
+  // saturation of a selected tone, on every edge of the input clock
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sat_stage2 <= '0;
+    end else begin
+      for (int i = 0; i < UNITS; i++) begin
+        sat_stage2[i] <= valid_stage1[i % TONE_LANES] & weight_clip[i];
+      end
+    end
+  end
+
+  assign err_saturation = |sat_stage2 & input_on;
+
   // idle flag on the free-running clock, valid while the input clock is stopped
   always_ff @(posedge clk_free) begin
     if (!rst_n) begin
diff -ru a/rtl/tdmap_seq.sv b/rtl/tdmap_seq.sv
--- a/rtl/tdmap_seq.sv
+++ b/rtl/tdmap_seq.sv
@@ -11,7 +11,7 @@
   input  logic [31:0]      reg_wdata,
   output logic             reg_done,
   output logic [31:0]      reg_rdata,
-  output logic [5:0]       events,
+  output logic [6:0]       events,
 
   input  logic             det_valid_seen,
   input  logic             sym_start,
@@ -21,6 +21,7 @@
   input  logic             err_first_late,
   input  logic             err_tone_count,
   input  logic             err_mask_code,
+  input  logic             err_saturation,
   output logic             start_allow,
   output sym_cfg_t         next_cfg,
 
@@ -214,7 +215,7 @@
       events <= '0;
       reset_reported <= 1'b0;
     end else begin
-      events <= {!reset_reported, cfg_invalid, err_mask_code, err_tone_count, err_first_late, err_first_early};
+      events <= {err_saturation, !reset_reported, cfg_invalid, err_mask_code, err_tone_count, err_first_late, err_first_early};
       reset_reported <= 1'b1;
     end
   end
diff -ru a/rtl/tdmap_weight.sv b/rtl/tdmap_weight.sv
--- a/rtl/tdmap_weight.sv
+++ b/rtl/tdmap_weight.sv
@@ -5,7 +5,8 @@
   input  logic [TONE_BITS-1:0]   llr_in,
   input  logic [WEIGHT_BITS-1:0] weight_in,
   input  logic                   clear,
-  output logic [TONE_BITS-1:0]   llr_out
+  output logic [TONE_BITS-1:0]   llr_out,
+  output logic                   clip
 );
 
   // floor(x * w / 16) keeps every bit that the rounding below needs
@@ -31,6 +32,7 @@
   endfunction
 
   logic [LLRS_PER_TONE-1:0][6:0] scaled;
+  logic [LLRS_PER_TONE-1:0]      clipped;
 
   always_ff @(posedge clk) begin
     for (int j = 0; j < LLRS_PER_TONE; j++) begin
@@ -44,4 +46,11 @@
     end
   end
 
+  // the rounded result leaves -15 to +15 exactly when scaled is 31 or more, or -32 or less
+  for (genvar j = 0; j < LLRS_PER_TONE; j++) begin : g_clip
+    assign clipped[j] = $signed(scaled[j]) > 7'sd30 || $signed(scaled[j]) < -7'sd31;
+  end
+
+  assign clip = |clipped;
+
 endmodule
