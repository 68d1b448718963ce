#!/usr/bin/env python3
"""Routed length of each listed net of a DEF, by layer, with the box of its pins and its via count."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="one DEF net name a line")
    args = parser.parse_args()
    design = Def(args.def_file, wires=True)
    names = Path(args.nets).read_text().split()
    units = design.units
    total = 0.0
    missing = []
    print(f"{'net':<48} {'pins':>4} {'length um':>9} {'vias':>4}  by layer (um)")
    for name in names:
        wiring = design.wires.get(name)
        if not wiring or not wiring["segments"]:
            missing.append(name)
            continue
        layers = {}
        for layer, x0, y0, x1, y1 in wiring["segments"]:
            layers[layer] = layers.get(layer, 0.0) + ((x1 - x0) + (y1 - y0)) / units
        length = sum(layers.values())
        total += length
        text = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers.items()) if value > 0)
        print(f"{name.replace(chr(92), ''):<48} {len(design.nets[name]):>4} {length:9.2f} {len(wiring['vias']):>4}  {text}")
    print(f"{len(names) - len(missing)} nets, {total:.1f} um of wire")
    if missing:
        print(f"no wiring: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
