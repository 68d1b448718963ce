#!/usr/bin/env python3
"""Compares the outline and the pins of two abstract LEF views, whatever their macro names."""
import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
ORIGIN = re.compile(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;")


def read_view(path):
    macros, size, origin, pins = [], None, ("0", "0"), {}
    pin, layer, direction = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append(words[1])
        elif SIZE.match(line):
            size = SIZE.match(line).groups()
        elif ORIGIN.match(line):
            origin = ORIGIN.match(line).groups()
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if len(macros) != 1 or size is None:
        sys.exit(f"compare_abstract: {path}: expected one macro with a SIZE, found {macros}")
    if not pins or any(not entry["shapes"] for entry in pins.values()):
        sys.exit(f"compare_abstract: {path}: a pin without shapes, or no pins")
    return macros[0], tuple(float(value) for value in size), origin, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("reference")
    args = parser.parse_args()

    name, size, origin, pins = read_view(args.view)
    reference_name, reference_size, reference_origin, reference_pins = read_view(args.reference)
    differences = []
    if (size, origin) != (reference_size, reference_origin):
        differences.append(f"outline {size} at {origin}, reference {reference_size} at {reference_origin}")
    for pin in sorted(set(pins) | set(reference_pins)):
        if pin not in pins or pin not in reference_pins:
            differences.append(f"pin {pin} only in {'the reference' if pin in reference_pins else 'the view'}")
        elif pins[pin] != reference_pins[pin]:
            moved = sorted(set(pins[pin]["shapes"]) ^ set(reference_pins[pin]["shapes"]))
            differences.append(f"pin {pin}: {pins[pin]['direction']} against {reference_pins[pin]['direction']}, "
                               f"{len(moved)} shapes differ, first {moved[:1]}")
    print(f"{name} against {reference_name}: outline {size[0]:g} x {size[1]:g} um, {len(pins)} pins, "
          f"{len(differences)} differences")
    for line in differences[:20]:
        print(f"  {line}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
