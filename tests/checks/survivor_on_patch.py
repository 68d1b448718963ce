#!/usr/bin/env python3
"""Mark the first mutant on a line that the patch changes as a survivor, in a copy of the draw's table, and
expect the patch's mutant check to fail."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from bad_input import run_check  # noqa: E402
from patch_mutants import PLACE, changed_lines  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True, help="mutants.csv that passes the check")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="where the changed table is written")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, without --mutants")
    args = parser.parse_args()

    changed = changed_lines(args.patch)
    with open(args.mutants, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    marked = None
    for row in rows:
        place = PLACE.search(row["change"])
        if place and int(place.group(2)) in changed.get(place.group(1), ()):
            row["verdict"] = "survived"
            marked = row["number"]
            break
    if marked is None:
        sys.exit("survivor_on_patch: no mutant lies on the patch's lines")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    result, lines = run_check(args.check, ["--mutants", args.out])
    if result.returncode == 0:
        sys.exit(f"survivor_on_patch: the check passed mutant {marked} as a survivor")
    if not any(f"mutant {marked} " in line for line in lines):
        sys.exit("survivor_on_patch: the check failed, but not on the marked mutant")
    print(f"survivor_on_patch: the check failed on mutant {marked} marked as a survivor, as it should")


if __name__ == "__main__":
    main()
