#!/usr/bin/env python3
"""Cell counts of a flat netlist by unit and threshold voltage, and the SLVT share against its limit."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(g_lane\[\d+\]\.u_lane|[^.]+)\.", name)
    return match[1] if match else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--lanes", type=int, help="fail unless the lanes are exactly 0 to LANES-1")
    parser.add_argument("--macros", type=int, help="fail unless the netlist holds exactly this many macros")
    args = parser.parse_args()

    cells, registers, vts = collections.Counter(), collections.Counter(), collections.Counter()
    macros = 0
    lane_numbers = set()
    for master, name in INSTANCE.findall(args.netlist.read_text()):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        lane = re.match(r"\\?g_lane\[(\d+)\]", name)
        if lane:
            lane_numbers.add(int(lane[1]))
        vt = VT.search(master)
        if not vt:
            macros += 1
            continue
        unit = unit_of(name)
        cells[unit] += 1
        registers[unit] += bool(REGISTER.match(master))
        vts[vt[1]] += 1

    total = sum(cells.values())
    if not total:
        sys.exit(f"netlist_cells: no standard cells found in {args.netlist}")
    lanes = sorted(unit for unit in cells if unit.startswith("g_lane"))
    print(f"{'unit':<24}{'cells':>9}{'registers':>11}")
    for unit in lanes + sorted(set(cells) - set(lanes)):
        print(f"{unit:<24}{cells[unit]:>9}{registers[unit]:>11}")
    print(f"{'all lanes':<24}{sum(cells[u] for u in lanes):>9}{sum(registers[u] for u in lanes):>11}")
    print(f"{'standard cells':<24}{total:>9}{sum(registers.values()):>11}")
    print(f"macros {macros}")
    shares = {vt: 100.0 * vts[vt] / total for vt in ("L", "R", "SL")}
    print("threshold voltage: " + ", ".join(f"{name} {shares[vt]:.1f}%" for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))))
    if args.lanes is not None and lane_numbers != set(range(args.lanes)):
        sys.exit(f"netlist_cells: lanes {sorted(lane_numbers)} found, {args.lanes} expected")
    if args.macros is not None and macros != args.macros:
        sys.exit(f"netlist_cells: {macros} macros found, {args.macros} expected")
    if shares["SL"] > args.max_slvt_pct:
        sys.exit(f"netlist_cells: SLVT is {shares['SL']:.2f}% of the cells, above the limit of {args.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()
