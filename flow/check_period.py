#!/usr/bin/env python3
"""Holds the clock periods that each tool reads to the periods of a sign-off limits file."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

SOURCES = ("timer", "design", "cases", "synthesis", "bench", "stages", "handoff", "views")
STAGE_REPORTS = ("2_floorplan_final", "3_global_place", "3_detailed_place", "3_resizer", "4_cts_final",
                 "5_global_route", "6_finish")
TIMER_SCRIPT = Path(__file__).with_name("check_period.tcl")
UNIT_PS = {"fs": Decimal("0.001"), "ps": Decimal(1), "ns": Decimal(1000), "us": Decimal(1000000)}

# the timer keeps times in single precision
TIMER_RELATIVE = 1e-6

counts = {"ok": 0, "named": 0, "FAIL": 0}


def show(status, source, what, detail):
    counts[status] += 1
    print(f"{status:<5} {source} {what}: {detail}")


def ps(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def step_of(text):
    """Half a unit of the last digit of a printed number."""
    decimals = len(text.split(".")[1]) if "." in text else 0
    return 0.5 * 10 ** -decimals


def judge(source, what, value, wanted, tolerance, rounding, where):
    if abs(value - wanted) <= tolerance + 1e-9:
        show("ok", source, what, f"{ps(value)} ps ({rounding}) in {where}")
    else:
        show("FAIL", source, what, f"{ps(value)} ps, expected {ps(wanted)} ps ({rounding}) in {where}")


def read_limits(path, clock, period_ps):
    limits = tomllib.loads(path.read_text())
    wanted = {}
    for entry in limits.get("timing", {}).get("clock", []):
        for mode in entry["modes"]:
            wanted[(mode, entry["name"])] = round(entry["period_ns"] * 1000.0, 6)
    if ("func", clock) not in wanted:
        sys.exit(f"check_period: {path} gives no func period for {clock}")
    if period_ps is not None:
        wanted[("func", clock)] = period_ps
    return wanted


def clocks_of(wanted, mode):
    return {name: period for (entry_mode, name), period in wanted.items() if entry_mode == mode}


def assignments(pairs, option):
    result = []
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if not path:
            sys.exit(f"check_period: {option} takes MODE=PATH, not {pair}")
        result.append((mode, Path(path)))
    return result


def run_timer(args, source, mode, sdc, wanted, index):
    label = f"{mode} {sdc}"
    if not sdc.is_file():
        show("FAIL", source, label, "no such file")
        return
    if not args.netlist or not args.netlist.is_file():
        show("FAIL", source, label, f"no netlist {args.netlist}")
        return
    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / f"{source}.{index}.{mode}.log"

    # The constraints are read as sign-off reads them, with the platform's grade file and not GRADE_TCL.
    env = dict(os.environ, PERIOD_LIBERTY=" ".join(args.liberty), PERIOD_NETLIST=str(args.netlist),
               PERIOD_TOP=args.top, PERIOD_SDC=str(sdc))
    env.pop("GRADE_TCL", None)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(TIMER_SCRIPT)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout, check=False)
    except FileNotFoundError:
        show("FAIL", source, label, "the timer (sta) is not installed")
        return
    except subprocess.TimeoutExpired:
        show("FAIL", source, label, f"the timer did not finish in {args.timeout} s")
        return
    log.write_text(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    if result.returncode != 0 or f"clocks read from {sdc}" not in lines:
        show("FAIL", source, label, f"the timer did not read the constraints to the end (exit {result.returncode}, "
             f"log {log})")
        return
    unit = next((line.split()[2] for line in lines if line.startswith("time unit ")), "")
    match = re.fullmatch(r"([0-9.]*)(fs|ps|ns|us)", unit)
    if not match:
        show("FAIL", source, label, f"time unit {unit!r} not read (log {log})")
        return
    unit_ps = float(Decimal(match[1] or "1") * UNIT_PS[match[2]])

    found = {}
    for line in lines:
        clock = re.fullmatch(r"clock (\S+) period (\S+) sources ?(.*)", line)
        if clock:
            found[clock[1]] = (float(clock[2]) * unit_ps, clock[3])
        elif line.startswith("clock "):
            show("FAIL", source, label, f"line not read: {line}")

    for name, period in sorted(clocks_of(wanted, mode).items()):
        if name not in found:
            show("FAIL", source, f"{name} {mode}", f"no clock {name} in {sdc}")
            continue
        value, pins = found[name]
        judge(source, f"{name} {mode}", value, period, TIMER_RELATIVE * period,
              "exact to the timer's single precision", f"{sdc} (on {pins})")
    for name in sorted(set(found) - set(clocks_of(wanted, mode))):
        show("FAIL", source, f"{name} {mode}", f"{sdc} defines a clock that the limits do not give for {mode}")


def check_design(args, wanted):
    path = args.design
    try:
        design = json.loads(path.read_text())
        clocks = {entry["port"]: entry for entry in design["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        show("FAIL", "design", str(path), f"not read: {error}")
        return
    for name, period in sorted(clocks_of(wanted, "func").items()):
        for key in ("period_ns", "target_ns"):
            value = clocks.get(name, {}).get(key)
            if not isinstance(value, (int, float)):
                show("FAIL", "design", f"{name} {key}", f"missing in {path}")
                continue
            judge("design", f"{name} {key}", value * 1000.0, period, 1e-6, "exact", path)


def bench_tests(path):
    try:
        design = json.loads(path.read_text())
        return sorted(argument.split("=", 1)[1] for argument in design["bench"]["plusargs"]
                      if argument.startswith("+test="))
    except (OSError, ValueError, KeyError, TypeError):
        return None


def check_cases(args, wanted):
    folder = args.cases
    if not folder.is_dir():
        show("FAIL", "cases", str(folder), "no case folder")
        return
    cases = sorted(path.parent.name for path in folder.glob("*/control.txt"))
    tests = bench_tests(args.design) if args.design else None
    if tests is None:
        show("FAIL", "cases", str(folder), f"the bench's runs are not read from {args.design}")
    else:
        for test in sorted(set(tests) - set(cases)):
            show("FAIL", "cases", test, f"no {folder / test / 'control.txt'} for the bench's run")
    if not cases:
        show("FAIL", "cases", str(folder), "no case with a control.txt")
        return

    clock_fs = round(clocks_of(wanted, "func")[args.clock] * 1000)
    apb_fs = round(clocks_of(wanted, "func").get(args.apb_clock, 0) * 1000)
    for case in cases:
        path = folder / case / "control.txt"
        headers = [line.split() for line in path.read_text().splitlines() if line.startswith("clock ")]
        if len(headers) != 1 or len(headers[0]) != 4 or not all(word.isdigit() for word in headers[0][1:]):
            show("FAIL", "cases", case, f"no single 'clock <clk fs> <pclk fs> <offset fs>' line in {path}")
            continue
        core, apb = int(headers[0][1]), int(headers[0][2])
        if core == clock_fs and apb == apb_fs:
            show("ok", "cases", case, f"{args.clock} {core} fs, {args.apb_clock} {apb} fs (exact) in {path}")
        else:
            show("FAIL", "cases", case, f"{args.clock} {core} fs, {args.apb_clock} {apb} fs, expected {clock_fs} "
                 f"and {apb_fs} fs (exact) in {path}")


def check_synthesis(args, wanted):
    path = args.synthesis_log
    if not args.synthesis_line:
        show("FAIL", "synthesis", str(path), "no pattern given for the log's clock line")
        return
    pattern = re.compile(args.synthesis_line)
    if "ps" not in pattern.groupindex:
        show("FAIL", "synthesis", str(path), "the pattern has no group named ps")
        return
    if not path.is_file():
        show("FAIL", "synthesis", str(path), "no such file")
        return
    period = clocks_of(wanted, "func")[args.clock]
    matches = [(number, match) for number, line in enumerate(path.read_text().splitlines(), 1)
               if (match := pattern.search(line))]
    if not matches:
        show("FAIL", "synthesis", args.clock, f"no line of {path} gives the clock")
    for number, match in matches:
        text = match["ps"]
        step = step_of(text)
        judge("synthesis", args.clock, float(text), period, step, f"to {ps(2 * step)} ps, as printed",
              f"{path} line {number}")


def without_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def check_bench(args, wanted):
    path = args.bench
    if not path.is_file():
        show("FAIL", "bench", str(path), "no such file")
        return
    text = without_comments(path.read_text())
    time = r"([0-9.]+)\s*(fs|ps|ns|us)"
    unit = re.findall(rf"\btimeunit\s+{time}\s*;", text)
    precision = re.findall(rf"\btimeprecision\s+{time}\s*;", text)
    scale = re.findall(rf"`timescale\s+{time}\s*/\s*{time}", text)
    if scale and not (unit or precision):
        unit, precision = [scale[0][:2]], [scale[0][2:]]
    if len(unit) != 1 or len(precision) != 1:
        show("FAIL", "bench", str(path), "no single time unit and precision")
        return
    unit_ps = Decimal(unit[0][0]) * UNIT_PS[unit[0][1]]
    precision_ps = Decimal(precision[0][0]) * UNIT_PS[precision[0][1]]

    name = re.escape(args.clock)
    toggles = re.findall(rf"\balways\s*#\s*([0-9.]+)\s*(fs|ps|ns|us)?\s*{name}\s*=\s*~\s*{name}\s*;", text)
    if len(toggles) != 1:
        show("FAIL", "bench", str(path), f"{len(toggles)} lines toggle {args.clock} with a fixed delay, not one")
        return
    delay, delay_unit = toggles[0]
    half = Decimal(delay) * (UNIT_PS[delay_unit] if delay_unit else unit_ps)
    # delays are rounded to the time precision, half a step upwards
    kept = (half / precision_ps + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR") * precision_ps
    period = Decimal(str(clocks_of(wanted, "func")[args.clock]))

    if 2 * half != period:
        show("FAIL", "bench", args.clock, f"written for {ps(2 * half)} ps ({delay}{delay_unit} a half period), "
             f"expected {ps(period)} ps, in {path}")
    elif 2 * kept == period:
        show("ok", "bench", args.clock, f"{ps(2 * kept)} ps (exact at {ps(precision_ps)} ps precision) in {path}")
    else:
        show("named", "bench", args.clock, f"the simulator keeps a half period of {ps(kept)} ps, a period of "
             f"{ps(2 * kept)} ps, because a precision of {ps(precision_ps)} ps cannot hold the half period of "
             f"{ps(half)} ps that {path} writes for {ps(period)} ps")


def setup_periods(text, clock):
    """Capture edge less launch edge of every setup path within the clock's own group."""
    periods = []
    group = kind = None
    edges = []

    def close():
        if kind == "max" and group == clock and len(edges) >= 2:
            (launch, launch_clock, launch_edge), (capture, capture_clock, capture_edge) = edges[:2]
            if (launch_clock, launch_edge, capture_clock, capture_edge) == (clock, "rise", clock, "rise"):
                periods.append((float(capture) - float(launch), capture))

    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            close()
            group = kind = None
            edges = []
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            kind = line.split(":", 1)[1].strip()
        else:
            edge = re.search(r"(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$", line)
            if edge:
                edges.append(edge.groups())
    close()
    return periods


def check_stages(args, wanted):
    folder = args.stage_reports
    period = clocks_of(wanted, "func")[args.clock]
    for stage in STAGE_REPORTS:
        path = folder / f"{stage}.rpt"
        if not path.is_file():
            show("FAIL", "stages", stage, f"no report {path}")
            continue
        periods = setup_periods(path.read_text(), args.clock)
        if not periods:
            show("FAIL", "stages", stage, f"no setup path from {args.clock} to {args.clock} in {path}")
            continue
        value, text = max(periods, key=lambda item: abs(item[0] - period))
        judge("stages", stage, value, period, step_of(text), f"capture edge of {len(periods)} setup paths, to "
              f"{ps(2 * step_of(text))} ps", path)


def liberty_group(text, pattern):
    """The body of the first group whose head matches, braces balanced."""
    head = re.search(pattern + r"\s*\{", text)
    if not head:
        return None
    depth = 0
    for index in range(head.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[head.end():index]
    return None


def check_views(args):
    name = re.escape(args.clock)
    for path in args.views:
        if not path.is_file():
            show("FAIL", "views", str(path), "no such file")
            continue
        text = path.read_text()
        cell = liberty_group(text, rf'\bcell\s*\(\s*"?{re.escape(args.top)}"?\s*\)')
        pin = liberty_group(cell or "", rf'\bpin\s*\(\s*"?{name}"?\s*\)')
        if cell is None or pin is None or not re.search(r"\bclock\s*:\s*true\s*;", pin):
            show("FAIL", "views", str(path), f"no cell {args.top} with a clock pin {args.clock}")
            continue
        least = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
            body = liberty_group(pin[timing.start():], r"\btiming\s*\(\s*\)")
            if body and re.search(r"\btiming_type\s*:\s*minimum_period\s*;", body):
                least += re.findall(r'values\s*\(\s*"([0-9.]+)"\s*\)', body)
        holds = (f"a minimum_period of {max(least, key=float)} ps on {args.clock}, the layout's least period"
                 if least else "no minimum_period either")
        show("named", "views", str(path), f"carries no period, as Liberty has no attribute for it; it holds {holds}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with the clock periods")
    parser.add_argument("--period-ps", type=float, help="the func period of --clock, in place of the limits'")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--apb-clock", default="pclk")
    parser.add_argument("--sources", default="all", help=f"all, or some of {', '.join(SOURCES)}")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, help="the netlist that the timer links")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH", help="the block's constraints")
    parser.add_argument("--design", type=Path, help="design JSON")
    parser.add_argument("--cases", type=Path, help="the bench's case folder")
    parser.add_argument("--synthesis-log", type=Path)
    parser.add_argument("--synthesis-line", default="", help="regular expression of the log's clock line, "
                        "with the period in ps as the group ps")
    parser.add_argument("--bench", type=Path, help="a bench with a fixed clock delay")
    parser.add_argument("--stage-reports", type=Path, help="folder of the layout's stage reports")
    parser.add_argument("--handoff-sdc", action="append", default=[], metavar="MODE=PATH")
    parser.add_argument("--views", type=Path, nargs="*", default=[], help="Liberty views")
    parser.add_argument("--work", type=Path, default=Path("build/checks/period"), help="timer logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each timer run")
    args = parser.parse_args()

    chosen = SOURCES if args.sources.strip() == "all" else tuple(re.split(r"[\s,]+", args.sources.strip()))
    unknown = set(chosen) - set(SOURCES)
    if unknown or not chosen:
        sys.exit(f"check_period: unknown sources {', '.join(sorted(unknown))}; choose from {', '.join(SOURCES)}")
    needed = {"timer": args.sdc, "design": args.design, "cases": args.cases, "synthesis": args.synthesis_log,
              "bench": args.bench, "stages": args.stage_reports, "handoff": args.handoff_sdc, "views": args.views}
    for source in chosen:
        if not needed[source]:
            sys.exit(f"check_period: source {source} chosen, but its files are not given")

    wanted = read_limits(args.limits, args.clock, args.period_ps)
    print(f"period check: {args.clock} {ps(wanted[('func', args.clock)])} ps in func, held to "
          f"{args.limits}" + (" with --period-ps" if args.period_ps is not None else ""))

    if "timer" in chosen:
        for index, (mode, sdc) in enumerate(assignments(args.sdc, "--sdc")):
            run_timer(args, "timer", mode, sdc, wanted, index)
    if "design" in chosen:
        check_design(args, wanted)
    if "cases" in chosen:
        check_cases(args, wanted)
    if "synthesis" in chosen:
        check_synthesis(args, wanted)
    if "bench" in chosen:
        check_bench(args, wanted)
    if "stages" in chosen:
        check_stages(args, wanted)
    if "handoff" in chosen:
        for index, (mode, sdc) in enumerate(assignments(args.handoff_sdc, "--handoff-sdc")):
            run_timer(args, "handoff", mode, sdc, wanted, index)
    if "views" in chosen:
        check_views(args)

    left = [source for source in SOURCES if source not in chosen]
    print(f"period check: {counts['ok']} held, {counts['named']} named, {counts['FAIL']} failed"
          + (f"; not read: {', '.join(left)}" if left else ""))
    if counts["FAIL"]:
        print("period check: failed")
        return 1
    print("period check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
