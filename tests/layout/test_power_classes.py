import json
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

SIZES = {
    "AND2x2_ASAP7_75t_R": (0.324, 0.27),
    "SDFHx1_ASAP7_75t_R": (1.08, 0.27),
    "ICGx1_ASAP7_75t_R": (0.972, 0.27),
    "BUFx2_ASAP7_75t_R": (0.324, 0.27),
    "FILLER_ASAP7_75t_R": (0.108, 0.27),
    "TAPCELL_ASAP7_75t_R": (0.108, 0.27),
    "fakeram7_256x32": (8.36, 42.0),
}

# DEF name, master, class, internal, switching and leakage power (mW)
CELLS = [
    (r"_101_", "AND2x2_ASAP7_75t_R", "synthesized logic", 0.50, 0.25, 0.010),
    (r"u_lane.state_reg\[3\]", "SDFHx1_ASAP7_75t_R", "registers", 2.00, 0.20, 0.020),
    (r"u_lane.u_gate.latch", "ICGx1_ASAP7_75t_R", "clock gates", 0.30, 0.10, 0.005),
    (r"clkbuf_0_clk", "BUFx2_ASAP7_75t_R", "clock tree", 1.00, 0.50, 0.004),
    (r"hold12", "BUFx2_ASAP7_75t_R", "hold buffers", 0.04, 0.02, 0.003),
    (r"load_slew7", "BUFx2_ASAP7_75t_R", "slew, load and fanout repair", 0.06, 0.03, 0.006),
    (r"rebuffer3", "BUFx2_ASAP7_75t_R", "setup repair", 0.08, 0.04, 0.007),
    (r"input1", "BUFx2_ASAP7_75t_R", "port buffers", 0.03, 0.02, 0.002),
    (r"u_delay.u_macro", "fakeram7_256x32", "memories", 7.00, 1.00, 0.500),
    (r"FILLER_0_1", "FILLER_ASAP7_75t_R", "fill and decap", 0.0, 0.0, 0.0),
    (r"TAP_5", "TAPCELL_ASAP7_75t_R", "taps and row ends", 0.0, 0.0, 0.0),
]

MACRO_MW = 10.0
LIBRARIES = ('set ::so::libs [list "/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz" '
             '"/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" "/run/power/macro0.lib"]\n')


def write_inputs(path, cells, power_mw):
    components = "".join(f"- {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master, *_ in cells)
    (path / "tiny.def").write_text(
        "VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 50000 ) ;\n"
        f"COMPONENTS {len(cells)} ;\n{components}END COMPONENTS\n"
        "NETS 1 ;\n- smp_i ( PIN smp_i ) ( input1 A ) ;\nEND NETS\nEND DESIGN\n")
    (path / "tiny.lef").write_text("".join(f"MACRO {master}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\nEND {master}\n"
                                           for master, (width, height) in SIZES.items()))
    (path / "power").mkdir(exist_ok=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master, _, internal, switching, leakage in cells:
        watts = [value / 1e3 for value in (internal, switching, leakage, internal + switching + leakage)]
        rows.append("\t".join([name.replace("\\", ""), master] + [f"{value:.9g}" for value in watts]))
    (path / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (path / "power" / "power.tcl").write_text(LIBRARIES)
    text = f"{power_mw:.1f} mW on the run test=workload, mode func, corner TT"
    report = {"figures": {"power_mw": power_mw, "macro_power_mw": MACRO_MW},
              "checks": {"power": {"status": "pass", "items": [{"name": "total", "status": "pass", "text": text}]}}}
    (path / "report.json").write_text(json.dumps(report))


def expected_power():
    return sum(sum(cell[3:]) for cell in CELLS if cell[2] != "memories") + MACRO_MW


def table(stdout):
    rows = {}
    for line in stdout.splitlines():
        parts = line.rsplit(None, 5)
        if len(parts) == 6 and parts[1].isdigit():
            rows[parts[0]] = [int(parts[1])] + [None if value == "-" else float(value) for value in parts[2:]]
    return rows


class PowerClasses(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, power_mw=None):
        write_inputs(self.path, CELLS, expected_power() if power_mw is None else power_mw)
        return self.rerun()

    def rerun(self):
        return subprocess.run(
            ["python3", "flow/power_classes.py", "--def", self.path / "tiny.def", "--lef", self.path / "tiny.lef",
             "--power", self.path], cwd=ROOT, capture_output=True, text=True, timeout=30)

    def assertFails(self, result, words):
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(result.stderr.startswith("power_classes:"), result.stderr)
        self.assertIn(words, result.stderr)

    def assertRow(self, row, expected):
        self.assertEqual(row[0], expected[0])
        self.assertAlmostEqual(row[1], expected[1], delta=0.0051)
        for value, wanted in zip(row[2:], expected[2:]):
            if wanted is None:
                self.assertIsNone(value)
            else:
                self.assertAlmostEqual(value, wanted, delta=0.00051)

    def test_classes_and_sums(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("corner TT (typical)", result.stdout)
        self.assertIn("test=workload", result.stdout)
        rows = table(result.stdout)
        for _, master, label, internal, switching, leakage in CELLS:
            width, height = SIZES[master]
            self.assertRow(rows[label], [1, width * height, internal + switching, leakage, internal + switching + leakage])
        self.assertRow(rows["scan conversion"], [0, 0, 0, 0, 0])

        def summed(labels):
            chosen = [cell for cell in CELLS if cell[2] in labels]
            return [len(chosen), sum(SIZES[cell[1]][0] * SIZES[cell[1]][1] for cell in chosen),
                    sum(cell[3] + cell[4] for cell in chosen), sum(cell[5] for cell in chosen),
                    sum(sum(cell[3:]) for cell in chosen)]

        standard = summed({cell[2] for cell in CELLS} - {"memories"})
        self.assertRow(rows["three repair classes"], summed({"hold buffers", "slew, load and fanout repair", "setup repair"}))
        self.assertRow(rows["standard cells"], standard)
        self.assertRow(rows["memories, sign-off figure"], summed({"memories"})[:2] + [None, None, MACRO_MW])
        self.assertRow(rows["power_mw"], [len(CELLS), summed({cell[2] for cell in CELLS})[1], None, None,
                                          standard[4] + MACRO_MW])
        self.assertEqual(rows["cells without fill"][0], len(CELLS) - 1)

    def test_instance_without_row_fails(self):
        self.run_script()
        table_path = self.path / "power" / "instances.tsv"
        table_path.write_text("".join(line for line in table_path.read_text().splitlines(True)
                                      if not line.startswith("hold12\t")))
        self.assertFails(self.rerun(), "hold12")

    def test_table_instance_not_in_def_fails(self):
        self.run_script()
        with open(self.path / "power" / "instances.tsv", "a") as table_file:
            table_file.write("spare_buffer\tBUFx2_ASAP7_75t_R\t1e-06\t0.0\t1e-08\t1.01e-06\n")
        self.assertFails(self.rerun(), "spare_buffer")

    def test_power_mw_mismatch_fails(self):
        result = self.run_script(power_mw=expected_power() + 0.04)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFails(self.run_script(power_mw=expected_power() + 0.1), "power_mw")


if __name__ == "__main__":
    unittest.main()
