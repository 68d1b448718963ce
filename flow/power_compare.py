#!/usr/bin/env python3
"""Compares the workload power of two layouts by class, from the tables that flow/power_classes.py prints, and
gives the share of each change that the ratio of the two clocks alone explains."""
import argparse
import re
import sys

ROW = re.compile(r"^(?P<label>[a-z][a-z ,]*?)\s+(?P<cells>\d+)\s+(?P<area>[0-9.]+)\s+(?P<dynamic>-?\d[0-9.]*)\s+"
                 r"(?P<leakage>-?\d[0-9.]*)\s+(?P<total>-?\d[0-9.]*)$")
MEMORY_FIGURE = re.compile(r"^memories, sign-off figure\s+\d+\s+[0-9.]+\s+-\s+-\s+(?P<total>[0-9.]+)$")
RUN_TOTAL = re.compile(r"^power_mw of the run is (?P<total>[0-9.]+) mW")

# the classes of the comparison, from those of the table
GROUPS = {
    "registers": ("registers", "lockup latches", "scan conversion"),
    "clock": ("clock tree", "clock gates"),
    "logic": ("synthesized logic", "broadcast trees", "hold buffers", "slew, load and fanout repair", "setup repair",
              "port buffers", "scan ports", "tie cells", "other"),
}
IDLE = ("taps and row ends", "fill and decap", "memories")
SUMS = ("cells without fill", "three repair classes", "standard cells", "power_mw")


def read_table(path):
    rows, memory, total = {}, None, None
    for line in open(path):
        line = line.rstrip()
        if MEMORY_FIGURE.match(line):
            memory = float(MEMORY_FIGURE.match(line).group("total"))
        elif RUN_TOTAL.match(line):
            total = float(RUN_TOTAL.match(line).group("total"))
        elif ROW.match(line):
            row = ROW.match(line).groupdict()
            rows[row["label"]] = {key: float(row[key]) for key in ("dynamic", "leakage", "total")}
    known = {label for labels in GROUPS.values() for label in labels} | set(IDLE) | set(SUMS)
    unknown = sorted(set(rows) - known)
    if unknown or memory is None or total is None or "standard cells" not in rows:
        sys.exit(f"power_compare: {path}: unread classes {unknown}, memory figure {memory}, run total {total}")
    classes = {name: sum(rows[label]["dynamic"] for label in labels if label in rows) for name, labels in GROUPS.items()}
    classes["memories"] = memory
    classes["leakage"] = rows["standard cells"]["leakage"]
    if abs(sum(classes.values()) - total) > 0.05:
        sys.exit(f"power_compare: {path}: the classes add up to {sum(classes.values()):.3f} mW, not {total:.3f}")
    return classes, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="table of the layout at the base clock")
    parser.add_argument("--grade", required=True, help="table of the layout at the grade's clock")
    parser.add_argument("--ratio", type=float, required=True, help="grade's clock frequency over the base's")
    args = parser.parse_args()

    base, base_total = read_table(args.base)
    grade, grade_total = read_table(args.grade)
    print(f"{'class':10} {'base (mW)':>10} {'grade (mW)':>11} {'change':>8} {'clock alone':>12} {'share':>6}")
    for name in ("memories", "registers", "clock", "logic", "leakage"):
        change = grade[name] - base[name]
        # switching power scales with the clock, leakage does not
        expected = base[name] * (args.ratio - 1.0) if name != "leakage" else 0.0
        share = f"{100 * expected / change:5.0f}%" if abs(change) > 0.005 else "     -"
        print(f"{name:10} {base[name]:10.3f} {grade[name]:11.3f} {change:+8.3f} {expected:+12.3f} {share}")
    expected = sum(base[name] * (args.ratio - 1.0) for name in base if name != "leakage")
    change = grade_total - base_total
    share = f"{100 * expected / change:5.0f}%" if abs(change) > 0.005 else "     -"
    print(f"{'total':10} {base_total:10.3f} {grade_total:11.3f} {change:+8.3f} {expected:+12.3f} {share}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
