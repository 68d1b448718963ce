--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -12,7 +12,7 @@
 # samples from a block start over which the residuals with the old and the new gains are given
 APPLY_WINDOW = 40
 LANES = CHANNELS // SLOTS
-ID_VALUE = 0x55C0_0001 | LANES << 8
+ID_VALUE = 0x55C0_0002 | LANES << 8
 CONTROL_RESET = {"cancel": 1, "scale": 5, "gain_shift": 8}
 COUNTERS = {0x010: "saturation", 0x014: "late", 0x018: "replace", 0x01C: "format", 0x020: "strobe_error"}
 
@@ -68,6 +68,8 @@
     window: tuple = None
     abandon: bool = False
     exact: bool = False
+    # the clk edge at which the transfer is taken to be carried out, where a read must tell one edge from the next
+    lands: int = None
     min_edge: int = 0
     edge: int = None
     expect: int = 0
@@ -205,6 +207,7 @@
         self.set(("restart",), 1, first, last)
         self.set(("strobe_error",), 0, first, last)
         self.set(("sample_count",), 0, first, last)
+        self.set(("residual_level",), 0, first, last)
         for name in COUNTERS.values():
             self.set(("count", name), 0, first, last)
         self.control = dict(CONTROL_RESET)
@@ -226,6 +229,8 @@
         self.ending = {}
         self.cancels = {}
         self.cancelled_due = {}
+        self.level_sum = 0
+        self.level_updates = []
 
     def count(self, name, first, last):
         self.counts[name] = min(self.counts[name] + 1, COUNTER - 1)
@@ -273,6 +278,7 @@
         self.previous_transfer = self.previous_lag = -100
         self.last_activation = {}
         for cycle in range(scenario.end + 1):
+            self._residual_level(cycle)
             if cycle in falls:
                 self._core_fall(cycle, falls[cycle])
             if cycle in rises:
@@ -645,9 +651,19 @@
             self.apply_inputs[sample] = (x_i, x_q, cancel, scale, present, res_i, res_q)
         if present <= self.scenario.end:
             self.residuals.append((present, res_i, res_q))
+        self.level_sum += abs(res_i) + abs(res_q)
+        if sample % BLOCK == BLOCK - 1:
+            self.level_updates.append((present + 1, self.level_sum))
+            self.level_sum = 0
         if clip_i or clip_q:
             self.count("saturation", cycle - 1, cycle + 8)
 
+    # RESIDUAL_LEVEL takes a block's sum at the edge after its last residual, unless a core reset falls first
+    def _residual_level(self, cycle):
+        while self.level_updates and self.level_updates[0][0] <= cycle:
+            edge, value = self.level_updates.pop(0)
+            self.set(("residual_level",), value, edge, edge)
+
     # gain apply
     def _in_apply_window(self, sample):
         start = self.scenario.gain_apply
@@ -691,6 +707,10 @@
         if op.problems:
             raise Conflict(index, op.problems[0])
         op.window_edges = (landing(op.edge)[0], landing(op.latest)[1])
+        if op.lands is not None:
+            if op.edge != op.latest or not op.window_edges[0] <= op.lands <= op.window_edges[1]:
+                raise ValueError(f"{self.scenario.name}: a transfer from edge {op.edge} cannot land at {op.lands}")
+            op.window_edges = (op.lands, op.lands)
         op.applied_old = None
         op.touched = []
         op.timing = op.timings[0] if len(set(op.timings)) == 1 else "mixed"
@@ -843,6 +863,8 @@
         return [(("restart",), 0, 1), (("strobe_error",), 1, 1)]
     if address == 0x00C:
         return [(("sample_count",), 0, 16)]
+    if address == 0x024:
+        return [(("residual_level",), 0, 17)]
     if address in COUNTERS:
         return [(("count", COUNTERS[address]), 0, 16)]
     if address < 0x400:
--- a/model/cases.py
+++ b/model/cases.py
@@ -3,7 +3,7 @@
 
 import ssc_model
 from signals import mix
-from ssc_arith import SLOTS, VISIT_LAG
+from ssc_arith import BLOCK, DELAY, SLOTS, VISIT_LAG
 from ssc_model import (LANES, PCLK_FS, PCLK_OFFSET_FS, TOOK, ApbOp, Beat, Scenario, core_reset_fs,
                        first_clock_edge_after, first_pclk_edge_at, clock_edge_fs, landing, pclk_edge_fs, served_after,
                        solve)
@@ -14,6 +14,7 @@
 REPLACE_COUNT = 0x018
 FORMAT_COUNT = 0x01C
 STROBE_ERROR_COUNT = 0x020
+RESIDUAL_LEVEL = 0x024
 FIRST_TRANSFER = 80
 
 
@@ -52,6 +53,20 @@
     return first_clock_edge_after(pclk_edge_fs(op.latest + max(TOOK[timing][1] for timing in op.timings)))
 
 
+# The interface lets a transfer land at any clk edge from the third to the fifth after its request edge. A read
+# that must tell the edge at which a register changes from the next one is taken to land at this one, the third,
+# which is the earliest that the two-flop synchronizer allows.
+EXACT_LANDING = 3
+
+
+def request_landing_at(cycle):
+    """The pclk edge from which a transfer lands at clk edge `cycle` under EXACT_LANDING, or None."""
+    edge = first_pclk_edge_at(clock_edge_fs(cycle - 8))
+    while first_clock_edge_after(pclk_edge_fs(edge)) + EXACT_LANDING - 1 < cycle:
+        edge += 1
+    return edge if first_clock_edge_after(pclk_edge_fs(edge)) + EXACT_LANDING - 1 == cycle else None
+
+
 class Case:
     """A bench run: stimulus written by hand, expectations from the model."""
 
@@ -157,6 +172,19 @@
                 return edge
             edge += 1
 
+    def at_landing(self, op, cycle):
+        """Request the transfer at the pclk edge from which it lands at clk edge `cycle` under EXACT_LANDING."""
+        edge = request_landing_at(cycle)
+        if edge is None:
+            raise ValueError(f"{self.name}: no request edge lands a transfer at clk edge {cycle}")
+        self.at_edge(op, edge)
+        op.lands = cycle
+        return op
+
+    def level_edge(self, block, c0=None):
+        """The clk edge at which RESIDUAL_LEVEL takes the sum of a block, the one after its last residual."""
+        return self.cycle(BLOCK * block + BLOCK - 1 + DELAY, 0, c0) + 1
+
     def edge_landing_from(self, cycle):
         """The first pclk edge whose transfer lands no earlier than the clk edge `cycle`, and its landing."""
         edge = first_pclk_edge_at(clock_edge_fs(cycle - 6))
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,9 +7,9 @@
 import time
 from pathlib import Path
 
-from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, SAMPLE_COUNT, SATURATION_COUNT, STATUS,
-                   STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address, gain_address,
-                   gain_word)
+from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT, SATURATION_COUNT,
+                   STATUS, STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address,
+                   gain_address, gain_word, request_landing_at)
 from signals import CARRIER, GLONASS_L1, GLONASS_STEP, Satellite, b1i_select, ca_select, mix
 from ssc_arith import BLOCK, DELAY, SLOTS, SYSTEM_B1I, SYSTEM_CA, SYSTEM_GLONASS, VISIT_LAG
 from ssc_model import (APB_SPACING, CLOCK_FS, arrange, clock_edge_fs, first_clock_edge_after, first_pclk_edge_at,
@@ -329,7 +329,9 @@
         case.words(case.cycle(activation - 2) + 6, words[resume:], firsts=[0] * (4 - resume))
 
 
-RESETS_PERIODS = 2720
+RESETS_PERIODS = 3680
+# the first core reset falls in block 1, after RESIDUAL_LEVEL has taken block 0
+RESETS_FALL_PERIOD = 1800
 
 
 def resets():
@@ -434,9 +436,11 @@
         case.send(case.cycle(300 + channel), channel, satellite, 5)
         set_up(case, setup, channel, case.cycle(300 + channel), 5)
     case.read(case.cycle(1050), 0x000)
+    for period in (1500, 1560, 1780):
+        case.read(case.cycle(period), RESIDUAL_LEVEL)
 
     # rst_n falls 1.25 cycles after a pclk request edge in mid-sample, and after two beats of a set
-    edge = first_pclk_edge_at(clock_edge_fs(case.cycle(1100, 6)))
+    edge = first_pclk_edge_at(clock_edge_fs(case.cycle(RESETS_FALL_PERIOD, 6)))
     fall = first_clock_edge_after(pclk_edge_fs(edge))
     case.at_edge(case.read(0, SAMPLE_COUNT), edge)
     case.at_edge(case.read(0, STATUS), edge + 9)
@@ -356,8 +360,11 @@
     for cycle in range(case.cycle((fall - case.c0) // SLOTS + 1), rise + 2, SLOTS):
         case.strobe(cycle, (1, -1))
     # the first strobe after the release comes long after the lanes would drain, and the software's first
-    # accesses run in scan mode with shift off, which changes nothing while the reset pins hold still
+    # accesses run in scan mode with shift off, which changes nothing while the reset pins hold still. It is
+    # placed so that a read can land at the edge after the one where RESIDUAL_LEVEL takes the first block.
     c1 = rise + 202
+    while request_landing_at(case.level_edge(0, c0=c1) + 1) is None:
+        c1 += 1
     case.samples(0, RESETS_PERIODS - (c1 - case.c0) // SLOTS - 2, c0=c1)
     case.scenario.scan_windows.append((rise + 250, rise + 2000))
     cut_by_reset(case, fall, c1, signals[0])
@@ -466,6 +473,7 @@
     case.read(rise + 400, config_address(6))
     case.read(rise + 400, CONTROL)
     case.read(rise + 400, FORMAT_COUNT)
+    case.read(rise + 400, RESIDUAL_LEVEL)
     first = [op for op in case.scenario.ops if op.earliest in (rise + 300, rise + 400)]
     scan = case.scenario.scan_windows[-1]
     case.require("the first accesses after the release land in scan mode",
@@ -395,7 +403,10 @@
     for channel in channels:
         read_channel(case, case.cycle(1300, 0, c0=c1), channel)
     counted_stamp(case, rise, counted, signals[2])
-    rise = short_resets(case, case.cycle(1340, 0, c0=c1))
+    case.read(case.cycle(1320, 0, c0=c1), RESIDUAL_LEVEL)
+    case.at_landing(case.read(0, RESIDUAL_LEVEL), case.level_edge(0, c0=c1) + 1)
+    case.read(case.cycle(1560, 0, c0=c1), RESIDUAL_LEVEL)
+    rise = short_resets(case, case.cycle(1600, 0, c0=c1))
     set_after_reset(case, rise)
     interrupted_bursts(case, rise + 800)
     return case
@@ -738,14 +749,21 @@
     return case
 
 
+SATURATION_PERIODS = 3630
+
+
 def saturation():
-    case = Case("saturation", 2600, seed=20)
+    # the first strobe is placed so that a read can land at the edges where RESIDUAL_LEVEL takes blocks 1 and 3
+    for first_strobe in range(40, 72):
+        case = Case("saturation", SATURATION_PERIODS, seed=20, first_strobe=first_strobe)
+        if all(request_landing_at(case.level_edge(block)) is not None for block in (1, 3)):
+            break
     case.noise = 0.4
     strong = gps(8, 5.0, 700.0, offset=0.0)
     weak = beidou(11, 1.0, 1300.0, offset=0.5)
     quadrature = gps(9, 2.0, -900.0, offset=1.57)
     case.satellites = [strong, weak, quadrature]
-    case.samples(0, 2600)
+    case.samples(0, SATURATION_PERIODS)
     # a small scale clips the residual, which the strong channel at gain zero correlates past 21 bits; the
     # gains of both strong channels saturate at the first update
     case.write(0, CONTROL, control_word(scale=2, gain_shift=2))
@@ -775,9 +793,21 @@
         case.read(case.cycle(period), gain_address(8))
         case.read(case.cycle(period), gain_address(24))
     case.read(case.cycle(2590), SATURATION_COUNT)
+    clipped_level(case)
     return case
 
 
+def clipped_level(case):
+    # RESIDUAL_LEVEL of blocks of clipped residuals, with cancel clear from early in block 3 on. The reads
+    # at the edges where it takes blocks 1 and 3 still return blocks 0 and 2.
+    case.read(case.cycle(1100), RESIDUAL_LEVEL)
+    for block in range(5):
+        case.read(case.level_edge(block) + SLOTS * 20, RESIDUAL_LEVEL)
+    for block in (1, 3):
+        case.at_landing(case.read(0, RESIDUAL_LEVEL), case.level_edge(block))
+    case.write(case.cycle(2600), CONTROL, control_word(cancel=0, scale=2, gain_shift=7))
+
+
 # first landing edge of each sweep write, counted from the cycle of its channel's block-end visit
 SWEEP = (-6, -5, -4, -3, -2, 0, 1, 2, 3, 4, 5, 7)
 # the sweep's channels are activated at the visit of sample 1535, the last residual of the converging
@@ -896,7 +926,7 @@
                        (False, gain_address(20), 0),
                        (False, FORMAT_COUNT, 0),
                        (False, 0x7FC, 0),
-                       (True, 0x024, 0x1234_5678),
+                       (True, 0x028, 0x1234_5678),
                        (False, config, 0)])
 
 
@@ -951,9 +981,9 @@
     case.write(case.cycle(450), FORMAT_COUNT, 0)
     case.read(case.cycle(450), FORMAT_COUNT)
     case.read(case.cycle(450), STROBE_ERROR_COUNT)
-    for address in (0x003, 0x024, 0x3FC, 0x40C, 0x7FC, 0x800, 0xFFC):
+    for address in (0x003, 0x028, 0x3FC, 0x40C, 0x7FC, 0x800, 0xFFC):
         case.read(case.cycle(500), address)
-    case.write(case.cycle(520), 0x024, 0xFFFFFFFF)
+    case.write(case.cycle(520), 0x028, 0xFFFFFFFF)
     case.write(case.cycle(520), 0x000, 0xFFFFFFFF)
     case.write(case.cycle(520), SAMPLE_COUNT, 0xFFFFFFFF)
     last = case.channel_count - 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,9 +1,10 @@
 import unittest
 
-from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, SAMPLE_COUNT, STATUS, STROBE_ERROR_COUNT, Case,
-                   config_address, config_word, flags_address, gain_address, gain_word)
+from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, RESIDUAL_LEVEL, SAMPLE_COUNT, STATUS,
+                   STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address, gain_address,
+                   gain_word, request_landing_at)
 from signals import CARRIER, Satellite, ca_select
-from ssc_arith import SLOTS, SYSTEM_CA, VISIT_LAG
+from ssc_arith import BLOCK, SLOTS, SYSTEM_CA, VISIT_LAG
 from ssc_model import (ID_VALUE, clock_edge_fs, core_reset_fs, first_clock_edge_after, first_pclk_edge_at, landing,
                        pclk_edge_fs, solve)
 
@@ -61,11 +62,81 @@
         case.write(case.cycle(120), STROBE_ERROR_COUNT, 0)
         cleared = case.read(case.cycle(120), STROBE_ERROR_COUNT)
         missing = case.read(case.cycle(130), 0x40C)
+        unmapped = case.read(case.cycle(130), 0x028)
         prepare(case)
+        self.assertEqual(ID_VALUE, 0x55C0_0402)
         self.assertEqual([op.expect for op in reads[:3]], [ID_VALUE, 0x0008_0501, 1])
         self.assertEqual([op.expect for op in counts], [1, 1])
         self.assertEqual(cleared.expect, 0)
         self.assertEqual(missing.slverr, 1)
+        self.assertEqual(unmapped.slverr, 1)
+
+
+def level(block, edge):
+    found = block.read_value(RESIDUAL_LEVEL, edge, edge)
+    return found and found[0]
+
+
+def magnitudes(residuals):
+    return sum(abs(value_i) + abs(value_q) for _, value_i, value_q in residuals)
+
+
+class ResidualLevel(unittest.TestCase):
+    def noisy(self, periods, **options):
+        case = Case("level", periods, seed=3, **options)
+        case.noise = 1.5
+        signal = satellite()
+        case.satellites = [signal]
+        case.samples(0, periods)
+        case.write(0, CONTROL, control_word(cancel=0, scale=2))
+        return case
+
+    def test_block_sums_and_their_edges(self):
+        case = self.noisy(2200)
+        block = prepare(case)
+        residuals = block.residuals
+        self.assertEqual(residuals[0][0], case.c0 + SLOTS * 1025)
+        first, second = magnitudes(residuals[:BLOCK]), magnitudes(residuals[BLOCK:2 * BLOCK])
+        self.assertTrue(0 < first < 1 << 17 and first != second)
+        self.assertTrue(any(value in (127, -127) for _, value, _ in residuals[:BLOCK]))
+        for number, (old, new) in enumerate(((0, first), (first, second))):
+            edge = case.level_edge(number)
+            self.assertEqual(edge, residuals[BLOCK * number + BLOCK - 1][0] + 1)
+            self.assertEqual([level(block, edge - 1), level(block, edge), level(block, edge + 1)], [old, old, new])
+            self.assertEqual(level(block, edge + SLOTS * BLOCK), new)
+        self.assertIsNone(block.read_value(RESIDUAL_LEVEL, case.level_edge(1) - 1, case.level_edge(1) + 1))
+
+    def test_reset_in_mid_block(self):
+        case = self.noisy(3400)
+        fall = case.cycle(1800, 5)
+        case.scenario.core_resets.append((fall, fall + 20))
+        start = min(cycle for cycle in case.scenario.strobes if cycle >= fall + 22)
+        case.write(fall + 300, CONTROL, control_word(cancel=0, scale=2))
+        block = prepare(case)
+        before = [entry for entry in block.residuals if entry[0] < fall]
+        after = [entry for entry in block.residuals if entry[0] > fall]
+        self.assertEqual(level(block, fall), magnitudes(before[:BLOCK]))
+        self.assertEqual(level(block, fall + 30), 0)
+        edge = case.level_edge(0, c0=start)
+        self.assertEqual(after[0][0], start + SLOTS * 1025)
+        self.assertEqual(level(block, edge), 0)
+        self.assertEqual(level(block, edge + 1), magnitudes(after[:BLOCK]))
+
+    def test_read_at_the_edge(self):
+        first_strobe = next(start for start in range(40, 72)
+                            if request_landing_at(Case("edge", 1, first_strobe=start).level_edge(0) + 1))
+        case = self.noisy(1600, first_strobe=first_strobe)
+        edge = case.level_edge(0)
+        exact = case.at_landing(case.read(0, RESIDUAL_LEVEL), edge + 1)
+        early = case.at_edge(case.read(0, RESIDUAL_LEVEL), request_landing_at(edge + 1) - 20)
+        write = case.write(edge + 200, RESIDUAL_LEVEL, 0xFFFF_FFFF)
+        later = case.read(edge + 200, RESIDUAL_LEVEL)
+        block = prepare(case)
+        self.assertEqual(exact.mask, 0x1_FFFF)
+        self.assertEqual(exact.expect, magnitudes(block.residuals[:BLOCK]))
+        self.assertEqual((early.expect, write.slverr, later.expect), (0, 0, exact.expect))
+        with self.assertRaises(ValueError):
+            case.at_landing(case.read(0, RESIDUAL_LEVEL), edge + 2)
 
 
 class Lateness(unittest.TestCase):
