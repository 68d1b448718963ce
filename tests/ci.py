#!/usr/bin/env python3
"""Runs the checks of every landing and prints one verdict line a check. The four-lane block, the three-lane
derivative and the speed grade are three legs that run at the same time, each check of a leg after the one before
it."""
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# The four-lane block and the derivative take the thread counts of the release runs, so that what CI compares with
# the release sums is built as released. The grade's placement is compared with no sum and takes 4 router threads.
# Most checks run 4 threads (synthesis, sign-off runs at -j 4), so the three legs hold about 12 of the machine's 15
# cores, and only the two 8-thread placements go beyond that for a few minutes.
RELEASE_THREADS = {"THREADS": "4", "PNR_THREADS": "8"}
GRADE_THREADS = {"THREADS": "4", "PNR_THREADS": "4"}

# The synthesized netlists against the sums of the release run, so that a shared script that moves a released
# build fails here and not in the release run.
RELEASE_SUMS = "flow/release_sums.md5"


def sum_check(path):
    pattern = "[ *]" + path.replace(".", "\\.") + "$"
    return ["sh", "-c", f"test -f {RELEASE_SUMS} || {{ echo 'no {RELEASE_SUMS}'; exit 1; }}; "
                        f"grep -E '{pattern}' {RELEASE_SUMS} | md5sum --check --strict -"]


FOUR_LANE = [
    ("model", ["python3", "-m", "unittest", "discover", "-s", "model", "-p", "test_*.py"]),
    ("handoff-scripts", ["python3", "-m", "unittest", "discover", "-s", "tests/handoff", "-p", "test_*.py"]),
    ("layout-scripts", ["python3", "-m", "unittest", "discover", "-s", "tests/layout", "-p", "test_*.py"]),
    ("four-source", ["make", "four-source"]),
    ("four-model", ["python3", "-m", "unittest", "discover", "-s", "build/eco3/src/model", "-p", "test_*.py"]),
    ("four-cases", ["python3", "build/eco3/src/model/make_cases.py", "--check"]),
    ("four-function", ["signoff", "run", "signoff/mica_ssc_four.toml", "--only", "lock,design,bench,mutants,coverage",
                       "-j", "4", "--out", "build/signoff/ci-four-function"]),
    ("four-xcheck", ["make", "four-xcheck", "four-xcheck-broken"]),
    ("late-flag", ["make", "late-flag-check"]),
    ("four-synthesis", ["make", "four-synth"]),
    ("four-synthesis-sum", sum_check("build/four/synth/mica_ssc.v")),
    ("four-cells", ["make", "four-cells"]),
    ("four-placement", ["make", "four-place"]),
    ("four-floorplan", ["make", "four-check-floorplan"]),
    ("four-scan", ["make", "four-scan-sim", "four-scan-sim-broken"]),
    ("four-slvt", ["make", "four-check-slvt", "NETLIST=build/four/layout/3_place.v"]),
    ("four-derate", ["make", "four-check-derate"]),
    ("four-equivalence", ["make", "four-equiv", "EQUIV_NETLIST=build/four/layout/3_place.v"]),
    ("four-early", ["signoff", "run", "signoff/mica_ssc_four.toml", "--early", "build/four/layout/3_place.def",
                    "-j", "4", "--out", "build/signoff/ci-four-early"]),
]

# The make target l3-early would write the sign-off's default folder of the derivative, so the early run is
# called here with a folder of its own.
DERIVATIVE = [
    ("l3-source", ["make", "l3-source"]),
    ("l3-model", ["python3", "-m", "unittest", "discover", "-s", "build/l3/src/model", "-p", "test_*.py"]),
    ("l3-cases", ["make", "l3-cases-check"]),
    ("l3-bench-copy", ["make", "l3-bench-check"]),
    ("l3-function", ["signoff", "run", "signoff/mica_ssc_l3.toml", "--only", "lock,design,bench,mutants,coverage",
                     "-j", "4", "--out", "build/signoff/ci-l3-function"]),
    ("l3-synthesis", ["make", "l3-synth"]),
    ("l3-synthesis-sum", sum_check("build/l3/synth/mica_ssc_l3.v")),
    ("l3-netlist", ["make", "l3-netlist-check"]),
    ("l3-placement", ["make", "l3-place"]),
    ("l3-floorplan", ["make", "l3-check-floorplan"]),
    ("l3-scan", ["make", "l3-scan-sim", "l3-scan-sim-broken"]),
    ("l3-equivalence", ["make", "l3-equiv", "EQUIV_NETLIST=build/l3/layout/3_place.v"]),
    ("l3-early", ["signoff", "run", "signoff/mica_ssc_l3.toml", "--early", "build/l3/layout/3_place.def",
                  "-j", "4", "--out", "build/signoff/ci-l3-early"]),
]

# The period check reads the sources that the grade has after placement. The stage reports run to the routed
# layout, and the hand-off's constraints and views come with the release run.
HS_PERIOD_SOURCES = "timer design cases synthesis bench"

GRADE = [
    ("hs-source", ["make", "hs-source"]),
    ("hs-model", ["python3", "-m", "unittest", "discover", "-s", "build/hs/src/model", "-p", "test_*.py"]),
    ("hs-cases", ["make", "hs-cases-check"]),
    ("hs-bench-copy", ["make", "hs-bench-check"]),
    ("hs-constraints", ["make", "hs-sdc-check"]),
    ("hs-function", ["signoff", "run", "signoff/mica_ssc_hs.toml", "--only", "lock,design,bench,mutants,coverage",
                     "-j", "4", "--out", "build/signoff/ci-hs-function"]),
    ("hs-synthesis", ["make", "hs-synth"]),
    ("hs-synthesis-sum", sum_check("build/hs/synth/mica_ssc_hs.v")),
    ("hs-netlist", ["make", "hs-netlist-check"]),
    ("hs-placement", ["make", "hs-place"]),
    ("hs-floorplan", ["make", "hs-check-floorplan"]),
    ("hs-scan", ["make", "hs-scan-sim", "hs-scan-sim-broken"]),
    ("hs-equivalence", ["make", "hs-equiv", "EQUIV_NETLIST=build/hs/layout/3_place.v"]),
    ("hs-early", ["signoff", "run", "signoff/mica_ssc_hs.toml", "--early", "build/hs/layout/3_place.def",
                  "-j", "4", "--out", "build/signoff/ci-hs-early"]),
    ("hs-period", ["make", "hs-period-check", f"HS_PERIOD_SOURCES={HS_PERIOD_SOURCES}"]),
    # The directed tests read the sources of all three blocks, which the first check of each leg has long made.
    ("ports", ["make", "ports-check", "ports-unmended", "ports-mutant"]),
]

LEGS = [(FOUR_LANE, RELEASE_THREADS), (DERIVATIVE, RELEASE_THREADS), (GRADE, GRADE_THREADS)]

# The constraints of every leg read the four-lane block's run-time platform, so it is made once before the legs.
FIRST = [("platform", ["make", "grade"])]

# The sign-off command can fail to start one of its own bench scripts while another of its threads still
# holds the file open (ETXTBSY). That is no verdict on the design, so such a run is repeated once.
TRANSIENT = "Text file busy"

# A later check that needs an earlier one's result is not run when that one failed. Where the earlier one is in
# another leg, the later one waits for it.
NEEDS = {"four-model": "four-source", "four-cases": "four-source", "four-function": "four-source",
         "four-xcheck": "four-source", "ports": "hs-source", "late-flag": "four-source",
         "four-synthesis": "four-source", "four-synthesis-sum": "four-synthesis", "four-cells": "four-synthesis",
         "four-placement": "four-synthesis", "four-floorplan": "four-placement", "four-scan": "four-placement",
         "four-slvt": "four-placement", "four-derate": "four-placement", "four-equivalence": "four-placement",
         "four-early": "four-placement",
         "l3-model": "l3-source", "l3-cases": "l3-source",
         "l3-netlist": "l3-synthesis", "l3-bench-copy": "l3-source", "l3-function": "l3-source",
         "l3-synthesis": "l3-source", "l3-placement": "l3-synthesis", "l3-floorplan": "l3-placement",
         "l3-scan": "l3-placement", "l3-equivalence": "l3-placement", "l3-early": "l3-placement",
         "l3-synthesis-sum": "l3-synthesis",
         "hs-model": "hs-source", "hs-cases": "hs-source", "hs-function": "hs-source", "hs-synthesis": "hs-source",
         "hs-netlist": "hs-synthesis", "hs-synthesis-sum": "hs-synthesis", "hs-placement": "hs-synthesis", "hs-floorplan": "hs-placement",
         "hs-scan": "hs-placement", "hs-equivalence": "hs-placement", "hs-early": "hs-placement",
         "hs-period": "hs-synthesis"}

report = threading.Lock()
finished = {name: threading.Event() for leg, _ in [(FIRST, None)] + LEGS for name, _ in leg}


def say(text):
    with report:
        print(text, flush=True)


def run_leg(checks, threads, only, outcome):
    try:
        for name, command in checks:
            if not only or name in only:
                run_check(name, command, threads, only, outcome)
            finished[name].set()
    finally:
        # a leg that stops on an error in this script must not hold up a check of another leg that waits for it
        for name, _ in checks:
            finished[name].set()


def run_check(name, command, threads, only, outcome):
    environment = dict(os.environ, **threads)
    needed = NEEDS.get(name)
    if needed and (not only or needed in only):
        finished[needed].wait()
    log = LOGS / f"{name}.log"
    if outcome.get(needed, True) is False:
        outcome[name] = False
        say(f"FAIL  {name:15s} not run: {needed} failed")
        return

    start = time.time()
    for attempt in range(2):
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=out,
                                    stderr=subprocess.STDOUT).returncode
        if status == 0 or TRANSIENT not in log.read_text(errors="replace"):
            break
        say(f"note  {name:15s} repeated: the sign-off command could not start its own script ({TRANSIENT})")
    outcome[name] = status == 0
    lines = log.read_text(errors="replace").strip().splitlines()
    last = lines[-1][:100] if lines else "(no output)"
    verdict = f"{'PASS' if status == 0 else 'FAIL'}  {name:15s} {time.time() - start:6.0f} s  {last}"
    if status != 0:
        verdict += "\n" + "\n".join("      " + line for line in lines[-15:])
    say(verdict)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    known = {name for leg, _ in [(FIRST, None)] + LEGS for name, _ in leg}
    if only - known:
        print(f"unknown check: {', '.join(sorted(only - known))}")
        return 1
    outcome = {}
    start = time.time()

    run_leg(FIRST, RELEASE_THREADS, only, outcome)

    # A leg that stops on an error in this script leaves its checks without a verdict, which counts as failed.
    legs = [threading.Thread(target=run_leg, args=(leg, threads, only, outcome)) for leg, threads in LEGS]
    for leg in legs:
        leg.start()
    for leg in legs:
        leg.join()
    expected = [name for leg, _ in [(FIRST, None)] + LEGS for name, _ in leg if not only or name in only]
    for name in expected:
        if name not in outcome:
            outcome[name] = False
            print(f"FAIL  {name:15s} no verdict")

    passed = sum(outcome.values())
    print(f"note  wall time {time.time() - start:.0f} s")
    print(f"{passed} passed, {len(outcome) - passed} failed")
    return 0 if passed == len(outcome) else 1


if __name__ == "__main__":
    sys.exit(main())
