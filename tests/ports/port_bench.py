#!/usr/bin/env python3
"""Directed port and stream tests of one block's RTL: the file list, the simulator's runs and their verdicts."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

TESTS = "cbdea"
TITLES = {
    "c": "power-up with pclk standing still",
    "b": "presetn against a completing transfer",
    "d": "last beat against the start of a due window, slots 0 to 15",
    "e": "second set held open while a first set, not due, is posted",
    "a": "rst_n against an offered beat and a residual",
}
PAUSES = 5
RUN_SECONDS = 120
TEST_LINE = re.compile(r"^PORTS TEST ([a-e]) (PASS|FAIL)\b")
VERDICT = re.compile(r"^PORTS (PASS|FAIL)$")
CASE = re.compile(r"^PORTS CASE d slot (\d+) channel (\d+) last beat (.*) (PASS|FAIL)$")
REPLACE_CASE = re.compile(r"^PORTS CASE e lane (\d+) channel (\d+) pause (\d+) (PASS|FAIL)$")


def copy_with_patch(source, patch, out):
    """Copy of the block's source with the patch applied forward, and the copy's design description."""
    copy = out / "src"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s"], cwd=copy,
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"port_bench: {patch} does not apply to {source}:\n{result.stdout}{result.stderr}")
    return copy


def file_list(source, copy, bench, out):
    design = json.loads((source / "design.json").read_text())
    root = source.resolve()
    files = sorted((copy / "tb" / "cells").glob("*.sv")) + sorted((copy / "rtl" / "macros").glob("*.sv"))
    for name in design["files"]:
        path = Path(name).resolve()
        if not path.is_relative_to(root):
            sys.exit(f"port_bench: {name} lies outside {source}")
        files.append(copy / path.relative_to(root))
    files.append(bench)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("port_bench: missing " + ", ".join(missing))
    listing = out / "files.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return listing, design["top"], clocks["clk"]


def simulate(template, listing, top, plusargs, log):
    command = template.format(files=shlex.quote(str(listing)), top=top, plusargs=" ".join(plusargs))
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    return code, seconds, lines


def outcome(lines):
    tests = {}
    verdicts = []
    for line in lines:
        if match := TEST_LINE.match(line):
            tests[match[1]] = match[2]
        elif match := VERDICT.match(line):
            verdicts.append(match[1])
    return tests, verdicts[-1] if len(verdicts) == 1 else None


def show_errors(lines, count=8):
    for line in [line for line in lines if line.startswith("PORTS ERROR")][:count]:
        print(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="block's source copy with its design.json")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--name", required=True, help="block name for the report")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--id", required=True, help="expected ID, hexadecimal")
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--patch", type=Path, help="patch applied forward to a copy of the source")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--tests", default=TESTS, help=f"tests to run, in the order {TESTS}")
    args = parser.parse_args()
    if not args.tests or any(name not in TESTS for name in args.tests) or len(set(args.tests)) != len(args.tests):
        sys.exit(f"port_bench: --tests {args.tests!r} is not a selection of {TESTS}")
    tests_run = "".join(name for name in TESTS if name in args.tests)

    if not (args.source / "design.json").is_file():
        sys.exit(f"port_bench: no design.json in {args.source}")
    args.out.mkdir(parents=True, exist_ok=True)
    copy = copy_with_patch(args.source, args.patch, args.out) if args.patch else args.source
    listing, top, period = file_list(args.source, copy, args.bench.resolve(), args.out)
    common = [f"+lanes={args.lanes}", f"+id={int(args.id, 16):08x}", f"+period_ns={period}"]
    header = f"{args.name}: {top}, {args.lanes} lanes, ID 0x{int(args.id, 16):08X}, clk {period} ns"
    run_line = f"PORTS RUN tests {{}}, {args.lanes} lanes, ID 0x{int(args.id, 16):08x}, clk {round(period * 1e6)} fs"
    print(header + (f", copy with {args.patch}" if args.patch else ""))

    failed = False
    if args.expect == "pass":
        log = args.out / "run.log"
        code, seconds, lines = simulate(args.sim, listing, top, common + [f"+tests={tests_run}"], log)
        tests, verdict = outcome(lines)
        if run_line.format(tests_run) not in lines:
            print(f"  the bench did not report the expected setup ({log})")
            failed = True
        for name in tests_run:
            state = tests.get(name, "NO VERDICT")
            print(f"  test {name} ({TITLES[name]}): {state}")
            failed |= state != "PASS"
        if "d" in tests_run:
            cases = [CASE.match(line) for line in lines if CASE.match(line)]
            passed = sum(1 for case in cases if case[4] == "PASS")
            print(f"  test d cases passed: {passed} of {len(cases)}")
            failed |= len(cases) != 32 or passed != len(cases)
        if "e" in tests_run:
            cases = [REPLACE_CASE.match(line) for line in lines if REPLACE_CASE.match(line)]
            passed = sum(1 for case in cases if case[4] == "PASS")
            lanes_seen = sorted({int(case[1]) for case in cases})
            print(f"  test e cases passed: {passed} of {len(cases)}, lanes {', '.join(map(str, lanes_seen))}")
            failed |= len(cases) != PAUSES * args.lanes or passed != len(cases) or lanes_seen != list(range(args.lanes))
        if code is None:
            print(f"  the simulator ran past {RUN_SECONDS} s")
        elif code != 0:
            print(f"  the simulator exited {code}")
        failed |= code != 0 or verdict != "PASS"
        print(f"  verdict {verdict or 'missing'}, {seconds:.1f} s, log {log}")
        if failed:
            show_errors(lines)
    else:
        # each test runs alone on a faulty copy, so that every failure is the test's own
        for name in tests_run:
            log = args.out / f"run_{name}.log"
            code, seconds, lines = simulate(args.sim, listing, top, common + [f"+tests={name}"], log)
            tests, verdict = outcome(lines)
            # a fault must show as the test's own failure, never as a crash or a time-out
            shown = (run_line.format(name) in lines and tests == {name: "FAIL"} and verdict == "FAIL"
                     and code is not None)
            state = "fails, as it must" if shown else f"does not fail ({tests.get(name, 'no verdict')}, exit {code})"
            print(f"  test {name} ({TITLES[name]}): {state}, {seconds:.1f} s, log {log}")
            if name == "d":
                cases = [CASE.match(line) for line in lines if CASE.match(line)]
                for case in cases:
                    if case[4] == "FAIL":
                        print(f"    slot {case[1]:>2} channel {case[2]:>2}, last beat {case[3]}: FAIL")
            if name == "e":
                for line in lines:
                    if (case := REPLACE_CASE.match(line)) and case[4] == "FAIL":
                        print(f"    lane {case[1]} channel {case[2]:>2}, pause {case[3]}: FAIL")
            if shown:
                show_errors(lines, 2)
            failed |= not shown
    if args.expect == "pass":
        print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    else:
        print(f"{args.name}: {'a test did not fail' if failed else f'every test of {tests_run} fails'} on the copy")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
