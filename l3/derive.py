#!/usr/bin/env python3
"""Turns the patched copy of release 1.4 into a derivative of its own name, in place: the three-lane
block, or a speed grade of the four-lane block at another core period."""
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
    parser.add_argument("--period-ns", type=float, help="core period of a speed grade; the copy's period stays without it")
    parser.add_argument("--bench", help="functional bench that the design names in place of the copy's, from the project root")
    parser.add_argument("--sdc", help="functional constraints that the design names in place of the block's")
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
    text = replace_once(xcheck, f"  {old_top} dut (", f"  {args.top} dut (")
    if args.period_ns is not None:
        # the four-state bench's clock toggles every half period, to its 1 ps precision
        halves = re.findall(r"always #([0-9.]+)ns clk = ~clk;", text)
        if len(halves) != 1:
            raise SystemExit(f"derive: {xcheck} has no single clk half period")
        text = text.replace(f"always #{halves[0]}ns clk = ~clk;", f"always #{args.period_ns / 2:g}ns clk = ~clk;")
    xcheck.write_text(text)

    design["top"] = args.top
    design["files"] = [str(new_rtl) if path == str(old_rtl) else path for path in design["files"]]
    if str(new_rtl) not in design["files"]:
        raise SystemExit(f"derive: {old_rtl} is not among the design's files")
    design["bench"]["data"] = [args.cases.rstrip("/")]
    design["flow"]["config"] = args.config
    if args.bench:
        design["bench"]["files"] = [args.bench]
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]
    if args.period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            raise SystemExit(f"derive: {design_path} has no single clk entry")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
    design_path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
