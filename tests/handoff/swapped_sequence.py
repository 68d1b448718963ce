#!/usr/bin/env python3
"""Exchange two neighbouring pins in a copy of the reference pin order and expect the sequence check to fail."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sequence", required=True, help="the reference pin order that the check passes with")
    parser.add_argument("--out", required=True, help="where the changed reference is written")
    parser.add_argument("--first", default="clk")
    parser.add_argument("--second", default="rst_n")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, without --sequence")
    args = parser.parse_args()

    with open(args.sequence, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    places = {row["pin"]: (row["x_um"], row["y_um"]) for row in rows}
    for name in (args.first, args.second):
        if name not in places:
            sys.exit(f"swapped_sequence: {name} is not in {args.sequence}")
    for row in rows:
        if row["pin"] in (args.first, args.second):
            other = args.second if row["pin"] == args.first else args.first
            row["x_um"], row["y_um"] = places[other]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    result, lines = run_check(args.check, ["--sequence", args.out])
    if result.returncode == 0:
        sys.exit(f"swapped_sequence: the check passed with {args.first} and {args.second} exchanged in the reference")
    if not any(line.startswith("FAIL ") and "sequence differs" in line for line in lines):
        sys.exit("swapped_sequence: the check failed, but not on the sequence")
    print(f"swapped_sequence: the check failed with {args.first} and {args.second} exchanged in the reference, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
