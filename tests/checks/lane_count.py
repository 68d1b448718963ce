#!/usr/bin/env python3
"""Copies of a netlist with one macro removed, and with one cell moved into a lane past the last; the cell
count must fail each of them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from netlist_cells import INSTANCE, KEYWORDS, VT  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="copy of the netlist; two files beside it")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the count's command line, without the netlist")
    args = parser.parse_args()

    text = args.netlist.read_text()
    macro = next((match for match in INSTANCE.finditer(text) if match[1] not in KEYWORDS and not VT.search(match[1])), None)
    if macro is None:
        sys.exit(f"lane_count: no macro in {args.netlist}")
    end = text.index(");", macro.end()) + 2
    last = f"\\g_lane[{args.lanes - 1}]"
    cell = next((match for match in INSTANCE.finditer(text) if VT.search(match[1]) and match[2].startswith(last)), None)
    if cell is None:
        sys.exit(f"lane_count: no cell of lane {args.lanes - 1} in {args.netlist}")
    moved = f"\\g_lane[{args.lanes}]" + cell[2][len(last):]
    copies = {
        "macro": text[:macro.start()] + text[end:],
        "lane": text[:cell.start(2)] + moved + text[cell.end(2):],
    }

    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    args.out.parent.mkdir(parents=True, exist_ok=True)
    passed = []
    for name, copy in copies.items():
        path = args.out.with_name(f"{args.out.stem}.{name}{args.out.suffix}")
        path.write_text(copy)
        result = subprocess.run(command + [str(path)], capture_output=True, text=True, check=False)
        sys.stdout.flush()
        print(f"lane_count: copy without {macro[2]}" if name == "macro" else f"lane_count: copy with a cell in lane {args.lanes}",
              f"exit {result.returncode},", (result.stderr.strip().splitlines() or ["(no message)"])[-1])
        if result.returncode == 0:
            passed.append(name)
    if passed:
        sys.exit(f"lane_count: the count passed the copies {', '.join(passed)}")
    print("lane_count: both copies fail, as they should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
