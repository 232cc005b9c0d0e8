--- a/model/tdmap_model.py	2026-12-25 11:16:16.001163376 +0000
+++ b/model/tdmap_model.py	2026-12-25 11:16:16.006128991 +0000
@@ -43,6 +43,7 @@
 MASK_CODE = 1 << 3
 CFG_INVALID = 1 << 4
 CORE_RESET = 1 << 5
+SATURATION = 1 << 6
 
 # register addresses
 ADDR_ID = 0x000
@@ -53,10 +54,23 @@
 ADDR_IRQ_ENABLE = 0x005
 ADDR_MASK = 0x100
 
-ID_VALUE = 0x7D4A0104
+TONE_LANES = 4
+REVISION = 1
 RU_CFG_RESET = 0x000000F5
 
 
+def id_value(revision=REVISION):
+    return 0x7D4A0100 | revision << 4 | TONE_LANES
+
+
+# revision 0 lacks SATURATION and its enable
+def error_bits(revision=REVISION):
+    return 0x7F if revision >= 1 else 0x3F
+
+
+ID_VALUE = id_value()
+
+
 class Xorshift32:
     """Generator shared with the testbench (tdmap_tb, function prng_next)."""
 
@@ -109,6 +123,12 @@
     return max(-15, min(15, value))
 
 
+def clips(llr, weight):
+    """Whether sat15 limits the weighted LLR. A result of exactly -15 or +15 does not."""
+    value = (llr * weight + 16) // 32
+    return value < -15 or value > 15
+
+
 def ru_params(ru_size):
     ru, n_sd, distance = RU_TABLE[ru_size]
     columns = n_sd // distance
@@ -160,7 +180,7 @@
     return mapping
 
 
-def demap_symbol(beats, mask_words, ru_size, seg_mask):
+def demap_symbol(beats, mask_words, ru_size, seg_mask, revision=REVISION):
     """Decoder beats and error bits of one symbol of 1,024 detector beats."""
     _, n_sd, distance, _, _ = ru_params(ru_size)
     segments = active_segments(seg_mask)
@@ -168,6 +188,7 @@
 
     # selection and weighting
     tones = [[[] for _ in range(SEGMENTS)] for _ in range(STREAMS)]
+    clipped = [[[] for _ in range(SEGMENTS)] for _ in range(STREAMS)]
     for segment in segments:
         for bin_index in range(BINS):
             code = mask_code(mask_words, segment, bin_index)
@@ -179,16 +200,18 @@
                 lane = 4 * stream + segment
                 tone_bits = beats[bin_index] >> (IN_TONE_BITS * lane)
                 weight = tone_bits >> 60 & 0x3F
-                llrs = [weigh(signed5(tone_bits >> (LLR_BITS * j)), weight)
-                        for j in range(LLRS_PER_TONE)]
-                tones[stream][segment].append(llrs)
+                inputs = [signed5(tone_bits >> (LLR_BITS * j)) for j in range(LLRS_PER_TONE)]
+                tones[stream][segment].append([weigh(llr, weight) for llr in inputs])
+                clipped[stream][segment].append(any(clips(llr, weight) for llr in inputs))
 
-    # zero fill and truncation
+    # zero fill and truncation; only the kept tones count for SATURATION
     for segment in segments:
         for stream in range(STREAMS):
             kept = tones[stream][segment]
             if len(kept) != n_sd:
                 errors |= TONE_COUNT
+            if revision >= 1 and any(clipped[stream][segment][:n_sd]):
+                errors |= SATURATION
             del kept[n_sd:]
             kept.extend([[0] * LLRS_PER_TONE for _ in range(n_sd - len(kept))])
 
@@ -237,10 +260,12 @@
     """Pin behaviour: framing, register map and one symbol at a time.
 
     Timing is not modelled. Beats go in through det_beat() and symbols come out of
-    outputs in order, each with the configuration it was taken with.
+    outputs in order, each with the configuration it was taken with. Revision 0 is
+    the block up to release 1.2, without SATURATION.
     """
 
-    def __init__(self):
+    def __init__(self, revision=REVISION):
+        self.revision = revision
         self.mask = [0] * MASK_WORDS
         self.core_reset()
         self.cfg_reset()
@@ -262,7 +287,7 @@
     # register port
     def read(self, address):
         if address == ADDR_ID:
-            return ID_VALUE
+            return id_value(self.revision)
         if address == ADDR_CTRL:
             return self.ctrl
         if address == ADDR_RU_CFG:
@@ -290,9 +315,9 @@
             else:
                 self.error |= CFG_INVALID
         elif address == ADDR_ERROR:
-            self.error &= ~data & 0x3F
+            self.error &= ~data & error_bits(self.revision)
         elif address == ADDR_IRQ_ENABLE:
-            self.irq_enable = data & 0x3F
+            self.irq_enable = data & error_bits(self.revision)
         elif ADDR_MASK <= address < ADDR_MASK + MASK_WORDS:
             self.mask[address - ADDR_MASK] = data
 
@@ -323,10 +348,10 @@
         beats = self.current + [0] * (BINS - len(self.current))
         ru_size = self.current_cfg & 0x7
         seg_mask = self.current_cfg >> 4 & 0xF
-        dec_beats, errors = demap_symbol(beats, self.mask, ru_size, seg_mask)
+        dec_beats, errors = demap_symbol(beats, self.mask, ru_size, seg_mask, self.revision)
         self.error |= errors
         self.outputs.append({"ru_cfg": self.current_cfg, "beats": dec_beats,
-                             "errors": errors})
+                             "errors": errors, "saturation": bool(errors & SATURATION)})
         self.symbols_sent += 1
         self.expect_bin = 0
         self.current = []
@@ -392,8 +417,8 @@
                 seen.update(positions)
         count, half = beats_per_symbol(ru_size, seg_mask)
 
-    # framing and registers
-    block = Tdmap()
+    # framing and registers, in revision 0 so that random LLRs raise no SATURATION
+    block = Tdmap(revision=0)
     check(block.read(ADDR_STATUS) & 0x3 == 0x3, "idle after reset")
     block.write(ADDR_RU_CFG, 0x17)
     check(block.read(ADDR_RU_CFG) == RU_CFG_RESET and block.error & CFG_INVALID,
@@ -421,6 +446,64 @@
     truncated, _ = demap_symbol(beats[:200] + [0] * (BINS - 200), mask, 0, 0b0001)
     check(block.outputs[0]["beats"] == truncated, "zero fill after an early first")
 
+    # clip test at the limits of sat15
+    check(not clips(15, 33) and weigh(15, 33) == 15, "+15 from 495/32")
+    check(clips(8, 62) and weigh(8, 62) == 15, "clip from 496/32")
+    check(not clips(-16, 31) and not clips(-8, 62) and weigh(-16, 31) == -15, "-15 from -496/32")
+    check(not clips(-15, 33) and weigh(-15, 33) == -15, "-15 from -495/32")
+    check(clips(-10, 50) and clips(-16, 32) and clips(15, 34), "clips below -15 and above 15")
+    check(not any(clips(llr, weight) for llr in range(-16, 16) for weight in range(32)),
+          "a weight below 32 never clips")
+
+    # revision field and bit 6 of ERROR and IRQ_ENABLE
+    check(Tdmap().read(ADDR_ID) == 0x7D4A0114, "ID of revision 1")
+    check(Tdmap(revision=0).read(ADDR_ID) == 0x7D4A0104, "ID of revision 0")
+    block = Tdmap(revision=0)
+    block.error = 0
+    block.write(ADDR_IRQ_ENABLE, 0x7F)
+    check(block.read(ADDR_IRQ_ENABLE) == 0x3F, "revision 0 has no enable of bit 6")
+    block = Tdmap()
+    block.error = SATURATION
+    block.write(ADDR_IRQ_ENABLE, 0x7F)
+    check(block.read(ADDR_IRQ_ENABLE) == 0x7F and block.irq() == 1, "enable of SATURATION")
+    block.write(ADDR_IRQ_ENABLE, 0x3F)
+    check(block.irq() == 0, "SATURATION with its enable clear")
+    block.write(ADDR_ERROR, 0x3F)
+    check(block.read(ADDR_ERROR) == SATURATION, "a write of 0 to bit 6 keeps it")
+    block.write(ADDR_ERROR, SATURATION)
+    check(block.read(ADDR_ERROR) == 0, "RW1C of SATURATION")
+
+    # SATURATION counts kept data tones only
+    def quiet_tone(llr_value, weight):
+        bits = weight << 60
+        for j in range(LLRS_PER_TONE):
+            bits |= (llr_value & 0x1F) << (LLR_BITS * j)
+        return bits
+
+    def saturation_of(segment, stream, bin_index, llr_value, weight, nbeats=BINS):
+        beats = [quiet_tone(-16, 31) * sum(1 << (IN_TONE_BITS * lane) for lane in range(LANES))
+                 for _ in range(BINS)]
+        lane = 4 * stream + segment
+        beats[bin_index] &= ~(((1 << IN_TONE_BITS) - 1) << (IN_TONE_BITS * lane))
+        beats[bin_index] |= quiet_tone(llr_value, weight) << (IN_TONE_BITS * lane)
+        beats[nbeats:] = [0] * (BINS - nbeats)
+        _, errors = demap_symbol(beats, mask, 0, 0b0001)
+        return errors & SATURATION != 0
+
+    set_mask_code(mask, 0, 400, CODE_DATA)
+    set_mask_code(mask, 0, 99, CODE_PILOT)
+    check(not saturation_of(0, 0, 110, -16, 31), "exactly -15 everywhere")
+    check(saturation_of(0, 1, 123, 8, 62), "one clipped LLR in the last kept tone")
+    check(saturation_of(0, 0, 100, -16, 32), "one clipped LLR in the first kept tone")
+    check(not saturation_of(0, 0, 400, -16, 63), "tone beyond N_SD")
+    check(not saturation_of(0, 0, 99, -16, 63), "pilot tone")
+    check(not saturation_of(1, 0, 110, -16, 63), "segment outside SEG_MASK")
+    check(not saturation_of(0, 0, 50, -16, 63), "unused bin")
+    check(not saturation_of(0, 0, 110, -16, 63, nbeats=110), "fill tone")
+    _, errors = demap_symbol([quiet_tone(8, 62) << (IN_TONE_BITS * 4)] * BINS, mask, 0, 0b0001,
+                             revision=0)
+    check(errors & SATURATION == 0, "revision 0 has no SATURATION")
+
     print("model self-test:", "FAIL" if failures else "PASS")
     return failures == 0
 
