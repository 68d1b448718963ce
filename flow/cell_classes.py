#!/usr/bin/env python3
"""Count the cells of a placed or routed DEF by the step that added them."""

import argparse
import re
import sys
from collections import Counter

from netlist import Def

# by master first, then by the names that each step gives its cells
MASTER_CLASSES = (
    (re.compile(r"^(FILLER|DECAP)"), "fill and decap"),
    (re.compile(r"^TAPCELL"), "taps and row ends"),
    (re.compile(r"^TIE(HI|LO)"), "tie cells"),
    (re.compile(r"^fake"), "memories"),
)
NAME_CLASSES = (
    (re.compile(r"^(TAP_|PHY_EDGE_ROW)"), "taps and row ends"),
    (re.compile(r"^scan_lockup"), "lockup latches"),
    (re.compile(r"^scan_(in|out)_(buffer|gate)"), "scan ports"),
    (re.compile(r".*_q_inverter$"), "scan conversion"),
    (re.compile(r"^(clkbuf|clkload|clock_)"), "clock tree"),
    (re.compile(r"^(scan_enable_|apb_tree_)"), "broadcast trees"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(load_slew|max_cap|max_length|fanout|split|wire)\d"), "slew, load and fanout repair"),
    (re.compile(r"^(rebuffer|remap|gain|sizeup|clone)\d"), "setup repair"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
)
ORDER = ("synthesized", "scan conversion", "lockup latches", "scan ports", "taps and row ends", "clock tree",
         "broadcast trees", "hold buffers", "slew, load and fanout repair", "setup repair", "port buffers", "tie cells", "memories",
         "fill and decap", "other")


def classify(name, master, at_port):
    for pattern, label in MASTER_CLASSES:
        if pattern.match(master):
            return label
    # repair may resize or replace a port's buffer, so it is found by its net
    if at_port and master.startswith("BUF") and not name.startswith("scan_"):
        return "port buffers"
    for pattern, label in NAME_CLASSES:
        if pattern.match(name):
            return label
    # the netlist's own cells keep their hierarchical or numbered names
    if "." in name or re.match(r"^\\?_\d+_$", name):
        return "synthesized"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="one or more DEF files, one column each")
    parser.add_argument("--names", nargs="*", help="column titles, one per DEF")
    parser.add_argument("--examples", action="store_true", help="list a few names of the class 'other'")
    args = parser.parse_args()
    names = args.names or args.defs
    if len(names) != len(args.defs):
        sys.exit("cell_classes: give one title a DEF")

    columns = []
    for path in args.defs:
        layout = Def(path)
        components = [(name, component["master"]) for name, component in layout.components.items()]
        at_port = {inst for connections in layout.nets.values() if any(inst == "PIN" for inst, _ in connections)
                   for inst, _ in connections if inst != "PIN"}
        if not components:
            sys.exit(f"cell_classes: {path} has no components")
        counts = Counter()
        others = []
        for name, master in components:
            label = classify(name, master, name in at_port)
            counts[label] += 1
            if label == "other" and len(others) < 5:
                others.append(f"{name} ({master})")
        columns.append(counts)
        if args.examples and others:
            print(f"# {path}: other cells such as {', '.join(others)}")

    width = max(len(label) for label in ORDER)
    print(f"{'class':<{width}}  " + "  ".join(f"{name:>10}" for name in names))
    for label in ORDER:
        print(f"{label:<{width}}  " + "  ".join(f"{counts[label]:>10}" for counts in columns))
    cells = [sum(v for k, v in counts.items() if k not in ("fill and decap",)) for counts in columns]
    print(f"{'cells without fill':<{width}}  " + "  ".join(f"{value:>10}" for value in cells))
    print(f"{'all components':<{width}}  " + "  ".join(f"{sum(counts.values()):>10}" for counts in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
