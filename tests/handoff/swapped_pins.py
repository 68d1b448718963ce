#!/usr/bin/env python3
"""Exchange two pins' places in a copy of the pin order and expect the pin order check to fail on both."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="a pin order that passes the check")
    parser.add_argument("--out", required=True, help="where the swapped copy is written")
    parser.add_argument("--first", default="res_i[0]")
    parser.add_argument("--second", default="res_q[0]")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, without --pins")
    args = parser.parse_args()

    with open(args.pins, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    places = {row["pin"]: (row["x_um"], row["y_um"]) for row in rows}
    for name in (args.first, args.second):
        if name not in places:
            sys.exit(f"swapped_pins: {name} is not in {args.pins}")
    for row in rows:
        if row["pin"] in (args.first, args.second):
            other = args.second if row["pin"] == args.first else args.first
            row["x_um"], row["y_um"] = places[other]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    result, lines = run_check(args.check, ["--pins", args.out])
    if result.returncode == 0:
        sys.exit(f"swapped_pins: the check passed with {args.first} and {args.second} exchanged")
    for name in (args.first, args.second):
        if not any(line.startswith(f"FAIL {name}:") for line in lines):
            sys.exit(f"swapped_pins: the check failed, but not on {name}")
    print(f"swapped_pins: the check failed on {args.first} and {args.second} exchanged, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
