diff -u a/rtl/tdmap_input.sv b/rtl/tdmap_input.sv
--- a/rtl/tdmap_input.sv
+++ b/rtl/tdmap_input.sv
@@ -88,6 +88,8 @@
   assign take = det_valid & det_ready;
 
   // a captured beat waits here while the input clock is stopped
+  // det_valid_seen holds an offer until a beat is taken and has reached the input clock,
+  // because det_valid may fall without a transfer and come back at any interval
   always_ff @(posedge clk_free) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
@@ -103,7 +105,7 @@
       if (take) begin
         port_first <= det_first;
       end
-      det_valid_seen <= det_valid | held;
+      det_valid_seen <= det_valid | held | (det_valid_seen & ~(port_valid & input_on));
       room_q <= &room;
     end
   end
diff -u a/rtl/tdmap_regs.sv b/rtl/tdmap_regs.sv
--- a/rtl/tdmap_regs.sv
+++ b/rtl/tdmap_regs.sv
@@ -23,7 +23,7 @@
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_ERROR = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
-  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd2, 4'(TONE_LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h7D4A01, 4'd3, 4'(TONE_LANES)};
 
   typedef enum logic [1:0] {
     IDLE,
