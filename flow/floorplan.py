#!/usr/bin/env python3
"""Derive the mica_ssc floorplan from the synthesized netlist and write it as an OpenROAD script."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from netlist import Netlist, read_lef, union_area

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M4_WIDE_SPACING = 0.072

DELAY_MACRO = "fakeram7_256x32"
LANE_MACRO = "fakeregfile_64x64"
STACK_ORDER = (2, 0, 1)

NORTH_UNITS = ("staging", "control")
REGION_UNITS = NORTH_UNITS + ("east",)

LANE_NAME = re.compile(r"^\\?g_lane\\?\[(\d+)\\?\]\.u_lane\.")


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def snap_up(value, step, offset=0.0):
    return round(math.ceil((value - offset) / step - 1e-9) * step + offset, 4)


def snap_near(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def free_box(x0, y0, x1, y1, halos):
    """Area of the box outside every halo; stacked memories' halos overlap."""
    clipped = [(max(x0, hx0), max(y0, hy0), min(x1, hx1), min(y1, hy1)) for hx0, hy0, hx1, hy1 in halos]
    return (x1 - x0) * (y1 - y0) - union_area([box for box in clipped if box[2] > box[0] and box[3] > box[1]])


def read_scan_twins(path):
    twins = {}
    if path:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 3 and not line.startswith("#"):
                twins[fields[0]] = (fields[1], fields[2] == "invert")
    return twins


RESET_SYNCHRONIZERS = ("u_core_reset.", "u_apb_reset.", "u_core_reset_apb.")


def named_unit(name):
    lane = LANE_NAME.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    for prefix, unit in (("u_delay.", "west"), ("u_sample_in.", "west"), ("u_output.", "east"),
                         ("u_staging.", "staging"), ("u_apb.", "control"), ("u_registers.", "control")):
        if name.startswith(prefix):
            return unit
    return "shared"


def assign_units(netlist, lef, lane_count):
    """Unit of every cell: lanes, west, east, staging, control or shared.

    Registers, clock gates and memories take the unit of their name. A gate without a hierarchical
    name belongs to a unit when every register, memory and port in its fan-in and fan-out cones does.
    A gate between units stands by the unit that drives it, where its fan-in cone lies in one unit,
    because an unfenced cell is spread into whatever room the fences leave, far from its nets. A
    domain's reset reaches every unit, so the reset synchronizers decide no gate's unit.
    """
    units = [f"lane{lane}" for lane in range(lane_count)] + list(NORTH_UNITS) + ["west", "east", "shared"]
    bit = {unit: 1 << index for index, unit in enumerate(units)}
    shared = bit["shared"]
    fixed = {}
    driver = {}
    loads = {}
    for index, (name, cell, pins) in enumerate(netlist.instances):
        master = lef[cell]
        boundary = master.kind.startswith("BLOCK") or "CLK" in master.pins
        hierarchical = "." in name or "/" in name
        if name.startswith(RESET_SYNCHRONIZERS):
            fixed[index] = 0
        elif boundary or hierarchical:
            fixed[index] = bit[named_unit(name)] if hierarchical else shared
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            direction, use = master.pins.get(pin, ("input", "SIGNAL"))
            if use in ("POWER", "GROUND"):
                continue
            if direction == "output":
                driver[net] = index
            else:
                loads.setdefault(net, []).append(index)
    port_nets = {name for name, _ in netlist.ports}

    inputs = {i: [] for i in range(len(netlist.instances)) if i not in fixed}
    outputs = {i: [] for i in inputs}
    for net in set(driver) | set(loads):
        source = driver.get(net)
        for load in loads.get(net, []):
            if load in inputs:
                inputs[load].append(source if source is not None else -1)
        if source in outputs:
            outputs[source] += loads.get(net, [])
            if net in port_nets:
                outputs[source].append(-1)

    def cone(edges):
        mask = {}
        pending = {i: sum(1 for e in edges[i] if e in edges) for i in edges}
        ready = [i for i, count in pending.items() if count == 0]
        followers = {i: [] for i in edges}
        for i in edges:
            for e in edges[i]:
                if e in edges:
                    followers[e].append(i)
        while ready:
            i = ready.pop()
            value = 0
            for e in edges[i]:
                value |= shared if e == -1 or e is None else fixed.get(e, mask.get(e, 0))
            mask[i] = value
            for f in followers[i]:
                pending[f] -= 1
                if pending[f] == 0:
                    ready.append(f)
        for i in edges:
            mask.setdefault(i, shared)
        return mask

    forward = cone(inputs)
    backward = cone(outputs)
    result = {}
    for index, (name, cell, pins) in enumerate(netlist.instances):
        mask = fixed.get(index)
        if mask is None:
            mask = forward[index] | backward[index]
            source = forward[index]
            if mask & (mask - 1) and source and not source & (source - 1) and source != shared:
                mask = source
        result[name] = units[mask.bit_length() - 1] if mask and mask & (mask - 1) == 0 else "shared"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mica_ssc")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--scan-twins", help="table of plain flops and their scan twins")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R", help="cell that restores Q after a QN-only twin")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--growth", type=float, default=1.0,
                        help="placed over synthesized cell area, for repair buffers, sizing, taps and scan cells")
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height")
    parser.add_argument("--margin", type=float, default=1.08, help="core to die edge, um")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--pin-halo", type=float, default=3.0, help="halo on a macro's pin edge, um")
    parser.add_argument("--min-row", type=float, default=15.0, help="shortest row piece beside a macro, um")
    parser.add_argument("--stack-margin", type=float, default=2.0, help="core height over the stack, um")
    parser.add_argument("--east-height", type=float, default=24.0, help="height of the output region, um")
    parser.add_argument("--stacks", choices=("auto", "stacked", "split"), default="auto",
                        help="lane memories in one stack, or RAM2 apart at the north end; auto splits a stack taller than the core")
    parser.add_argument("--clock-pins", choices=("column", "centre"), default="column",
                        help="clock pins at the west edge of the middle lane column, or at the centre of the lane columns")
    parser.add_argument("--pins-from",
                        help="pin order table of another layout of the same ports: its die and its pin positions are kept")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--make", required=True, help="make fragment with DIE_AREA and CORE_AREA")
    parser.add_argument("--pins", required=True, help="pin order table (CSV)")
    parser.add_argument("--json", required=True, help="derived sizes for the floorplan check")
    parser.add_argument("--members", required=True, help="lane fence of each cell, read by the script")
    args = parser.parse_args()
    for output in (args.tcl, args.make, args.pins, args.json, args.members):
        Path(output).parent.mkdir(parents=True, exist_ok=True)

    lef = read_lef(args.lef)
    sizes = {name: (cell.width, cell.height) for name, cell in lef.items()}
    twins = read_scan_twins(args.scan_twins)
    for macro in (DELAY_MACRO, LANE_MACRO):
        if macro not in lef:
            sys.exit(f"floorplan: no LEF for {macro}")
    netlist = Netlist(args.netlist, args.top, lef)
    missing = sorted({cell for _, cell, _ in netlist.instances if cell not in lef})
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing)}")
    ports = netlist.ports

    # lanes and memories by name
    macros = {DELAY_MACRO: [], LANE_MACRO: []}
    lanes = set()
    for name, cell, _ in netlist.instances:
        if cell in macros:
            macros[cell].append(name)
        lane = LANE_NAME.match(name)
        if lane:
            lanes.add(int(lane.group(1)))
    lane_count = len(lanes)
    if lanes != set(range(lane_count)) or len(macros[LANE_MACRO]) != 3 * lane_count or len(macros[DELAY_MACRO]) != 1:
        sys.exit(f"floorplan: expected 3 {LANE_MACRO} per lane and one {DELAY_MACRO}, found lanes {sorted(lanes)}, "
                 f"{len(macros[LANE_MACRO])} and {len(macros[DELAY_MACRO])}")

    # cell area by unit, with flops counted as their scan twins
    units = assign_units(netlist, lef, lane_count)
    area = {}
    cell_count = 0
    for name, cell, _ in netlist.instances:
        if cell in macros:
            continue
        width, height = sizes[cell]
        if cell in twins:
            twin, invert = twins[cell]
            width, height = sizes[twin]
            if invert:
                width += sizes[args.inverter][0]
        area[units[name]] = area.get(units[name], 0.0) + width * height
        cell_count += 1
    netlist_area = sum(area.values())
    area = {unit: value * args.growth for unit, value in area.items()}
    cell_area = sum(area.values())
    with open(args.members, "w") as handle:
        handle.write("# generated by flow/floorplan.py: region of each cell\n")
        for name, cell, _ in netlist.instances:
            if (units[name].startswith("lane") or units[name] in REGION_UNITS) and cell not in macros:
                handle.write(f"{units[name]} {name}\n")

    # macro footprints with halos
    halo, pin_halo = args.halo, args.pin_halo
    delay_w, delay_h = sizes[DELAY_MACRO]
    ram_w, ram_h = sizes[LANE_MACRO]
    # Stacked memories keep the M4 spacing of wide metal between their edge shapes, as abutted
    # ones break it, and their pins stay on the M4 tracks.
    ram_step = snap_up(ram_h + M4_WIDE_SPACING, M4_PITCH)
    stack_h = 2 * ram_step + ram_h
    delay_box_w = delay_w + pin_halo
    delay_box_h = delay_h + 2 * halo
    stack_box_w = halo + ram_w + pin_halo
    stack_box_h = stack_h + 2 * halo
    blocked = delay_box_w * delay_box_h + lane_count * stack_box_w * stack_box_h

    # Die: 2:1, grown a row at a time until the cells fill the block's free area to the target share.
    m = args.margin
    a = args.aspect
    core_needed = cell_area / args.utilization + blocked
    die_h = ((a + 1) * 2 * m + math.sqrt(((a + 1) * 2 * m) ** 2 - 4 * a * (4 * m * m - core_needed))) / (2 * a)
    core_h = snap_up(die_h - 2 * m, ROW_HEIGHT)
    kept_pins = read_kept_pins(args.pins_from, ports) if args.pins_from else None
    if kept_pins:
        # another layout's die: its north pins lie on the top edge and its east pins on the right edge
        die_h = max(pin["y_um"] for pin in kept_pins if pin["edge"] == "north")
        die_w = max(pin["x_um"] for pin in kept_pins if pin["edge"] == "east")
        core_h = snap_down(die_h - 2 * m, ROW_HEIGHT)
        core_w = snap_down(die_w - 2 * m, SITE_WIDTH)
        core_x0, core_y0 = m, m
        core_x1, core_y1 = round(core_x0 + core_w, 4), round(core_y0 + core_h, 4)
    while not kept_pins:
        die_h = round(core_h + 2 * m, 3)
        die_w = round(a * die_h, 3)
        core_x0, core_y0 = m, m
        core_w = snap_down(die_w - 2 * m, SITE_WIDTH)
        core_x1, core_y1 = round(core_x0 + core_w, 4), round(core_y0 + core_h, 4)
        if cell_area / (core_w * core_h - blocked) <= args.utilization:
            break
        core_h = round(core_h + ROW_HEIGHT, 4)

    # The west strip beside the delay memory is split at the memory. North of it, the staging unit
    # runs on from the north band, next to the stream pins. South of it stand the sample path, by the
    # sample pins, and the glue between units.
    strip_w = max(delay_box_w, args.min_row)
    delay_y = snap_near(core_y0 + (core_h - delay_h) / 2, M4_PITCH)
    strip_south = delay_y - halo
    strip_north = snap_up(delay_y + delay_h + halo - core_y0, ROW_HEIGHT) + core_y0
    open_area = area.get("west", 0.0) + area.get("shared", 0.0)
    north_area = sum(area.get(unit, 0.0) for unit in NORTH_UNITS)
    lane_area = [area.get(f"lane{lane}", 0.0) + (area.get("east", 0.0) if lane == lane_count - 1 else 0.0)
                 for lane in range(lane_count)]
    stack_block = stack_box_w * stack_box_h
    open_free = strip_w * (strip_south - core_y0)
    column_density = (sum(lane_area) + north_area) / (core_w * core_h - blocked - open_free)
    lanes_w = core_w - strip_w
    needed = [lane_area[lane] / column_density + stack_block for lane in range(lane_count)]
    # Lane 0's column takes in the strip south of the delay memory, which the sample path and the glue
    # leave partly empty, so lane 0's fence is made narrower by the room that they leave.
    spare = max(0.0, open_free * column_density - open_area)
    needed[0] = max(needed[0] - spare / column_density, stack_block)
    widths = [value * lanes_w / sum(needed) for value in needed]
    stack_split = core_h < stack_box_h + args.stack_margin if args.stacks == "auto" else args.stacks == "split"

    # west strip: delay memory flush with the core edge, rows beside it kept long enough for taps
    column_x = [snap_near(core_x0 + strip_w + sum(widths[:lane]), SITE_WIDTH, core_x0) for lane in range(lane_count)] + [core_x1]

    def on_m4(y):
        return snap_near(y, M4_PITCH)

    delay_x = snap_up(core_x0, SITE_WIDTH)
    placements = [("delay", None, None, delay_x, delay_y, "MY", delay_w, delay_h)]
    stack_y = on_m4(core_y0 + (core_h - stack_h) / 2)
    stack_x = [round(column_x[lane] + halo, 3) for lane in range(lane_count)]
    for lane in range(lane_count):
        if not stack_split:
            for level, ram in enumerate(STACK_ORDER):
                y = round(stack_y + (len(STACK_ORDER) - 1 - level) * ram_step, 4)
                placements.append(("ram", lane, ram, stack_x[lane], y, "MY", ram_w, ram_h))
        else:
            low_y = on_m4(core_y0 + (core_h - (ram_step + ram_h)) / 2)
            placements.append(("ram", lane, 0, stack_x[lane], round(low_y + ram_step, 4), "MY", ram_w, ram_h))
            placements.append(("ram", lane, 1, stack_x[lane], low_y, "MY", ram_w, ram_h))
            east_x = snap_down(column_x[lane + 1] - halo - ram_w, SITE_WIDTH)
            top_y = snap_down(core_y1 - halo - ram_h, M4_PITCH)
            placements.append(("ram", lane, 2, east_x, top_y, "R0", ram_w, ram_h))

    # halo boxes: pin halo on the east edge for MY, on the west edge for R0
    halos = []
    for kind, lane, ram, x, y, orient, w, h in placements:
        west = pin_halo if orient == "R0" else halo
        east = pin_halo if orient == "MY" else halo
        halos.append((max(core_x0, x - west), max(core_y0, y - halo), min(core_x1, x + w + east), min(core_y1, y + h + halo)))

    # free area per column
    def free_area(x0, x1):
        return free_box(x0, core_y0, x1, core_y1, halos)

    west_free = free_area(core_x0, column_x[0])
    column_free = [free_area(column_x[lane], column_x[lane + 1]) for lane in range(lane_count)]
    die_free = west_free + sum(column_free)
    target = cell_area / die_free

    # The lane fences, the north band and the strip north of the delay memory hold their units at one
    # density, and the rest of the strip what is left. Every lane fence ends at the north band, which
    # is sized for the staging unit, the APB interface and the registers.
    open_free = free_box(core_x0, core_y0, column_x[0], strip_south, halos)
    column_density = (sum(lane_area) + north_area) / (die_free - open_free)
    band_x0, band_x1 = column_x[0], core_x1
    band_y = core_y1

    def north_free(y):
        return free_box(band_x0, y, band_x1, core_y1, halos) + free_box(core_x0, strip_north, column_x[0], core_y1, halos)

    while band_y - ROW_HEIGHT > core_y0 and north_free(band_y) * column_density < north_area:
        band_y = round(band_y - ROW_HEIGHT, 4)

    # The output logic takes a block at the east edge of the last column, centred on the residual
    # pins, and the last lane's fence runs around it.
    east_h = min(args.east_height, band_y - core_y0)
    east_y0 = snap_near(core_y0 + (band_y - core_y0 - east_h) / 2, ROW_HEIGHT, core_y0)
    east_y1 = round(east_y0 + snap_up(east_h, ROW_HEIGHT), 4)
    east_w = area.get("east", 0.0) / column_density / (east_y1 - east_y0)
    east_x0 = snap_down(core_x1 - east_w, SITE_WIDTH, core_x0)
    fences = []
    for lane in range(lane_count):
        x0, x1 = column_x[lane], column_x[lane + 1]
        if lane == lane_count - 1:
            boxes = [(x0, core_y0, east_x0, band_y), (east_x0, core_y0, x1, east_y0), (east_x0, east_y1, x1, band_y)]
        else:
            boxes = [(x0, core_y0, x1, band_y)]
        fences.append((f"lane{lane}", boxes))
    fences.append(("east", [(east_x0, east_y0, core_x1, east_y1)]))

    # north units side by side in the band, each as wide as its share, staging by the stream pins and
    # in the strip north of the delay memory
    strip_box = (core_x0, strip_north, column_x[0], core_y1)
    strip_cells = free_box(*strip_box, halos) * column_density
    north_total = sum(area.get(unit, 0.0) for unit in NORTH_UNITS) - strip_cells
    x0 = band_x0
    for unit in NORTH_UNITS:
        share = area.get(unit, 0.0) - (strip_cells if unit == "staging" else 0.0)
        x1 = band_x1 if unit == NORTH_UNITS[-1] else snap_near(x0 + (band_x1 - band_x0) * share / north_total,
                                                               SITE_WIDTH, core_x0)
        boxes = [(x0, band_y, x1, core_y1)] + ([strip_box] if unit == "staging" else [])
        fences.append((unit, boxes))
        x0 = x1

    def fence_free(boxes):
        return sum(free_box(*box, halos) for box in boxes)

    expected = {key: area.get(key, 0.0) / fence_free(boxes) for key, boxes in fences}
    # lane 0's column takes in the west strip, as the floorplan check counts it
    expected_columns = []
    for lane in range(lane_count):
        lane_free = fence_free(fences[lane][1])
        whole = column_free[lane] + (west_free if lane == 0 else 0.0)
        band = whole - lane_free - (open_free if lane == 0 else 0.0)
        cells = area.get(f"lane{lane}", 0.0) + band * column_density + (open_area if lane == 0 else 0.0)
        expected_columns.append(cells / whole)

    # pins
    regions = dict(fences)
    clock_x = column_x[lane_count // 2] if args.clock_pins == "column" else (column_x[0] + column_x[-1]) / 2
    pins = kept_pins or place_pins(ports, die_w, die_h, core_x0, core_x1, clock_x, delay_y, delay_h, halo,
                                   (core_x0,) + regions["staging"][0][1:], regions["control"][0], (east_y0 + east_y1) / 2)

    write_tcl(args, placements, halos, fences, pins, die_w, die_h, core_x0, core_y0, core_x1, core_y1)
    write_make(args.make, die_w, die_h, core_x0, core_y0, core_x1, core_y1)
    write_pins(args.pins, pins)
    summary = {
        "netlist": str(args.netlist),
        "lanes": lane_count,
        "utilization": args.utilization,
        "halo_um": halo,
        "pin_halo_um": pin_halo,
        "die_um": [0.0, 0.0, die_w, die_h],
        "core_um": [core_x0, core_y0, core_x1, core_y1],
        "column_x_um": [core_x0] + column_x,
        "fences_um": {key: [list(box) for box in boxes] for key, boxes in fences},
        "column_density": round(column_density, 4),
        "netlist_area_um2": round(netlist_area, 2),
        "growth": args.growth,
        "cell_area_um2": round(cell_area, 2),
        "unit_area_um2": {k: round(v, 2) for k, v in sorted(area.items())},
        "free_area_um2": {"die": round(die_free, 2), "west": round(west_free, 2), "open": round(open_free, 2),
                          **{f"lane{lane}": round(column_free[lane], 2) for lane in range(lane_count)}},
        "expected_utilization": {"die": round(target, 4), "open": round(open_area / open_free, 4),
                                 **{f"lane{lane}": round(expected_columns[lane], 4) for lane in range(lane_count)}},
        "expected_region_density": {key: round(value, 4) for key, value in expected.items()},
        "stack_split": stack_split,
    }
    Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")

    print(f"cells {cell_count}, area {netlist_area:.1f} um2 with scan flops, {cell_area:.1f} um2 placed at a growth of {args.growth:g} "
          f"({', '.join(f'{k} {v:.0f}' for k, v in sorted(area.items()))})")
    print(f"die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um at ({core_x0}, {core_y0})")
    print(f"macros and halos {blocked:.1f} um2, free {die_free:.1f} um2, utilization of free area {100 * target:.1f}%")
    print(f"west strip {strip_w:.2f} um wide, free {west_free:.1f} um2: sample path and glue up to {strip_south:.2f} um "
          f"({open_free:.1f} um2 free, {100 * open_area / open_free:.1f}% used), staging from {strip_north:.2f} um")
    print(f"lane fences and north band at {100 * column_density:.1f}%, north band {band_y:.2f}..{core_y1:.2f} um")

    def boxes_text(boxes):
        return " + ".join(f"{x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}" for x0, y0, x1, y1 in boxes)

    for lane in range(lane_count):
        print(f"lane {lane}: column {column_x[lane]:.2f}..{column_x[lane + 1]:.2f} um ({column_x[lane + 1] - column_x[lane]:.2f} wide), "
              f"free {column_free[lane]:.1f} um2, fence {boxes_text(fences[lane][1])}, "
              f"expected utilization {100 * expected_columns[lane]:.1f}%" + (" with the west strip" if lane == 0 else ""))
    for key, boxes in fences[lane_count:]:
        print(f"{key}: region {boxes_text(boxes)}, {area.get(key, 0.0):.0f} um2 of cells, "
              f"{100 * expected[key]:.1f}% of its free area")
    if stack_split:
        print("core lower than the stack with margins: RAM2 moved to the north end of each column's east side")
    return 0


def read_kept_pins(path, ports):
    """Another layout's pins, which must be the netlist's ports with the same directions."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    pins = [{"pin": row["pin"], "direction": row["direction"], "edge": row["edge"], "layer": row["layer"],
             "x_um": float(row["x_um"]), "y_um": float(row["y_um"])} for row in rows]
    kept = sorted((pin["pin"], pin["direction"]) for pin in pins)
    if kept != sorted(ports):
        differ = sorted(set(kept) ^ set(ports))
        sys.exit(f"floorplan: {path} does not hold the netlist's ports: {differ[:6]}")
    return pins


def place_pins(ports, die_w, die_h, core_x0, core_x1, middle, delay_y, delay_h, halo,
               staging_box, control_box, residual_y):
    groups = {"west": [], "east": [], "north_stream": [], "north_clock": [], "north_apb": [], "south": []}
    for name, direction in ports:
        if name.startswith("smp_"):
            groups["west"].append((name, direction))
        elif name.startswith("res_"):
            groups["east"].append((name, direction))
        elif name.startswith("prm_"):
            groups["north_stream"].append((name, direction))
        elif name.startswith("apb_") or name in ("pclk", "presetn"):
            groups["north_apb"].append((name, direction))
        elif name in ("clk", "rst_n"):
            groups["north_clock"].append((name, direction))
        elif name.startswith("scan_"):
            groups["south"].append((name, direction))
        else:
            sys.exit(f"floorplan: no edge for port {name}")
    groups["north_apb"].sort(key=lambda p: p[0] not in ("pclk", "presetn"))

    # The stall rule joins valid, first, last and ready in one cycle, so they sit together in the middle of
    # the stream pins, with the data bits on either side.
    stream = groups["north_stream"]
    handshake = [p for p in stream if p[0] in ("prm_valid", "prm_first", "prm_last", "prm_ready")]
    data = [p for p in stream if p not in handshake]
    groups["north_stream"] = data[:len(data) // 2] + handshake + data[len(data) // 2:]

    pins = []

    def spread(group, edge, start, end, layer):
        if not group:
            return
        step = (end - start) / len(group)
        for index, (name, direction) in enumerate(group):
            position = start + (index + 0.5) * step
            if edge in ("north", "south"):
                x = snap_near(position, M5_PITCH, M5_OFFSET)
                y = die_h if edge == "north" else 0.0
            else:
                y = snap_near(position, M4_PITCH, M4_OFFSET)
                x = 0.0 if edge == "west" else die_w
            pins.append({"pin": name, "direction": direction, "edge": edge, "layer": layer, "x_um": x, "y_um": y})

    # samples below the delay memory, residuals at mid-height
    pitch = 1.0
    west = groups["west"]
    high = delay_y - halo - 1.0
    spread(west, "west", high - pitch * len(west), high, "M4")
    east = groups["east"]
    spread(east, "east", residual_y - pitch * len(east) / 2, residual_y + pitch * len(east) / 2, "M4")

    # North: clocks at the centre, the stream pins packed over the staging region west of them, and
    # the APB pins over the register region.
    spread(groups["north_clock"], "north", middle - 1.0, middle + 1.0, "M5")
    stream = groups["north_stream"]
    stream_x0, stream_x1 = max(staging_box[0], core_x0), min(staging_box[2], middle - 2.0)
    stream_w = min(stream_x1 - stream_x0, pitch * len(stream))
    stream_centre = (stream_x0 + stream_x1) / 2
    spread(stream, "north", stream_centre - stream_w / 2, stream_centre + stream_w / 2, "M5")
    apb = groups["north_apb"]
    apb_x0, apb_x1 = control_box[0], min(control_box[2], core_x1)
    apb_w = min(apb_x1 - apb_x0, pitch * len(apb))
    apb_centre = (apb_x0 + apb_x1) / 2
    spread(apb, "north", apb_centre - apb_w / 2, apb_centre + apb_w / 2, "M5")

    # scan: each chain's pins within its sixteenth of the core width, enables at the centre
    scan = dict(groups["south"])
    chains = sorted(int(re.search(r"\[(\d+)\]", n).group(1)) for n in scan if n.startswith("scan_in["))
    width = (core_x1 - core_x0) / max(1, len(chains))
    ordered = []
    for chain in chains:
        ordered.append((f"scan_in[{chain}]", scan[f"scan_in[{chain}]"], core_x0 + (chain + 0.3) * width))
        ordered.append((f"scan_out[{chain}]", scan[f"scan_out[{chain}]"], core_x0 + (chain + 0.7) * width))
    centre = (core_x0 + core_x1) / 2
    others = [n for n in scan if not n.startswith(("scan_in[", "scan_out["))]
    for index, name in enumerate(sorted(others)):
        ordered.append((name, scan[name], centre + (index - (len(others) - 1) / 2) * 1.0))
    for name, direction, x in sorted(ordered, key=lambda p: p[2]):
        pins.append({"pin": name, "direction": direction, "edge": "south", "layer": "M5",
                     "x_um": snap_near(x, M5_PITCH, M5_OFFSET), "y_um": 0.0})
    return pins


def write_tcl(args, placements, halos, fences, pins, die_w, die_h, core_x0, core_y0, core_x1, core_y1):
    lines = [
        f"# generated by flow/floorplan.py from {args.netlist}; edit the generator, not this file",
        "",
        "set block [ord::get_db_block]",
        "set dbu [$block getDefUnits]",
        "",
        "# outline from the same run",
        f"set die_um {{0.000 0.000 {die_w:.3f} {die_h:.3f}}}",
        f"set core_um {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}",
        "set die [$block getDieArea]",
        "set core [$block getCoreArea]",
        "set found {}",
        "foreach box [list $die $core] {",
        "  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {",
        "    lappend found [format %.3f [expr {double($value) / $dbu}]]",
        "  }",
        "}",
        "if {$found ne [concat $die_um $core_um]} {",
        "  utl::error FLW 901 \"die and core are $found, the floorplan was derived for $die_um $core_um\"",
        "}",
        "",
        "# macro positions by lane and memory",
    ]
    ram_x = {}
    ram_y = {}
    for kind, lane, ram, x, y, orient, w, h in placements:
        if kind == "delay":
            lines.append(f"set delay_location {{{x:.3f} {y:.3f}}}")
        else:
            ram_x[(lane, ram)] = (x, orient)
            ram_y[(lane, ram)] = y
    lines.append("set ram_places [dict create]")
    for (lane, ram), (x, orient) in sorted(ram_x.items()):
        lines.append(f"dict set ram_places {lane},{ram} {{{x:.3f} {ram_y[(lane, ram)]:.3f} {orient}}}")
    lines += [
        "",
        "set placed 0",
        "foreach inst [$block getInsts] {",
        "  set master [[$inst getMaster] getName]",
        "  set name [$inst getName]",
        f"  if {{$master eq \"{DELAY_MACRO}\"}} {{",
        "    place_macro -macro_name $name -location $delay_location -orientation MY",
        "  } elseif {$master eq \"" + LANE_MACRO + "\"} {",
        "    if {![regexp {^g_lane\\\\?\\[([0-9]+)\\\\?\\]\\.u_lane\\.u_ram([0-9])\\.u_macro$} $name -> lane ram]} {",
        "      utl::error FLW 902 \"memory $name is outside the lane naming scheme\"",
        "    }",
        "    lassign [dict get $ram_places $lane,$ram] x y orientation",
        "    place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
        "  } else {",
        "    continue",
        "  }",
        "  $inst setPlacementStatus FIRM",
        "  incr placed",
        "}",
        f"if {{$placed != {len(placements)}}} {{",
        f"  utl::error FLW 903 \"placed $placed macros, the floorplan has {len(placements)}\"",
        "}",
        "",
        "# halos, wider on the pin edge",
    ]
    for x0, y0, x1, y1 in halos:
        lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    lines += [
        "",
        "# one fence a lane column below the north band, one region for each north unit and one for the output",
    ]
    for key, boxes in fences:
        text = " ".join(f"{{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}" for x0, y0, x1, y1 in boxes)
        lines.append(f"set fence({key}) {{{text}}}")
    lines += [
        "foreach key [lsort [array names fence]] {",
        "  set region [odb::dbRegion_create $block $key]",
        "  $region setRegionType INCLUSIVE",
        "  foreach box $fence($key) {",
        "    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1",
        "    odb::dbBox_create $region $x0 $y0 $x1 $y1",
        "  }",
        "  set groups($key) [odb::dbGroup_create $region $key]",
        "  set members($key) 0",
        "}",
        "",
        "# members by plain name, as the netlist escapes brackets",
        "set by_name [dict create]",
        "foreach inst [$block getInsts] {",
        "  dict set by_name [string map {\\\\ {}} [$inst getName]] $inst",
        "}",
        f"set members_file {{{Path(args.members).resolve()}}}",
        "set handle [open $members_file]",
        "set unknown 0",
        "while {[gets $handle line] >= 0} {",
        "  if {[string index $line 0] eq \"#\"} continue",
        "  set key [lindex $line 0]",
        "  set name [string range $line [expr {[string length $key] + 1}] end]",
        "  if {![dict exists $by_name $name]} {",
        "    incr unknown",
        "    continue",
        "  }",
        "  $groups($key) addInst [dict get $by_name $name]",
        "  incr members($key)",
        "}",
        "close $handle",
        "foreach key [lsort [array names fence]] {",
        "  utl::info FLW 904 \"region $key holds $members($key) cells\"",
        "}",
        "if {$unknown} {",
        "  utl::warn FLW 905 \"$unknown cells of $members_file are not in the design\"",
        "}",
        "",
        "# pins by edge",
    ]
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['pin']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x_um']:.3f} {pin['y_um']:.3f}}} -force_to_die_boundary")
    Path(args.tcl).write_text("\n".join(lines) + "\n")


def write_make(path, die_w, die_h, core_x0, core_y0, core_x1, core_y1):
    Path(path).write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")


def write_pins(path, pins):
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for pin in sorted(pins, key=lambda p: (order[p["edge"]], p["x_um"] if p["edge"] in ("north", "south") else p["y_um"])):
            writer.writerow([pin["pin"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}"])


if __name__ == "__main__":
    sys.exit(main())
