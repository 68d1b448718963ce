#!/usr/bin/env python3
"""Mutants of a change: from the sign-off run's mutants.csv, the mutants on lines that a patch adds or changes.
At least one must have been drawn, and each must be caught or proved to change no output."""

import argparse
import csv
import re
import sys
from pathlib import Path

PASSING = {"caught", "equivalent"}
PLACE = re.compile(r"(?:^|/)((?:rtl|tb|model)/[^:/\s]+(?:/[^:\s]+)*):(\d+):")


def changed_lines(patch):
    """Line numbers, in the patched files, of the lines that the patch adds."""
    lines = {}
    path = None
    number = 0
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            path = re.sub(r"^b/", "", line[4:].split("\t")[0].strip())
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if hunk:
            number = int(hunk.group(1))
            continue
        if path is None or line.startswith("--- ") or line.startswith("diff "):
            continue
        if line.startswith("+"):
            lines.setdefault(path, set()).add(number)
            number += 1
        elif line.startswith(" "):
            number += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True, help="mutants.csv of the sign-off run")
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    changed = changed_lines(args.patch)
    if not changed:
        sys.exit(f"patch_mutants: {args.patch} adds no line")
    rows = list(csv.DictReader(open(args.mutants, newline="")))
    if not rows or not {"number", "verdict", "change"} <= set(rows[0]):
        sys.exit(f"patch_mutants: {args.mutants} has no mutant rows")
    drawn = []
    for row in rows:
        place = PLACE.search(row["change"])
        if not place:
            sys.exit(f"patch_mutants: no file and line in mutant {row['number']}: {row['change']}")
        path, line = place.group(1), int(place.group(2))
        if line in changed.get(path, ()):
            drawn.append(row)
    failed = 0
    for row in drawn:
        good = row["verdict"] in PASSING
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} mutant {row['number']} ({row['draw']}) {row['verdict']}: {row['change']}")
    if not drawn:
        print(f"FAIL no mutant of {len(rows)} lies on a line that the patch changes")
        sys.exit(1)
    print(f"patch mutants: {len(drawn)} of {len(rows)} drawn on the patch's lines, {failed} not caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
