import unittest

from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, SAMPLE_COUNT, STATUS, STROBE_ERROR_COUNT, Case,
                   config_address, config_word, flags_address, gain_address, gain_word)
from signals import CARRIER, Satellite, ca_select
from ssc_arith import SLOTS, SYSTEM_CA, VISIT_LAG
from ssc_model import (ID_VALUE, clock_edge_fs, core_reset_fs, first_clock_edge_after, first_pclk_edge_at, landing,
                       pclk_edge_fs, solve)


def prepare(case):
    case.scenario.beats.sort(key=lambda beat: beat.cycle)
    case.scenario.ops.sort(key=lambda op: op.earliest)
    return solve(case.scenario)


def satellite():
    return Satellite(SYSTEM_CA, ca_select(5), CARRIER[SYSTEM_CA], 1000.0, 2.0)


class Latency(unittest.TestCase):
    def test_impulse(self):
        case = Case("impulse", 1100)
        case.samples(0, 1100, source=lambda period: (3, -2) if period == 5 else (0, 0))
        block = prepare(case)
        found = [entry for entry in block.residuals if entry[1:] != (0, 0)]
        self.assertEqual(found, [(case.c0 + SLOTS * (5 + 1025), 24, -16)])
        self.assertEqual(block.residuals[0][0], case.c0 + SLOTS * 1025)


class Restart(unittest.TestCase):
    def build(self, counted):
        case = Case("restart", 2400)
        signal = satellite()
        case.satellites = [signal]
        case.samples(0, 2400)
        fall = case.cycle(700, 5)
        case.scenario.core_resets.append((fall, fall + 30))
        case.write(case.cycle(720), config_address(9), config_word(1, signal.system, signal.code_select))
        case.write(case.cycle(720), gain_address(9), gain_word(4400, 1200))
        strobes = [cycle for cycle, _, _ in prepare(case).residuals if cycle > fall]
        if counted:
            case.send(strobes[20] + 1, 9, signal, 20 + 200)
        start = min(cycle for cycle in case.scenario.strobes if cycle >= fall + 32)
        return strobes, start, prepare(case).residuals

    def test_stamps_from_residual_strobes(self):
        strobes, start, plain = self.build(False)
        self.assertEqual(strobes[0], start + SLOTS * 1025)
        _, _, counted = self.build(True)
        changed = [cycle for (cycle, *value), (_, *other) in zip(counted, plain) if value != other]
        self.assertEqual(changed[0], strobes[0] + SLOTS * 220)


class Registers(unittest.TestCase):
    def test_reset_values_and_clears(self):
        case = Case("registers", 200)
        case.samples(0, 200, skip=(20,))
        reads = [case.read(0, address) for address in (0x000, CONTROL, STATUS, SAMPLE_COUNT)]
        counts = [case.read(case.cycle(100), STROBE_ERROR_COUNT), case.read(case.cycle(100), STROBE_ERROR_COUNT)]
        case.write(case.cycle(120), STROBE_ERROR_COUNT, 0)
        cleared = case.read(case.cycle(120), STROBE_ERROR_COUNT)
        missing = case.read(case.cycle(130), 0x40C)
        prepare(case)
        self.assertEqual([op.expect for op in reads[:3]], [ID_VALUE, 0x0008_0501, 1])
        self.assertEqual([op.expect for op in counts], [1, 1])
        self.assertEqual(cleared.expect, 0)
        self.assertEqual(missing.slverr, 1)


class Lateness(unittest.TestCase):
    def test_limit(self):
        case = Case("lateness", 300)
        case.samples(0, 300)
        signal = satellite()
        case.write(0, config_address(3), config_word(1, signal.system, signal.code_select))
        stamp = -900
        case.send(case.on_time_limit(stamp, 3) - 3, 3, signal, stamp)
        case.send(case.on_time_limit(stamp, 8) + 1 - 3, 8, signal, stamp)
        flags = [case.read(case.cycle(150), flags_address(channel)) for channel in (3, 8)]
        late = case.read(case.cycle(150), LATE_COUNT)
        block = prepare(case)
        self.assertEqual(flags[0].expect & flags[0].mask, 0b001)
        self.assertEqual(flags[1].expect & flags[1].mask, 0b100)
        self.assertEqual(late.expect, 1)
        self.assertTrue(block.channels[3].loaded)

    def test_replacement_and_hold(self):
        case = Case("pending", 400)
        case.samples(0, 400)
        signal = satellite()
        case.send(case.cycle(40), 5, signal, -900)
        case.send(case.cycle(50), 5, signal, -900)
        due = case.first_visit(case.cycle(200), 5) + 2
        case.send(case.cycle(150), 5, signal, due)
        case.send(case.cycle(200, 6), 5, signal, 300)
        replaced = case.read(case.cycle(300), REPLACE_COUNT)
        block = prepare(case)
        self.assertEqual(replaced.expect, 1)
        self.assertIn(0, [mode for _, _, mode in block.ready_windows[3:]])

    def test_hold_behind_a_due_set(self):
        case = Case("pending", 300)
        case.samples(0, 300)
        signal = satellite()
        due = 150 - VISIT_LAG + 1
        last = case.words(case.visit(due - 2, 9) - 3, signal.beats(9, due))
        case.send(last + 1, 9, signal, due + 20)
        block = prepare(case)
        self.assertIn((last + 2, case.visit(due - 1, 9), 0), block.ready_windows)


class Stream(unittest.TestCase):
    def test_format(self):
        case = Case("format", 200)
        case.samples(0, 200)
        words = satellite().beats(7, 100)
        case.words(case.cycle(20), words[:2], lasts=[0, 1])
        case.words(case.cycle(30), words + [0], lasts=[0, 0, 0, 0, 1])
        case.words(case.cycle(40), words)
        count = case.read(case.cycle(100), FORMAT_COUNT)
        flags = case.read(case.cycle(100), flags_address(7))
        prepare(case)
        self.assertEqual(count.expect, 2)
        self.assertEqual(flags.expect & 2, 2)

    def test_first(self):
        case = Case("first", 200)
        case.samples(0, 200)
        sets = [satellite().beats(channel, 100) for channel in range(6)]
        case.words(case.cycle(20), sets[0][:2], lasts=[0, 0])
        case.words(case.cycle(20) + 2, sets[1])
        case.words(case.cycle(30), sets[2][:3], lasts=[0, 0, 0])
        case.words(case.cycle(30) + 3, sets[3][:1] + sets[3][2:4], lasts=[1, 0, 1], firsts=[1, 0, 0])
        case.words(case.cycle(40), sets[4])
        case.words(case.cycle(40) + 4, sets[4][1:3], firsts=[0, 0])
        case.words(case.cycle(50), sets[5])
        count = case.read(case.cycle(100), FORMAT_COUNT)
        flags = [case.read(case.cycle(100), flags_address(channel)) for channel in range(6)]
        prepare(case)
        self.assertEqual(count.expect, 3)
        self.assertEqual([op.expect >> 1 & 1 for op in flags], [0, 1, 0, 0, 1, 1])

    def test_enable_zero_cancels(self):
        outcomes = []
        for header in (-3, 7, 2):
            case = Case("cancel", 200)
            case.samples(0, 200)
            edge = case.edge_clear_of(case.cycle(40), 6)
            case.at_edge(case.write(0, config_address(6), config_word(0)), edge)
            low, high = landing(edge)
            case.words(high + header - 1, satellite().beats(6, 150), lasts=[0, 0, 0, 1])
            flags = case.read(case.cycle(60), flags_address(6))
            try:
                prepare(case)
                outcomes.append(flags.expect >> 1 & 1)
            except ValueError:
                outcomes.append(None)
        self.assertEqual(outcomes, [0, 1, None])


    def test_replacement_around_a_cancel(self):
        outcomes = []
        for after in (1, 0, -2):
            case = Case("replaced", 200)
            case.samples(0, 200)
            case.send(case.cycle(30), 6, satellite(), 20000)
            edge = case.edge_clear_of(case.cycle(40), 6)
            case.at_edge(case.write(0, config_address(6), config_word(0)), edge)
            low, high = landing(edge)
            last = low - after if after > 0 else high - after
            case.words(low - 5, satellite().beats(6, 20001)[:3], lasts=[0, 0, 0])
            case.words(last - 1, satellite().beats(6, 20001)[3:], firsts=[0])
            count = case.read(case.cycle(80), REPLACE_COUNT)
            try:
                prepare(case)
                outcomes.append(count.expect)
            except ValueError:
                outcomes.append(None)
        self.assertEqual(outcomes, [1, None, 0])


class FirstStrobe(unittest.TestCase):
    def test_sets_before_the_first_strobe(self):
        case = Case("early", 200, first_strobe=400)
        case.samples(0, 200)
        plan = ((7, -1022), (7 + 16, -1021), (8, -1022), (8 + 16, -1023), (9, 32768 - 1022), (3 + 32, 32768 - 1022))
        for number, (channel, stamp) in enumerate(plan):
            case.send(case.c0 - 200 + 8 * number, channel, satellite(), stamp)
        flags = [case.read(case.cycle(20), flags_address(channel)) for channel, _ in plan]
        prepare(case)
        self.assertEqual([op.expect >> 1 & 3 for op in flags], [2, 0, 0, 2, 2, 1])

    def test_due_before_the_first_strobe(self):
        case = Case("early", 100, first_strobe=400)
        case.samples(0, 100)
        case.send(case.c0 - 200, 3, satellite(), -1021)
        header = case.send(case.c0 - 100, 3, satellite(), 300) - 3
        block = prepare(case)
        self.assertIn((header + 1, case.visit(-1022, 3), 0), block.ready_windows)


class Chained(unittest.TestCase):
    def test_windows_and_order(self):
        case = Case("chained", 200)
        case.samples(0, 200)
        first = case.at_edge(case.write(0, gain_address(9), gain_word(0x12, 0x34)), 40)
        ops = case.burst(first, [(False, gain_address(9), 0), (True, gain_address(9), gain_word(0x56, 0x78)),
                                 (False, gain_address(9), 0)])
        prepare(case)
        self.assertEqual([(op.edge, op.latest) for op in ops], [(40, 40), (45, 48), (50, 56), (55, 64)])
        self.assertEqual([ops[1].expect, ops[3].expect], [gain_word(0x12, 0x34), gain_word(0x56, 0x78)])

    def test_burst_cut_by_a_core_reset(self):
        case = Case("chained", 200)
        case.samples(0, 200)
        first = case.at_edge(case.read(0, 0x000), 40)
        ops = case.burst(first, [(False, 0x000, 0)] * 4)
        fall = first_clock_edge_after(pclk_edge_fs(52))
        case.scenario.core_resets.append((fall, fall + 800))
        prepare(case)
        self.assertEqual(ops[1].timings, ["normal", "cut", "cut", "cut"])
        self.assertLessEqual(set(ops[4].timings), {"inreset", "refused"})


class GainApply(unittest.TestCase):
    def test_old_and_new_gains(self):
        case = Case("apply", 1600)
        signal = satellite()
        case.satellites = [signal]
        case.samples(0, 1600)
        case.write(0, config_address(9), config_word(1, signal.system, signal.code_select))
        case.send(case.cycle(100), 9, signal, 0)
        case.scenario.gain_apply = 512
        block = prepare(case)
        _, old, new = block.apply[3]
        self.assertNotEqual(old, new)
        self.assertEqual(len(block.apply), 40)


class ShortReset(unittest.TestCase):
    def test_write_against_a_short_reset(self):
        case = Case("short", 200)
        case.samples(0, 200)
        edge = first_pclk_edge_at(clock_edge_fs(case.cycle(50)))
        write = case.at_edge(case.write(0, CONTROL, 0x0003_0300), edge)
        fall = first_clock_edge_after(pclk_edge_fs(edge)) + 1
        case.scenario.core_resets.append((fall, fall + 13))
        early = case.at_edge(case.read(0, CONTROL), edge + 9)
        prepare(case)
        self.assertEqual((write.timing, write.slverr), ("aborted", 1))
        self.assertEqual((early.timing, early.expect), ("normal", 0x0008_0501))

    def test_window_after_the_rise(self):
        for seventh, timing in ((False, "either"), (True, "normal")):
            case = Case("short", 200)
            case.samples(0, 200)
            fall = case.cycle(50)
            case.scenario.core_resets.append((fall, fall + 12))
            first = first_pclk_edge_at(core_reset_fs(fall + 12) + 1)
            read = case.at_edge(case.read(0, CONTROL), first + 5 + seventh)
            prepare(case)
            self.assertEqual(read.timing, timing)


class Transfers(unittest.TestCase):
    def test_landing(self):
        for edge in range(20, 40):
            low, high = landing(edge)
            self.assertEqual(high - low, 2)

    def test_gain_write_lands_clear_of_visits(self):
        case = Case("gains", 200)
        case.samples(0, 200)
        op = case.write(case.cycle(50), gain_address(9), gain_word(300, -300))
        case.write(case.cycle(50), config_address(9), config_word(1))
        prepare(case)
        low, high = landing(op.edge)
        self.assertTrue(all((cycle - case.c0 - 9) % SLOTS for cycle in range(low - 5, high + 4)))


if __name__ == "__main__":
    unittest.main()


class ThreeLaneCase(Case):
    lanes = 3


class ThreeLanes(unittest.TestCase):
    def test_missing_channels(self):
        case = ThreeLaneCase("three", 600)
        signal = satellite()
        case.satellites = [signal]
        case.samples(0, 600)
        identity = case.read(0, 0x000)
        write = case.write(case.cycle(20), config_address(48), config_word(1, signal.system, signal.code_select))
        refused = [case.read(case.cycle(20), address(48)) for address in (config_address, gain_address, flags_address)]
        east = case.read(case.cycle(20), config_address(32))
        case.send(case.cycle(100), 63, signal, 500)
        case.send(case.cycle(110), 47, signal, 500)
        count = case.read(case.cycle(200), FORMAT_COUNT)
        pending = case.read(case.cycle(200), flags_address(47))
        block = prepare(case)
        self.assertEqual(len(block.channels), 48)
        self.assertEqual(identity.expect, ID_VALUE - 0x100)
        self.assertEqual([op.slverr for op in [write] + refused], [1] * 4)
        self.assertEqual((east.slverr, east.expect), (0, 0))
        self.assertEqual((count.expect, pending.expect), (1, 0x2))

    def test_east_lane(self):
        self.assertEqual([ThreeLaneCase("east", 1).lane_channel(-1, slot) for slot in (7, 13)], [39, 45])
        self.assertEqual(Case("east", 1).lane_channel(-1, 7), 55)
