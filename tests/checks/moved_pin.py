#!/usr/bin/env python3
"""Writes a copy of an abstract LEF with one pin moved along its edge, then runs a compare on it that must fail."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--step", type=float, default=1.008, help="move in um along x")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- compare command, which takes the copy as its last argument")
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines(keepends=True)
    inside, moved = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
        elif inside and words == ["END", args.pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + args.step:g} {y0:g} {x1 + args.step:g} {y1:g} ;\n"
            moved += 1
    if not moved:
        sys.exit(f"moved_pin: no shape of pin {args.pin} in {args.lef}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))

    result, _ = run_check(args.command, [str(args.out)])
    print(result.stdout.strip())
    if result.returncode == 0:
        sys.exit(f"moved_pin: the copy with {args.pin} moved by {args.step} um passed")
    if f"pin {args.pin}:" not in result.stdout:
        sys.exit(f"moved_pin: the compare failed for another reason\n{result.stderr.strip()}")
    print(f"moved_pin: the copy with {args.pin} moved by {args.step} um fails, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
