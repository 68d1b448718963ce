#!/usr/bin/env python3
"""Move one residual pin of a placed DEF to the north edge and expect the floorplan check to fail."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF that passes the check")
    parser.add_argument("--out", required=True, help="where the wrong DEF is written")
    parser.add_argument("--pin", default="res_valid")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, without --def")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    top, middle = int(die.group(4)), (int(die.group(1)) + int(die.group(3))) // 2
    pin = re.compile(r"(-\s+" + re.escape(args.pin) + r"\s+\+\s+NET.*?LAYER\s+\S+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)"
                     r".*?\+\s+(?:FIXED|PLACED)\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.S)
    match = pin.search(text)
    if not match:
        sys.exit(f"wrong_pin_edge: pin {args.pin} not found in {args.def_file}")
    moved = text[:match.start()] + match.group(1) + f"( {middle} {top - int(match.group(2))} )" + text[match.end():]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(moved)

    result, lines = run_check(args.check, ["--def", args.out])
    if result.returncode == 0:
        sys.exit(f"wrong_pin_edge: the check passed {args.pin} on the north edge")
    if not any(args.pin in line and "pin sides" in line for line in lines):
        sys.exit(f"wrong_pin_edge: the check failed, but not on the pin side of {args.pin}")
    print(f"wrong_pin_edge: the check failed on {args.pin} on the north edge, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
