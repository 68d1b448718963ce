#!/usr/bin/env python3
"""Runs the checks of every landing in order and prints one verdict line a check."""
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

CHECKS = [
    ("model", ["python3", "-m", "unittest", "discover", "-s", "model", "-p", "test_*.py"]),
    ("handoff-scripts", ["python3", "-m", "unittest", "discover", "-s", "tests/handoff", "-p", "test_*.py"]),
    ("layout-scripts", ["python3", "-m", "unittest", "discover", "-s", "tests/layout", "-p", "test_*.py"]),
    ("function", ["signoff", "run", "signoff/mica_ssc.toml", "--only", "lock,design,bench,mutants,coverage",
                  "-j", "4", "--out", "build/signoff/ci-function"]),
    ("xcheck", ["make", "xcheck", "xcheck-broken"]),
    ("eco-source", ["make", "eco-source"]),
    ("eco-model", ["python3", "-m", "unittest", "discover", "-s", "build/eco/src/model", "-p", "test_*.py"]),
    ("eco-cases", ["make", "eco-cases-check"]),
    ("eco-function", ["signoff", "run", "signoff/mica_ssc_eco1.toml", "--only", "design,bench,mutants,coverage",
                      "-j", "4", "--out", "build/signoff/ci-eco-function"]),
    ("eco2-function", ["make", "eco2-mutants"]),
    ("eco3-function", ["make", "eco3-mutants"]),
    ("eco3-model", ["python3", "-m", "unittest", "discover", "-s", "build/eco3/src/model", "-p", "test_*.py"]),
    ("synthesis", ["make", "synth"]),
    ("cells", ["make", "cells"]),
    ("placement", ["make", "place"]),
    ("floorplan", ["make", "check-floorplan"]),
    ("scan", ["make", "scan-sim", "scan-sim-broken"]),
    ("slvt", ["make", "check-slvt", "NETLIST=build/layout/3_place.v"]),
    ("derate", ["make", "check-derate"]),
    ("equivalence", ["make", "equiv", "EQUIV_NETLIST=build/layout/3_place.v"]),
    ("early", ["signoff", "run", "signoff/mica_ssc.toml", "--early", "build/layout/3_place.def",
               "--out", "build/signoff/ci-early"]),
]

# The sign-off command can fail to start one of its own bench scripts while another of its threads still
# holds the file open (ETXTBSY). That is no verdict on the design, so such a run is repeated once.
TRANSIENT = "Text file busy"

# a later check that needs an earlier one's result is not run when that one failed
NEEDS = {"eco-model": "eco-source", "eco-cases": "eco-source", "eco-function": "eco-source",
         "eco2-function": "eco-source", "eco3-function": "eco-source", "eco3-model": "eco3-function",
         "cells": "synthesis", "placement": "synthesis", "floorplan": "placement", "scan": "placement",
         "slvt": "placement", "derate": "placement",
         "equivalence": "placement", "early": "placement"}


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    outcome = {}
    for name, command in CHECKS:
        if only and name not in only:
            continue
        log = LOGS / f"{name}.log"
        if outcome.get(NEEDS.get(name), True) is False:
            outcome[name] = False
            print(f"FAIL  {name:15s} not run: {NEEDS[name]} failed", flush=True)
            continue
        start = time.time()
        for attempt in range(2):
            with open(log, "w") as out:
                status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
            if status == 0 or TRANSIENT not in log.read_text(errors="replace"):
                break
            print(f"note  {name:15s} repeated: the sign-off command could not start its own script ({TRANSIENT})", flush=True)
        outcome[name] = status == 0
        lines = log.read_text(errors="replace").strip().splitlines()
        last = lines[-1][:100] if lines else "(no output)"
        print(f"{'PASS' if status == 0 else 'FAIL'}  {name:15s} {time.time() - start:6.0f} s  {last}", flush=True)
        if status != 0:
            print("\n".join("      " + line for line in lines[-15:]), flush=True)
    passed = sum(outcome.values())
    print(f"{passed} passed, {len(outcome) - passed} failed")
    return 0 if passed == len(outcome) else 1


if __name__ == "__main__":
    sys.exit(main())
