#!/usr/bin/env python3
"""Compares the leaf clock reports of a layout before and after an ECO (flow/leaf_clock.tcl): each sink's
late arrival and hold slack, the spread of each leaf, and the largest moves."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)$")
NET = re.compile(r"^net (\S+): (\d+) sinks, late arrival ([-\d.]+) to ([-\d.]+), spread ([-\d.]+)$")


def read(path):
    sinks, nets, header = {}, {}, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header = line
            continue
        row, net = ROW.match(line), NET.match(line)
        if net:
            nets[net.group(1)] = tuple(float(v) for v in net.groups()[2:])
        elif row and row.group(1) != "sink":
            hold = None if row.group(5) == "-" else float(row.group(5))
            sinks[row.group(1)] = (float(row.group(4)), hold)
        elif line.strip() and not line.startswith("sink"):
            sys.exit(f"leaf_compare: {path}: cannot read: {line}")
    if not sinks or not nets:
        sys.exit(f"leaf_compare: {path} has no sinks")
    return header, sinks, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    header, before, before_nets = read(args.before)
    header_after, after, after_nets = read(args.after)
    if header != header_after:
        sys.exit(f"leaf_compare: the reports are of different corners or modes: {header} / {header_after}")
    print(header.lstrip("# "))
    for net in sorted(after_nets):
        old, new = before_nets.get(net), after_nets[net]
        old_text = f"{old[0]:.2f} to {old[1]:.2f} (spread {old[2]:.2f})" if old else "-"
        print(f"  {net}: late arrival {old_text} before, {new[0]:.2f} to {new[1]:.2f} (spread {new[2]:.2f}) after")
    moves = [(after[name][0] - before[name][0], name) for name in after if name in before]
    holds = [(after[name][1] - before[name][1], name) for name in after
             if name in before and after[name][1] is not None and before[name][1] is not None]
    new_sinks = sorted(set(after) - set(before))
    worst_hold = min((after[name][1], name) for name in after if after[name][1] is not None)
    print(f"  sinks: {len(before)} before, {len(after)} after; new: {', '.join(new_sinks) or 'none'}")
    print(f"  late arrival moved by {min(moves)[0]:+.2f} to {max(moves)[0]:+.2f} ps")
    print(f"  hold slack moved by {min(holds)[0]:+.2f} to {max(holds)[0]:+.2f} ps; worst after {worst_hold[0]:.2f} ps at {worst_hold[1]}")
    for name in new_sinks:
        print(f"  {name}: late arrival {after[name][0]:.2f} ps, hold {after[name][1]} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
