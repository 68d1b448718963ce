import re
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

HEAD = r"""library (mica_ssc_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,10,30");
  }
  cell ("mica_ssc") {
    area : 14846.318;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.0708;
    }
    pin("smp_i[0]") {
      direction : input;
      capacitance : 0.7722;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("221.18,220.97",\
 "221.47,221.26");
        }
        fall_constraint(template_1) {
 values("225.3,225.1",\
 "225.59,225.38");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-132.39,-132.15",\
 "-132.64,-132.4");
        }
        fall_constraint(template_1) {
 values("-115.73,-115.49",\
 "-115.98,-115.74");
        }
      }
    }
    pin("res_i[4]") {
      direction : output;
      capacitance : 0.1258;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("444.55,455.81,526.36",\
 "455.53,466.79,537.34");
        }
        rise_transition(template_2) {
 values("6.93,11.43,16.8",\
 "7.12,11.61,16.95");
        }
        cell_fall(template_2) {
 values("445.36,450.65,463.46",\
 "456.34,461.63,474.44");
        }
        fall_transition(template_2) {
 values("7.18,10.39,22.38",\
 "7.31,10.52,22.49");
        }
      }
"""

LATE = r"""      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("467.87,479.12,549.68",\
 "478.79,490.05,560.6");
        }
        rise_transition(template_2) {
 values("6.94,11.44,16.8",\
 "7.13,11.62,16.96");
        }
        cell_fall(template_2) {
 values("468.42,478.32,532.57",\
 "479.34,489.24,543.49");
        }
        fall_transition(template_2) {
 values("7.26,10.47,22.46",\
 "7.39,10.6,22.57");
        }
      }
"""

RESET = r"""    }
    pin("rst_n") {
      direction : input;
      capacitance : 2.9496;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-72.01,-71.63",\
 "-72.26,-71.88");
        }
      }
    }
  }

}
"""

VIEW = HEAD + LATE + RESET

TERMS = """# terms of a small view
reference clk 286.928 345.175
bounded rst_n rise - 218.650 0.000 u_sync/U3/A
bounded rst_n rise clk 213.739 281.659 u_sync/q_reg/RN
bounded rst_n rise clk 189.534 282.129 u_core/q_reg/RN
bounded rst_n rise pclk 218.085 111.359 u_apb/q_reg/RN
bounded rst_n fall - 241.236 0.000 u_sync/U3/A
arrival res_i[4] clk rise 10 derated 450.483 542.711
arrival res_i[4] clk fall 10 derated 448.458 539.962
arrival res_i[4] clk rise 50 derated 514.669 616.532
arrival res_i[4] clk fall 50 derated 497.408 596.270
arrival res_i[4] clk rise 10 nominal 474.193 498.584
arrival res_i[4] clk fall 10 nominal 472.062 496.067
arrival res_i[4] clk rise 50 nominal 541.757 566.147
arrival res_i[4] clk fall 50 nominal 523.588 547.592
"""

MEANS = """mean clock arrival: clk SS 316.3 ps
mean clock arrival: clk FF 193.2 ps
"""

LOADS = [0.5, 10, 30]

FLAT = """# group direction setup_ps hold_ps
res_i output 80.0 60.0
rst_n input 210.0 -
scan_en input 300.0 12.0
smp_i input 120.5 35.2
"""


def timings(text, pin):
    body = text.split(f'pin("{pin}") {{', 1)[1].split("\n    pin(", 1)[0]
    return body.split("timing() {")[1:]


def rows(timing, kind):
    found = re.search(rf"{kind}\(\w+\) {{\s*values\((.*?)\);", timing, re.S)
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found[1])]


def moved(table, offsets):
    return [[value + offset for value, offset in zip(row, offsets)] for row in table]


class ViewArcs(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        (self.path / "terms.txt").write_text(TERMS)
        (self.path / "reference.log").write_text(MEANS)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, view, terms=None):
        (self.path / "view.lib").write_text(view)
        if terms is not None:
            (self.path / "terms.txt").write_text(terms)
        result = subprocess.run(
            ["python3", "flow/view_arcs.py", "--liberty", self.path / "view.lib", "--terms", self.path / "terms.txt",
             "--log", self.path / "reference.log", "--corner", "SS", "--out", self.path / "out.lib",
             "--summary", self.path / "summary.txt"],
            cwd=ROOT, capture_output=True, text=True, timeout=30)
        return result

    def corrected(self):
        result = self.run_script(VIEW)
        self.assertEqual(result.returncode, 0, result.stderr)
        return (self.path / "out.lib").read_text()

    def assertTable(self, actual, expected):
        self.assertEqual([len(row) for row in actual], [len(row) for row in expected])
        for actual_row, expected_row in zip(actual, expected):
            for value, wanted in zip(actual_row, expected_row):
                self.assertAlmostEqual(value, wanted, delta=0.002)

    def test_input_setup_and_hold(self):
        text = self.corrected()
        setup = 345.175 - 316.3
        hold = 316.3 - 286.928
        view_hold, view_setup = timings(VIEW, "smp_i[0]")
        out_hold, out_setup = timings(text, "smp_i[0]")
        for kind in ("rise_constraint", "fall_constraint"):
            self.assertTable(rows(out_setup, kind), moved(rows(view_setup, kind), [setup] * 2))
            self.assertTable(rows(out_hold, kind), moved(rows(view_hold, kind), [hold] * 2))
        self.assertIn("timing_type : setup_rising;", out_setup)
        self.assertIn("timing_type : hold_rising;", out_hold)

    def test_output_early_and_late(self):
        text = self.corrected()
        offsets = {("rise", "early"): (450.483 - 474.193, 514.669 - 541.757),
                   ("rise", "late"): (542.711 - 498.584, 616.532 - 566.147),
                   ("fall", "early"): (448.458 - 472.062, 497.408 - 523.588),
                   ("fall", "late"): (539.962 - 496.067, 596.270 - 547.592)}
        for side, view_timing, out_timing in zip(("early", "late"), timings(VIEW, "res_i[4]"),
                                                 timings(text, "res_i[4]")):
            for rf in ("rise", "fall"):
                first, second = offsets[(rf, side)]
                along = [first + (second - first) * (load - 10) / 40 for load in LOADS]
                self.assertNotAlmostEqual(along[0], along[2], delta=0.5)
                self.assertTable(rows(out_timing, f"cell_{rf}"), moved(rows(view_timing, f"cell_{rf}"), along))
                self.assertTable(rows(out_timing, f"{rf}_transition"), rows(view_timing, f"{rf}_transition"))
        self.assertIn('sdf_cond : "1\'b1";', timings(text, "res_i[4]")[0])

    def test_bounded_reset(self):
        text = self.corrected()
        (timing,) = timings(text, "rst_n")
        self.assertIn("timing_type : recovery_rising;", timing)
        self.assertNotIn("setup_rising", timing)
        writer = 213.739 - 281.659
        original = rows(timings(VIEW, "rst_n")[0], "rise_constraint")
        self.assertTable(rows(timing, "rise_constraint"), moved(original, [218.650 - writer] * 2))
        self.assertTable(rows(timing, "fall_constraint"), moved(original, [241.236 - writer] * 2))
        self.assertLess(timing.index("rise_constraint"), timing.index("fall_constraint"))

    def test_one_output_group_fails(self):
        result = self.run_script(VIEW.replace(LATE, ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(result.stderr.startswith("view_arcs:"), result.stderr)
        self.assertIn("res_i[4]", result.stderr)

    def test_hold_on_bounded_pin_fails(self):
        result = self.run_script(HEAD + LATE + RESET.replace("setup_rising", "hold_rising"))
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(result.stderr.startswith("view_arcs:"), result.stderr)
        self.assertIn("rst_n", result.stderr)

    def test_bounded_line_without_end_fails(self):
        terms = TERMS.replace(" u_sync/U3/A\n", "\n", 1)
        result = self.run_script(VIEW, terms)
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(result.stderr.startswith("view_arcs:"), result.stderr)


class Compare(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        (self.path / "flat.txt").write_text(FLAT)

    def tearDown(self):
        self.folder.cleanup()

    def compare(self, changes, unjudged=()):
        view = FLAT
        for old, new in changes:
            self.assertIn(old, view)
            view = view.replace(old, new)
        (self.path / "view.txt").write_text(view)
        command = ["python3", "flow/port_views.py", "compare", "--flat", self.path / "flat.txt",
                   "--view", self.path / "view.txt", "--corner", "SS", "--optimistic", "2",
                   "--out", self.path / "compare.txt"]
        if unjudged:
            command += ["--unjudged", *unjudged]
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=30)

    def test_within_limit_passes(self):
        result = self.compare([("120.5 35.2", "122.0 34.0"), ("80.0 60.0", "81.5 40.0")])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)
        self.assertIn("(hold pessimistic by 20.0)", result.stdout)

    def test_optimistic_fails(self):
        result = self.compare([("80.0 60.0", "85.0 60.0")])
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"res_i .*FAIL: setup optimistic by 5.0")
        self.assertRegex(result.stdout, r"(?m)^FAIL: 1 port groups .* res_i$")

    def test_one_side_only_fails(self):
        result = self.compare([("210.0 -", "210.0 40.0")])
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"rst_n .*FAIL: hold timed on one side only")

    def test_unjudged_group_never_fails(self):
        changes = [("300.0 12.0", "350.0 -")]
        self.assertEqual(self.compare(changes).returncode, 1)
        result = self.compare(changes, unjudged=["scan_en"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"scan_en .*not judged: setup optimistic by 50.0, hold timed on one side only")


if __name__ == "__main__":
    unittest.main()
