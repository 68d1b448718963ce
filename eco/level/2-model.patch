Release 1.4: the model gives STATUS bit 2 (level_ready), set at the edge where RESIDUAL_LEVEL takes a
block's value and cleared by a write of 1 unless that write lands in the same edge, and revision 3 in ID.
The saturation and resets cases gain the flag's reads and writes, and the model's tests cover it. The
saturation case also reads STATUS in the edge after block 0's update, so that a flag set one edge late
fails, and its first strobe moves to the first cycle from which transfers can land at all of its level edges.

diff -ruN a/model/ssc_model.py b/model/ssc_model.py
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -12,7 +12,7 @@
 # samples from a block start over which the residuals with the old and the new gains are given
 APPLY_WINDOW = 40
 LANES = CHANNELS // SLOTS
-ID_VALUE = 0x55C0_0002 | LANES << 8
+ID_VALUE = 0x55C0_0003 | LANES << 8
 CONTROL_RESET = {"cancel": 1, "scale": 5, "gain_shift": 8}
 COUNTERS = {0x010: "saturation", 0x014: "late", 0x018: "replace", 0x01C: "format", 0x020: "strobe_error"}
 
@@ -208,6 +208,7 @@
         self.set(("strobe_error",), 0, first, last)
         self.set(("sample_count",), 0, first, last)
         self.set(("residual_level",), 0, first, last)
+        self.set(("level_ready",), 0, first, last)
         for name in COUNTERS.values():
             self.set(("count", name), 0, first, last)
         self.control = dict(CONTROL_RESET)
@@ -658,11 +659,13 @@
         if clip_i or clip_q:
             self.count("saturation", cycle - 1, cycle + 8)
 
-    # RESIDUAL_LEVEL takes a block's sum at the edge after its last residual, unless a core reset falls first
+    # RESIDUAL_LEVEL takes a block's sum at the edge after its last residual, unless a core reset falls first,
+    # and STATUS.level_ready is set at the same edge
     def _residual_level(self, cycle):
         while self.level_updates and self.level_updates[0][0] <= cycle:
             edge, value = self.level_updates.pop(0)
             self.set(("residual_level",), value, edge, edge)
+            self.set(("level_ready",), 1, edge, edge, event=True)
 
     # gain apply
     def _in_apply_window(self, sample):
@@ -740,10 +743,14 @@
             for name, value in new.items():
                 self.set((name,), value, *window, tag=index)
         elif address == 0x008:
-            for bit, name in ((0, "restart"), (1, "strobe_error")):
-                if data >> bit & 1:
-                    op.touched.append((name,))
-                    self.set((name,), 0, *window, tag=index)
+            for bit, name in ((0, "restart"), (1, "strobe_error"), (2, "level_ready")):
+                if not data >> bit & 1:
+                    continue
+                # a clear that lands exactly in the edge of an event loses to it
+                if low == high and self._event_at((name,), low):
+                    continue
+                op.touched.append((name,))
+                self.set((name,), 0, *window, tag=index)
         elif address in COUNTERS:
             name = COUNTERS[address]
             self.counts[name] = 0
@@ -782,6 +789,10 @@
                         setattr(channel, name, 0)
                         self.set((name, number), 0, *window, tag=index)
 
+    def _event_at(self, key, edge):
+        entries = self.fields.get(key, [])
+        return any(first == last == edge and value and tag is None for first, last, value, tag in entries)
+
     def _cancel(self, index, number, low, high):
         channel = self.channels[number]
         judged = channel.judged
@@ -860,7 +871,7 @@
     if address == 0x004:
         return [(("cancel",), 0, 1), (("scale",), 8, 4), (("gain_shift",), 16, 5)]
     if address == 0x008:
-        return [(("restart",), 0, 1), (("strobe_error",), 1, 1)]
+        return [(("restart",), 0, 1), (("strobe_error",), 1, 1), (("level_ready",), 2, 1)]
     if address == 0x00C:
         return [(("sample_count",), 0, 16)]
     if address == 0x024:
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -16,6 +16,7 @@
 STROBE_ERROR_COUNT = 0x020
 RESIDUAL_LEVEL = 0x024
 FIRST_TRANSFER = 80
+LEVEL_READY = 0x4
 
 
 def config_address(channel):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,9 +7,9 @@
 import time
 from pathlib import Path
 
-from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT, SATURATION_COUNT,
-                   STATUS, STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address,
-                   gain_address, gain_word, request_landing_at)
+from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, LEVEL_READY, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT,
+                   SATURATION_COUNT, STATUS, STROBE_ERROR_COUNT, Case, config_address, config_word, control_word,
+                   flags_address, gain_address, gain_word, request_landing_at)
 from signals import CARRIER, GLONASS_L1, GLONASS_STEP, Satellite, b1i_select, ca_select, mix
 from ssc_arith import BLOCK, DELAY, SLOTS, SYSTEM_B1I, SYSTEM_CA, SYSTEM_GLONASS, VISIT_LAG
 from ssc_model import (APB_SPACING, CLOCK_FS, arrange, clock_edge_fs, first_clock_edge_after, first_pclk_edge_at,
@@ -346,6 +346,8 @@
     case.read(case.cycle(1050), 0x000)
     for period in (1500, 1560, 1780):
         case.read(case.cycle(period), RESIDUAL_LEVEL)
+    # level_ready is set before each core reset and reads 0 after it
+    case.read(case.cycle(1780), STATUS)
 
     # rst_n falls 1.25 cycles after a pclk request edge in mid-sample, and after two beats of a set
     edge = first_pclk_edge_at(clock_edge_fs(case.cycle(RESETS_FALL_PERIOD, 6)))
@@ -406,7 +408,9 @@
     case.read(case.cycle(1320, 0, c0=c1), RESIDUAL_LEVEL)
     case.at_landing(case.read(0, RESIDUAL_LEVEL), case.level_edge(0, c0=c1) + 1)
     case.read(case.cycle(1560, 0, c0=c1), RESIDUAL_LEVEL)
+    case.read(case.cycle(1560, 0, c0=c1), STATUS)
     rise = short_resets(case, case.cycle(1600, 0, c0=c1))
+    case.read(rise + 300, STATUS)
     set_after_reset(case, rise)
     interrupted_bursts(case, rise + 800)
     return case
@@ -753,11 +757,15 @@
 
 
 def saturation():
-    # the first strobe is placed so that a read can land at the edges where RESIDUAL_LEVEL takes blocks 1 and 3
-    for first_strobe in range(40, 72):
+    # the first strobe is placed so that a transfer can land at the edges where RESIDUAL_LEVEL takes blocks 1 to 4,
+    # and at the edge after the one where it takes block 0
+    for first_strobe in range(40, 400):
         case = Case("saturation", SATURATION_PERIODS, seed=20, first_strobe=first_strobe)
-        if all(request_landing_at(case.level_edge(block)) is not None for block in (1, 3)):
+        if (all(request_landing_at(case.level_edge(block)) is not None for block in (1, 2, 3, 4))
+                and request_landing_at(case.level_edge(0) + 1) is not None):
             break
+    else:
+        raise ValueError("saturation: no first strobe lets transfers land at the level edges")
     case.noise = 0.4
     strong = gps(8, 5.0, 700.0, offset=0.0)
     weak = beidou(11, 1.0, 1300.0, offset=0.5)
@@ -794,6 +802,7 @@
         case.read(case.cycle(period), gain_address(24))
     case.read(case.cycle(2590), SATURATION_COUNT)
     clipped_level(case)
+    level_ready(case)
     return case
 
 
@@ -808,6 +817,32 @@
     case.write(case.cycle(2600), CONTROL, control_word(cancel=0, scale=2, gain_shift=7))
 
 
+def level_ready(case):
+    # STATUS.level_ready from block 0's end on: a read in the edge after the update sees it, reads leave it, a
+    # write of 0 leaves it even straight after a write with bit 2 set, and a write of 1 clears it
+    case.read(case.cycle(1100), STATUS)
+    first = case.level_edge(0)
+    case.at_landing(case.read(0, STATUS), first + 1)
+    case.read(first + SLOTS * 40, STATUS)
+    case.read(first + SLOTS * 40, STATUS)
+    ignored = case.write(first + SLOTS * 80, 0x000, 0xFFFF_FFFF)
+    case.burst(ignored, [(True, STATUS, 0), (False, STATUS, 0)])
+    case.write(first + SLOTS * 120, STATUS, LEVEL_READY)
+    case.read(first + SLOTS * 120, STATUS)
+
+    # block 1 sets it again and a write clears it, then a clear that lands in the edge where block 2 ends
+    # loses to the update
+    case.write(case.level_edge(1) + SLOTS * 40, STATUS, LEVEL_READY)
+    case.read(case.level_edge(1) + SLOTS * 40, STATUS)
+    case.at_landing(case.write(0, STATUS, LEVEL_READY), case.level_edge(2))
+    case.read(case.level_edge(2) + SLOTS * 10, STATUS)
+
+    # cleared after block 3, it still reads 0 at the edge where block 4 sets it
+    case.write(case.level_edge(3) + SLOTS * 40, STATUS, LEVEL_READY)
+    case.at_landing(case.read(0, STATUS), case.level_edge(4))
+    case.read(case.level_edge(4) + SLOTS * 10, STATUS)
+
+
 # first landing edge of each sweep write, counted from the cycle of its channel's block-end visit
 SWEEP = (-6, -5, -4, -3, -2, 0, 1, 2, 3, 4, 5, 7)
 # the sweep's channels are activated at the visit of sample 1535, the last residual of the converging
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,8 +1,8 @@
 import unittest
 
-from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT, STATUS,
-                   STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address, gain_address,
-                   gain_word, request_landing_at)
+from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, LEVEL_READY, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT,
+                   STATUS, STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address,
+                   gain_address, gain_word, request_landing_at)
 from signals import CARRIER, Satellite, ca_select
 from ssc_arith import BLOCK, SLOTS, SYSTEM_CA, VISIT_LAG
 from ssc_model import (ID_VALUE, clock_edge_fs, core_reset_fs, first_clock_edge_after, first_pclk_edge_at, landing,
@@ -64,7 +64,7 @@
         missing = case.read(case.cycle(130), 0x40C)
         unmapped = case.read(case.cycle(130), 0x028)
         prepare(case)
-        self.assertEqual(ID_VALUE, 0x55C0_0402)
+        self.assertEqual(ID_VALUE, 0x55C0_0403)
         self.assertEqual([op.expect for op in reads[:3]], [ID_VALUE, 0x0008_0501, 1])
         self.assertEqual([op.expect for op in counts], [1, 1])
         self.assertEqual(cleared.expect, 0)
@@ -139,6 +139,84 @@
             case.at_landing(case.read(0, RESIDUAL_LEVEL), edge + 2)
 
 
+def status(block, edge):
+    found = block.read_value(STATUS, edge, edge)
+    return found and found[0]
+
+
+def landing_strobe(offset):
+    """The first strobe from which a transfer can land at block 0's level edge plus offset."""
+    return next(start for start in range(40, 72)
+                if request_landing_at(Case("edge", 1, first_strobe=start).level_edge(0) + offset))
+
+
+class LevelReady(unittest.TestCase):
+    def quiet(self, periods, **options):
+        case = Case("ready", periods, seed=4, **options)
+        case.samples(0, periods)
+        return case
+
+    def test_set_at_the_level_edge(self):
+        case = self.quiet(1700)
+        case.write(case.cycle(100), STATUS, 0x3)
+        block = prepare(case)
+        edge = case.level_edge(0)
+        self.assertEqual(block.read_value(STATUS, edge, edge)[1], 0x7)
+        self.assertEqual([status(block, edge - 1), status(block, edge), status(block, edge + 1)], [0, 0, LEVEL_READY])
+        self.assertIsNone(block.read_value(STATUS, edge - 1, edge + 1))
+
+    def test_reads_and_writes(self):
+        case = self.quiet(1800)
+        edge = case.level_edge(0)
+        before = case.read(case.cycle(1200), STATUS)
+        reads = [case.read(edge + SLOTS * 10, STATUS) for _ in range(2)]
+        ignored = case.write(edge + SLOTS * 30, 0x000, 0xFFFF_FFFF)
+        kept = case.burst(ignored, [(True, STATUS, 0), (False, STATUS, 0)])[-1]
+        case.write(edge + SLOTS * 60, STATUS, LEVEL_READY)
+        cleared = case.read(edge + SLOTS * 60, STATUS)
+        block = prepare(case)
+        self.assertEqual(before.expect, 1)
+        self.assertEqual([op.expect for op in reads + [kept]], [1 | LEVEL_READY] * 3)
+        self.assertEqual((cleared.expect, cleared.mask), (1, 0x7))
+
+    def test_update_wins_at_its_edge(self):
+        for offset, expect in ((0, LEVEL_READY), (1, 0)):
+            case = self.quiet(1800, first_strobe=landing_strobe(offset))
+            edge = case.level_edge(0)
+            case.write(case.cycle(1200), STATUS, LEVEL_READY | 1)
+            write = case.at_landing(case.write(0, STATUS, LEVEL_READY), edge + offset)
+            after = case.read(edge + SLOTS * 10, STATUS)
+            prepare(case)
+            self.assertEqual(write.window_edges, (edge + offset, edge + offset))
+            self.assertEqual(after.expect, expect)
+
+    def test_clear_across_the_edge_is_placed_clear_of_it(self):
+        # the request edge whose window runs from the edge before the update to the one after it
+        first_strobe = landing_strobe(-1)
+        case = self.quiet(1800, first_strobe=first_strobe)
+        edge = case.level_edge(0)
+        request = request_landing_at(edge - 1)
+        self.assertEqual(landing(request), (edge - 1, edge + 1))
+        moved = case.write(first_clock_edge_after(pclk_edge_fs(request)) - 1, STATUS, LEVEL_READY)
+        prepare(case)
+        self.assertGreater(moved.edge, request)
+        self.assertGreater(moved.window_edges[0], edge)
+        case = self.quiet(1800, first_strobe=first_strobe)
+        case.at_edge(case.write(0, STATUS, LEVEL_READY), request)
+        with self.assertRaises(ValueError):
+            prepare(case)
+
+    def test_core_reset_clears(self):
+        case = self.quiet(2000)
+        fall = case.level_edge(0) + SLOTS * 50
+        case.scenario.core_resets.append((fall, fall + 20))
+        before = case.read(fall - SLOTS * 30, STATUS)
+        after = case.read(fall + 400, STATUS)
+        block = prepare(case)
+        self.assertEqual((before.expect, after.expect), (1 | LEVEL_READY, 1))
+        self.assertEqual(status(block, fall + 30), 1)
+
+
 class Lateness(unittest.TestCase):
     def test_limit(self):
         case = Case("lateness", 300)
