diff -u a/model/tdmap_model.py b/model/tdmap_model.py
--- a/model/tdmap_model.py
+++ b/model/tdmap_model.py
@@ -55,7 +55,7 @@
 ADDR_MASK = 0x100
 
 TONE_LANES = 4
-REVISION = 1
+REVISION = 2
 RU_CFG_RESET = 0x000000F5
 
 
@@ -293,8 +293,10 @@
         if address == ADDR_RU_CFG:
             return self.ru_cfg
         if address == ADDR_STATUS:
-            idle = 1 if self.expect_bin == 0 else 0
-            return (self.symbols_sent & 0xFFFF) << 16 | idle << 1 | idle
+            # a closed symbol leaves at once here, so IDLE is INPUT_IDLE
+            input_idle = int(self.expect_bin == 0)
+            idle = input_idle
+            return (self.symbols_sent & 0xFFFF) << 16 | input_idle << 1 | idle
         if address == ADDR_ERROR:
             return self.error
         if address == ADDR_IRQ_ENABLE:
@@ -436,11 +438,13 @@
     for index, beat in enumerate(beats[:200]):
         block.det_beat(index == 0, beat)
     check(block.error == FIRST_LATE, "late first")
+    check(block.read(ADDR_STATUS) == 0, "IDLE and INPUT_IDLE 0 inside a symbol")
     block.det_beat(True, beats[0])
     check(block.error == FIRST_LATE | FIRST_EARLY and len(block.outputs) == 1, "early first")
     for beat in beats[1:]:
         block.det_beat(False, beat)
     check(len(block.outputs) == 2, "symbol count")
+    check(block.read(ADDR_STATUS) == 0x00020003, "STATUS after two symbols")
     reference, _ = demap_symbol(beats, mask, 0, 0b0001)
     check(block.outputs[1]["beats"] == reference, "framing changes a clean symbol")
     truncated, _ = demap_symbol(beats[:200] + [0] * (BINS - 200), mask, 0, 0b0001)
@@ -456,7 +460,8 @@
           "a weight below 32 never clips")
 
     # revision field and bit 6 of ERROR and IRQ_ENABLE
-    check(Tdmap().read(ADDR_ID) == 0x7D4A0114, "ID of revision 1")
+    check(Tdmap().read(ADDR_ID) == 0x7D4A0124, "ID of revision 2")
+    check(Tdmap(revision=1).read(ADDR_ID) == 0x7D4A0114, "ID of revision 1")
     check(Tdmap(revision=0).read(ADDR_ID) == 0x7D4A0104, "ID of revision 0")
     block = Tdmap(revision=0)
     block.error = 0
