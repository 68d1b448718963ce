#!/usr/bin/env python3
"""Take the aging term out of a copy of an SDC and expect the derate check to fail on it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402

AGING = re.compile(r"\s*\*\s*\(\s*1(?:\.0*)?\s*\+\s*\$grade_aging_late_cell_derate\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="an SDC that passes the check")
    parser.add_argument("--out", required=True, help="where the copy is written; the check must read it")
    parser.add_argument("--log", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line")
    args = parser.parse_args()

    text, count = AGING.subn("", Path(args.sdc).read_text())
    if not count:
        sys.exit(f"no_aging_derate: no aging term found in {args.sdc}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)

    result, lines = run_check(args.check)
    Path(args.log).write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        sys.exit(f"no_aging_derate: the check passed an SDC without the aging term ({args.out})")
    if not any(line.startswith("FAIL late cell delay derate of design") for line in lines):
        sys.exit(f"no_aging_derate: the check failed, but not on the late cell derate (see {args.log})")
    print(f"no_aging_derate: {count} aging terms taken out, and the check failed on them, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
