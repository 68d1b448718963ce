#!/usr/bin/env python3
"""Write a copy of a GDS with one standard-cell instance of the top cell moved east, and expect the mask list of a
metal-only change to fail on a base layer. Needs the klayout module."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="a GDS that the list passes against itself")
    parser.add_argument("--out", required=True, help="where the GDS with the moved cell is written")
    parser.add_argument("--top", default="mica_ssc")
    parser.add_argument("--master", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--shift", type=float, default=0.054, help="um east, one placement site of the kit")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the list's command line, without --old and --new")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"move_cell: no cell {args.top} in {args.gds}")
    instance = next((item for item in top.each_inst() if item.cell.name == args.master), None)
    if instance is None:
        sys.exit(f"move_cell: no {args.master} in {args.top}")
    before = instance.dbbox()
    instance.transform(db.DTrans(args.shift, 0))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)

    result, lines = run_check(args.check, ["--old", args.gds, "--new", args.out])
    moved = f"{args.master} at ({before.left:.3f}, {before.bottom:.3f}) moved {args.shift:g} um east"
    if result.returncode == 0:
        sys.exit(f"move_cell: the list passed a copy with {moved}")
    if result.returncode != 1 or not any(line.startswith("FAIL metal-only: base layer") for line in lines):
        sys.exit(f"move_cell: the list exited {result.returncode} without naming a base layer\n{result.stderr}")
    print(f"move_cell: the list failed on a copy with {moved}, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
