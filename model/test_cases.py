import tempfile
import unittest
from pathlib import Path

import make_cases
from cases import CONTROL, FIRST_TRANSFER, Case, ScenarioError, control_word
from ssc_arith import BLOCK, SLOTS
from ssc_model import CLOCK_FS, landing, set_clock_period

# the speed grade's core period
GRADE_FS = 848_500


class AtPeriod(unittest.TestCase):
    period_fs = CLOCK_FS

    def setUp(self):
        set_clock_period(self.period_fs)
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        set_clock_period(CLOCK_FS)
        self.folder.cleanup()

    def fails(self, case, condition):
        with self.assertRaisesRegex(ScenarioError, condition):
            case.build(self.folder.name)


class ClockHeader(AtPeriod):
    period_fs = GRADE_FS

    def test_header_follows_period(self):
        case = Case("header", 40)
        case.samples(0, 40)
        case.build(self.folder.name)
        lines = (Path(self.folder.name) / "header" / "control.txt").read_text().splitlines()
        self.assertEqual(lines[1], "clock 848500 10000000 333")

    def test_period_keeps_the_edge_grid(self):
        with self.assertRaises(ValueError):
            set_clock_period(848_550)


class RunEnd(AtPeriod):
    def test_transfer_past_the_end(self):
        case = Case("short", 60)
        case.samples(0, 60)
        case.read(case.scenario.end - 20, CONTROL)
        self.fails(case, "short: condition not met: the stimulus ends within the run")


class LateMarks(AtPeriod):
    def test_control_write_before_the_mark(self):
        case = Case("marks", 400)
        case.samples(0, 400)
        case.send(case.cycle(200), 3, make_cases.gps(3), -900)
        control = case.write(case.cycle(100), CONTROL, control_word() | 0xC)
        case.require("channel 3 is marked late first", make_cases.marked_late(case, [3], control, 0))
        self.fails(case, "marks: condition not met: channel 3 is marked late first")


class GradeCases(AtPeriod):
    period_fs = GRADE_FS

    def test_codes_need_room(self):
        self.fails(make_cases.codes(), r"codes: condition not met: channel \d+ is configured before its set arrives")
        case = make_cases.with_room(make_cases.codes)
        self.assertGreater(case.c0, 40)
        case.build(self.folder.name)

    def test_errors_rounds_move(self):
        self.fails(make_cases.errors(), r"errors: condition not met: channel \d+ is configured and has its gain")

    def test_reset_values_after_both_releases(self):
        class EarlyCase(Case):
            def __init__(self, *arguments, **options):
                super().__init__(*arguments, **options)
                self.first_transfer = FIRST_TRANSFER

        plain = make_cases.Case
        make_cases.Case = EarlyCase
        try:
            case = make_cases.impulse()
        finally:
            make_cases.Case = plain
        self.fails(case, "impulse: condition not met: the reads of the reset values are served")

    def test_first_reads_before_the_update(self):
        plain = make_cases.latest_period
        make_cases.latest_period = lambda case, period, count, cycle: period
        try:
            case = make_cases.first_block()
        finally:
            make_cases.latest_period = plain
        self.fails(case, "first_block: condition not met: the first gain reads land before the update")

    def test_gain_write_targets(self):
        for period_fs in (CLOCK_FS, GRADE_FS):
            set_clock_period(period_fs)
            case = Case("targets", 10)
            for block, offset in enumerate(make_cases.TARGETS):
                period = 1023 + 514 + BLOCK * block
                edge, slot = make_cases.target_edge(case, period, offset)
                self.assertIn(slot, range(SLOTS))
                self.assertEqual(landing(edge)[0] - case.cycle(period, slot), offset)


class Signs(AtPeriod):
    def test_windows_run_out(self):
        self.fails(make_cases.signs(periods=3000), "signs: condition not met: .*every window but those of channels "
                                                   "28 and 61 runs out of signs")


class Resets(AtPeriod):
    def test_fall_on_a_strobe(self):
        # at 951.8 ps the first pclk edge after the fall's cycle puts the fall on a strobe
        set_clock_period(951_800)
        self.fails(make_cases.resets(), "resets: condition not met: rst_n falls in mid-sample")

    def test_first_accesses_after_scan(self):
        case = make_cases.resets()
        rise = case.scenario.core_resets[1][1]
        moved = next(op for op in case.scenario.ops if op.earliest == rise + 400)
        moved.earliest = rise + 2000
        self.fails(case, "resets: condition not met: the first accesses after the release land in scan mode")


if __name__ == "__main__":
    unittest.main()
