#!/usr/bin/env python3
"""Groups the failing setup paths of a timing report by the units that they run between."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
NETWORK = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay")
PESSIMISM = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)")
LANE = re.compile(r"g_lane\[\d+\]\.")


def unit(name, depth):
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    parts = LANE.sub("lane.", name).split("/")[0].split(".")
    return ".".join(parts[:depth]) if len(parts) > 1 else "(top)"


def read_paths(path):
    paths, current = [], None
    for line in open(path):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "network": [], "pessimism": 0.0, "cells": 0, "cell_ps": 0.0, "wire_ps": 0.0}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif NETWORK.match(line):
            current["network"].append(float(NETWORK.match(line).group(1)))
        elif PESSIMISM.match(line):
            current["pessimism"] = float(PESSIMISM.match(line).group(1))
        elif POINT.match(line):
            delay, _, _, pin, cell = POINT.match(line).groups()
            if "slack" in current or cell in ("in", "out"):
                current["wire_ps"] += float(delay) if cell == "out" else 0.0
                continue
            if len(current["network"]) != 1:
                continue
            # the launch register's clock pin starts the data path
            if "first" not in current:
                current["first"] = pin
                continue
            if cell.startswith("fake"):
                current["cells"] += 1
                current["cell_ps"] += float(delay)
            elif pin.endswith(("/Y", "/QN", "/Q", "/CON", "/SN")):
                current["cells"] += 1
                current["cell_ps"] += float(delay)
            else:
                current["wire_ps"] += float(delay)
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
    for item in paths:
        if "slack" not in item or "end" not in item:
            sys.exit(f"path_classes: unparsed path from {item['start']}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    paths = read_paths(args.report)
    classes = defaultdict(list)
    for item in paths:
        classes[(unit(item["start"], args.depth), unit(item["end"], args.depth))].append(item)
    print(f"{len(paths)} failing endpoints")
    print(f"{'start unit':34} {'end unit':34} {'paths':>5} {'worst':>7} {'cells':>5} {'wire %':>6} {'skew':>6}")
    for key, items in sorted(classes.items(), key=lambda kv: min(p["slack"] for p in kv[1])):
        worst = min(items, key=lambda p: p["slack"])
        total = worst["cell_ps"] + worst["wire_ps"]
        # capture less launch clock arrival, with the common path's pessimism given back
        skew = worst["network"][1] - worst["network"][0] + worst["pessimism"] if len(worst["network"]) == 2 else 0.0
        print(f"{key[0]:34} {key[1]:34} {len(items):5d} {worst['slack']:7.1f} {worst['cells']:5d} "
              f"{100 * worst['wire_ps'] / total if total else 0:6.1f} {skew:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
