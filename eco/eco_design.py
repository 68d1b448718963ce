#!/usr/bin/env python3
"""Writes the design description of the patched copy, with every source path moved into the copy."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design description of the release")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--add", action="append", default=[], help="an RTL file that the patches add")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.copy.rstrip("/") + "/"

    def moved(path):
        if not (Path(args.copy) / path).exists():
            raise SystemExit(f"eco_design: {path} is not in the copy")
        return prefix + path

    design["files"] = [moved(path) for path in design["files"] + args.add]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
