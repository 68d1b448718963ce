#!/usr/bin/env python3
"""Bounds of the frozen figures of a metal-only ECO on spare cells, term by term, from the change that
flow/spare_map.py made and the layout before it. Each term is printed with its count and reason.

A net needs a spare buffer where its estimated length (half the perimeter of its pins' box) exceeds the
length that its driver can carry at the slew target: the load at which the driver's output transition at
the slow corner reaches the target, less its pins' capacitance, over the wire capacitance per micron."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, read_lef  # noqa: E402
from eco_release import nets_crossing  # noqa: E402


def read_liberty(paths):
    """Output transition tables and input pin capacitances of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)(?=\n  cell \(|\Z)", text, re.S):
            name, body = match.groups()
            cell = {"caps": {}, "tables": []}
            for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)(?=\n    pin \(|\Z)", body, re.S):
                pin_name, pin_body = pin.groups()
                cap = re.search(r"\n      capacitance : ([\d.]+);", pin_body)
                if cap:
                    cell["caps"][pin_name] = float(cap.group(1))
                for table in re.finditer(r"(?:rise|fall)_transition \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*"
                                         r"index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", pin_body, re.S):
                    slews = [float(v) for v in table.group(1).split(",")]
                    loads = [float(v) for v in table.group(2).split(",")]
                    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                    cell["tables"].append((pin_name, slews, loads, rows))
            cells[name] = cell
    return cells


def load_for(cell, output, slew_in, target):
    """Largest load (fF) at which every transition arc of the output stays within target (ps)."""
    best = None
    for pin, slews, loads, rows in cell["tables"]:
        if pin != output:
            continue
        row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - slew_in))]
        limit = loads[-1]
        for index in range(1, len(loads)):
            if row[index] > target:
                low, high = row[index - 1], row[index]
                limit = loads[index - 1] + (loads[index] - loads[index - 1]) * (target - low) / (high - low) \
                    if row[index - 1] <= target else loads[0] * target / row[0]
                break
        best = limit if best is None else min(best, limit)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout before the change")
    parser.add_argument("--patched", required=True, help="the changed DEF that flow/spare_map.py wrote")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="slow corner views")
    parser.add_argument("--nets", required=True, help="the changed nets to route")
    parser.add_argument("--cells", required=True, help="the spare cells used")
    parser.add_argument("--hold", required=True, help="new scan links and their estimated hold slack at FF (ps)")
    parser.add_argument("--slew", type=float, default=50.0, help="slew target (ps), the limit less the margin")
    parser.add_argument("--slew-in", type=float, default=40.0, help="input transition assumed at the driver (ps)")
    parser.add_argument("--wire-cap", type=float, default=0.173, help="wire capacitance (fF/um)")
    parser.add_argument("--hold-margin", type=float, default=10.0, help="hold margin at FF (ps)")
    parser.add_argument("--prefix", default="eco3_")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    before = Def(args.def_file)
    after = Def(args.patched)
    liberty = read_liberty(args.liberty)
    changed = set(Path(args.nets).read_text().split())
    used = [line.split()[-1] for line in Path(args.cells).read_text().splitlines() if line.strip()]
    opened = sorted(n for n in after.nets if n.startswith(args.prefix) and n not in changed and n not in before.nets)

    # the revision twin whose output the change connects
    twins = sorted({inst for net in changed for inst, pin in after.nets[net]
                    if ".u_revision." in inst and pin == "H" and before.pin_nets.get((inst, pin)) is None})

    # buffers for nets longer than their driver can carry
    buffers = []
    for net in sorted(changed):
        pins = [(i, p) for i, p in after.nets[net] if i != "PIN"]
        places = [(after.components[i]["x"], after.components[i]["y"]) for i, _ in pins]
        length = max(x for x, _ in places) - min(x for x, _ in places) + max(y for _, y in places) - min(y for _, y in places)
        driver = [(i, p) for i, p in pins if lef[after.components[i]["master"]].pins[p][0] == "output"]
        if len(driver) != 1:
            sys.exit(f"spare_bounds: net {net} has {len(driver)} drivers")
        inst, pin = driver[0]
        master = after.components[inst]["master"]
        if master not in liberty:
            sys.exit(f"spare_bounds: no slow-corner view of {master}")
        load = load_for(liberty[master], pin, args.slew_in, args.slew)
        if load is None:
            # a tie cell: the net holds a constant and has no transition to limit
            continue
        pin_caps = sum(liberty[after.components[i]["master"]]["caps"].get(p, 0.0) for i, p in pins if (i, p) != driver[0])
        allowed = max(0.0, (load - pin_caps) / args.wire_cap)
        if length > allowed:
            buffers.append((net, length, allowed, master))

    # inverter pairs for new scan links short of the hold margin
    pairs = []
    links = []
    for line in Path(args.hold).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 3:
            links.append((words[0], words[1], float(words[2])))
            if float(words[2]) < args.hold_margin:
                pairs.append(words[:2])
    if not links:
        sys.exit(f"spare_bounds: {args.hold} lists no scan link")

    # held nets over the used spares' pins on M1 and M2, which the first route releases
    text = Path(args.patched).read_text()
    boxes = []
    for name in used:
        component = after.components[name]
        cell = lef[component["master"]]
        units = after.units
        boxes.append((round(component["x"] * units), round(component["y"] * units),
                      round((component["x"] + cell.width) * units), round((component["y"] + cell.height) * units)))
    held = sorted(nets_crossing(text, boxes, changed | set(opened), {"M1", "M2"}, ("VIA12", "VIA23"), 50))

    added = len(used) + len(twins) + len(buffers) + 2 * len(pairs)
    rerouted = len(changed) + len(opened) + len(buffers) + 2 * len(pairs) + len(held)
    print(f"cells_moved 0, cells_removed 0, cells_resized 0")
    print(f"cells_added at most {added}:")
    print(f"  {len(used)} spare cells whose outputs the change connects: {', '.join(used)}")
    print(f"  {len(twins)} revision tie twin: {', '.join(twins)}")
    print(f"  {len(buffers)} spare buffers for nets longer than their drivers carry at {args.slew:.0f} ps")
    for net, length, allowed, master in buffers:
        print(f"    {net}: {length:.1f} um, {allowed:.1f} um allowed by {master}")
    print(f"  {2 * len(pairs)} inverters, a pair for each new scan link short of {args.hold_margin:.0f} ps of hold at FF")
    for source, sink, slack in links:
        print(f"    {source} -> {sink}: estimated {slack:.1f} ps")
    print(f"nets_rerouted at most {rerouted}:")
    print(f"  {len(changed)} nets that the change routes (new, or with pins moved)")
    print(f"  {len(opened)} new nets of one pin: {', '.join(opened)}")
    print(f"  {len(buffers) + 2 * len(pairs)} nets of repair cells above")
    print(f"  {len(held)} held nets over the used spares' pins on M1 and M2: {', '.join(held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
