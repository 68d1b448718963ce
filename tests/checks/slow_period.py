#!/usr/bin/env python3
"""Set another core period in a copy of an SDC and expect the period check to fail on the timer's value."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402

PERIOD = re.compile(r"^set period_core \S+$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="functional constraints that pass the check")
    parser.add_argument("--period", required=True, help="the period written into the copy, in ps")
    parser.add_argument("--out", required=True, help="where the copy is written; the check must read it")
    parser.add_argument("--log", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line")
    args = parser.parse_args()

    text, count = PERIOD.subn(f"set period_core {args.period}", Path(args.sdc).read_text())
    if count != 1:
        sys.exit(f"slow_period: {args.sdc} sets period_core {count} times, not once")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)

    result, lines = run_check(args.check)
    Path(args.log).write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        sys.exit(f"slow_period: the check passed constraints at {args.period} ps ({args.out})")
    expected = re.compile(rf"FAIL\s+timer {re.escape(args.clock)} func: {re.escape(args.period)} ps, expected ")
    if not any(expected.match(line) for line in lines) or len(lines) != 1:
        sys.exit(f"slow_period: the check failed, but not on the timer's {args.clock} period alone (see {args.log})")
    print(f"slow_period: the check failed on {args.out} at {args.period} ps, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
