#!/usr/bin/env python3
"""Inputs of the ID read simulation of one layout netlist: the kit's cell models as the scan shift
simulation wraps them, the memory models and a file list."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
from scan_bench import cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro", type=Path, action="append", default=[], help="model of a memory macro")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--register-delay", default="0.1", help="ns from clock to register output")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"id_bench: no netlist {args.netlist}")
    args.out.mkdir(parents=True, exist_ok=True)
    models, renamed, wrapped = cell_models(args.models, args.out, args.register_delay)
    files = models + args.macro + [args.netlist, args.bench]
    (args.out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    print(f"id_bench: {args.netlist}, {renamed} register models delayed by {args.register_delay} ns, {wrapped} wrappers")


if __name__ == "__main__":
    main()
