#!/usr/bin/env python3
"""Turns the patched copy of release 1.4 into the three-lane derivative, in place."""
import argparse
import json
import re
from pathlib import Path


def replace_once(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"derive: {path} holds {old!r} {count} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy, from the project root")
    parser.add_argument("--top", required=True, help="module name of the derivative")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--cases", required=True, help="case folder of the derivative's bench")
    parser.add_argument("--config", required=True, help="flow configuration of the derivative")
    args = parser.parse_args()

    copy = Path(args.copy)
    design_path = copy / "design.json"
    design = json.loads(design_path.read_text())
    old_top = design["top"]

    # top module: its name and the lane count that it passes down
    old_rtl = copy / "rtl" / f"{old_top}.sv"
    text = replace_once(old_rtl, f"module {old_top} #(", f"module {args.top} #(")
    if len(re.findall(r"parameter int LANES = \d+", text)) != 1:
        raise SystemExit(f"derive: {old_rtl} has no single LANES parameter")
    text = re.sub(r"parameter int LANES = \d+", f"parameter int LANES = {args.lanes}", text)
    new_rtl = copy / "rtl" / f"{args.top}.sv"
    new_rtl.write_text(text)
    old_rtl.unlink()

    # benches: the module name, and the case folder of the functional bench
    bench = copy / "tb" / "ssc_tb.sv"
    text = replace_once(bench, f"  {old_top} dut (", f"  {args.top} dut (")
    folders = re.findall(r'folder = \{"([^"]*)", test\};', text)
    if len(folders) != 1:
        raise SystemExit(f"derive: {bench} has no single case folder")
    bench.write_text(text.replace(f'folder = {{"{folders[0]}", test}};', f'folder = {{"{args.cases.rstrip("/")}/", test}};'))
    xcheck = copy / "tb" / "ssc_xcheck_tb.sv"
    xcheck.write_text(replace_once(xcheck, f"  {old_top} dut (", f"  {args.top} dut ("))

    design["top"] = args.top
    design["files"] = [str(new_rtl) if path == str(old_rtl) else path for path in design["files"]]
    if str(new_rtl) not in design["files"]:
        raise SystemExit(f"derive: {old_rtl} is not among the design's files")
    design["bench"]["data"] = [args.cases.rstrip("/")]
    design["flow"]["config"] = args.config
    design_path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
