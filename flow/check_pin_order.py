#!/usr/bin/env python3
"""Hold an abstract LEF's signal pins to the floorplan's pin order: same pins, directions, layers and edge points."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE_UM = 0.001


def read_lef(path, macro):
    text = re.sub(r"#.*", "", Path(path).read_text())
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"check_pin_order: no MACRO {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body[1], re.M)
    if not size:
        sys.exit(f"check_pin_order: MACRO {macro} in {path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.split(";"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction[1].lower() if direction else "", "shapes": shapes}
    return float(size[1]), float(size[2]), pins


def edge_of(x, y, width, height):
    for edge, distance in (("west", x), ("east", width - x), ("south", y), ("north", height - y)):
        if abs(distance) <= TOLERANCE_UM:
            return edge
    return "inside"


def sequence(rows, edge):
    along = "x_um" if edge in ("north", "south") else "y_um"
    return [row["pin"] for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: float(row[along]))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="mica_ssc")
    parser.add_argument("--pins", required=True, help="pin order: pin,direction,edge,layer,x_um,y_um")
    parser.add_argument("--sequence", help="another block's pin order, whose sequence along every edge must be the same")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    with open(args.pins, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"pin", "direction", "edge", "layer", "x_um", "y_um"}:
        sys.exit(f"check_pin_order: {args.pins} is not a pin order (pin,direction,edge,layer,x_um,y_um)")

    faults = []
    listed = set()
    for row in rows:
        name = row["pin"]
        listed.add(name)
        x, y = float(row["x_um"]), float(row["y_um"])
        if name not in pins:
            faults.append(f"{name}: in the pin order, not in the LEF")
            continue
        pin = pins[name]
        if pin["direction"] != row["direction"]:
            faults.append(f"{name}: {pin['direction']} in the LEF, {row['direction']} in the pin order")
        if edge_of(x, y, width, height) != row["edge"]:
            faults.append(f"{name}: ({x}, {y}) is not on the {row['edge']} edge of {width} x {height}")
        touching = [shape for shape in pin["shapes"]
                    if shape[1] - TOLERANCE_UM <= x <= shape[3] + TOLERANCE_UM
                    and shape[2] - TOLERANCE_UM <= y <= shape[4] + TOLERANCE_UM]
        if not touching:
            faults.append(f"{name}: no LEF shape at ({x}, {y})")
        elif all(shape[0] != row["layer"] for shape in touching):
            faults.append(f"{name}: on {touching[0][0]} in the LEF, {row['layer']} in the pin order")
    for name in sorted(set(pins) - listed):
        faults.append(f"{name}: in the LEF, not in the pin order")

    if args.sequence:
        with open(args.sequence, newline="") as stream:
            others = list(csv.DictReader(stream))
        for edge in sorted({row["edge"] for row in rows + others}):
            ours, theirs = sequence(rows, edge), sequence(others, edge)
            if ours != theirs:
                first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
                faults.append(f"{edge} edge: sequence differs from {args.sequence} at position {first} "
                              f"({' '.join(ours[first:first + 2]) or 'end'} against {' '.join(theirs[first:first + 2]) or 'end'})")

    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print(f"pin order: {len(rows)} pins ({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))}), "
          f"LEF {args.macro} {width} x {height} um with {len(pins)} signal pins")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin order check: failed, {len(faults)} faults")
        return 1
    print("pin order check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
