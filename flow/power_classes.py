#!/usr/bin/env python3
"""Cells, cell area and workload power of a routed DEF by the step that added its cells, from the instance
power table of a sign-off run."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from cell_classes import ORDER, classify
from netlist import Def, read_lef

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)|LATCH")
CLASSES = ("synthesized logic", "registers", "clock gates") + tuple(label for label in ORDER if label != "synthesized")
REPAIR = ("hold buffers", "slew, load and fanout repair", "setup repair")
POWER = ("internal_w", "switching_w", "leakage_w", "total_w")
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}
TOLERANCE_MW = 0.05


def fail(message):
    sys.exit(f"power_classes: {message}")


def class_of(name, master, at_port):
    label = classify(name, master, at_port)
    if label != "synthesized":
        return label
    if master.startswith("ICG"):
        return "clock gates"
    if REGISTER.search(master):
        return "registers"
    return "synthesized logic"


def read_table(path):
    with open(path, newline="") as text:
        reader = csv.DictReader(text, delimiter="\t")
        missing = [column for column in ("instance", "cell") + POWER if column not in (reader.fieldnames or ())]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        table = {}
        for row in reader:
            try:
                table[row["instance"]] = (row["cell"], [float(row[column]) * 1e3 for column in POWER])
            except (TypeError, ValueError):
                fail(f"{path}: no power figures for {row['instance']}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="folder of a sign-off run")
    args = parser.parse_args()
    run = Path(args.power)
    table_path, script_path, report_path = run / "power" / "instances.tsv", run / "power" / "power.tcl", run / "report.json"
    for path in [args.def_file, *args.lef, table_path, script_path, report_path]:
        if not Path(path).is_file():
            fail(f"{path} not found")

    # corner and workload
    corners = set(re.findall(r"_(TT|SS|FF)_\w*\.lib\b", script_path.read_text()))
    if len(corners) != 1:
        fail(f"{script_path} reads no Liberty files of one corner (found {', '.join(sorted(corners)) or 'none'})")
    corner = corners.pop()
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    workload = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", json.dumps(report.get("checks", {}).get("power")))
    if not workload:
        fail(f"{report_path} names no workload run for power")
    if workload[3] != corner:
        fail(f"power.tcl reads {corner} libraries but the report gives corner {workload[3]}")

    # cells by class
    lef = read_lef(args.lef)
    layout = Def(args.def_file)
    if not layout.components:
        fail(f"{args.def_file} has no components")
    table = read_table(table_path)
    at_port = {inst for connections in layout.nets.values() if any(inst == "PIN" for inst, _ in connections)
               for inst, _ in connections if inst != "PIN"}
    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for label in CLASSES}
    without_row = []
    for name, component in layout.components.items():
        master = component["master"]
        if master not in lef:
            fail(f"no LEF for {master} ({name})")
        key = name.replace("\\", "")
        if key not in table:
            without_row.append(key)
            continue
        cell, (internal, switching, leakage, total) = table.pop(key)
        if cell != master:
            fail(f"{key} is {master} in the DEF but {cell} in {table_path}")
        row = sums[class_of(name, master, name in at_port)]
        for index, value in enumerate((1, lef[master].area, internal + switching, leakage, total)):
            row[index] += value
    if without_row:
        fail(f"{len(without_row)} DEF components have no row in {table_path}, such as {', '.join(without_row[:3])}")
    if table:
        fail(f"{len(table)} instances of {table_path} are not in the DEF, such as {', '.join(sorted(table)[:3])}")

    # totals
    def total_of(labels):
        return [sum(sums[label][index] for label in labels) for index in range(5)]

    standard = total_of([label for label in CLASSES if label != "memories"])
    memories = sums["memories"][:2] + [None, None, figures["macro_power_mw"]]
    power_mw = standard[4] + figures["macro_power_mw"]
    everything = total_of(CLASSES)[:2] + [None, None, power_mw]
    without_fill = total_of([label for label in CLASSES if label != "fill and decap"])[:2] + [None, None, None]

    print(f"corner {corner} ({CORNERS.get(corner, 'unknown')}), activity of the run {workload[1]} in mode {workload[2]}, "
          f"from {run}")
    width = max(len(label) for label in CLASSES + ("memories, sign-off figure",))
    print(f"{'class':<{width}}  {'cells':>7}  {'area (um2)':>11}  {'dynamic (mW)':>12}  {'leakage (mW)':>12}  {'total (mW)':>10}")
    rows = [(label, sums[label]) for label in CLASSES] + [
        ("cells without fill", without_fill), ("three repair classes", total_of(REPAIR)), ("standard cells", standard),
        ("memories, sign-off figure", memories), ("power_mw", everything)]
    for label, (cells, area, dynamic, leakage, total) in rows:
        power = [f"{value:.3f}" if value is not None else "-" for value in (dynamic, leakage, total)]
        print(f"{label:<{width}}  {cells:>7}  {area:>11.2f}  {power[0]:>12}  {power[1]:>12}  {power[2]:>10}")

    difference = power_mw - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        fail(f"standard cells and memories give {power_mw:.3f} mW, {difference:+.3f} mW from power_mw of "
             f"{report_path} ({figures['power_mw']:.3f} mW)")
    print(f"power_mw of the run is {figures['power_mw']:.3f} mW, {abs(difference):.3f} mW from the sum above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
