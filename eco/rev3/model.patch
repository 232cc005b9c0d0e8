diff -u a/model/tdmap_model.py b/model/tdmap_model.py
--- a/model/tdmap_model.py
+++ b/model/tdmap_model.py
@@ -55,7 +55,7 @@
 ADDR_MASK = 0x100
 
 TONE_LANES = 4
-REVISION = 2
+REVISION = 3
 RU_CFG_RESET = 0x000000F5
 
 
@@ -460,7 +460,8 @@
           "a weight below 32 never clips")
 
     # revision field and bit 6 of ERROR and IRQ_ENABLE
-    check(Tdmap().read(ADDR_ID) == 0x7D4A0124, "ID of revision 2")
+    check(Tdmap().read(ADDR_ID) == 0x7D4A0134, "ID of revision 3")
+    check(Tdmap(revision=2).read(ADDR_ID) == 0x7D4A0124, "ID of revision 2")
     check(Tdmap(revision=1).read(ADDR_ID) == 0x7D4A0114, "ID of revision 1")
     check(Tdmap(revision=0).read(ADDR_ID) == 0x7D4A0104, "ID of revision 0")
     block = Tdmap(revision=0)
