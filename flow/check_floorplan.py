#!/usr/bin/env python3
"""Hold a placed mica_ssc DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from netlist import Def, placed_box, read_lef, union_area
from spare_list import read_used, used_faults

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
PIN_EDGES = [
    (re.compile(r"^smp_"), "west"),
    (re.compile(r"^res_"), "east"),
    (re.compile(r"^(prm_|apb_)"), "north"),
    (re.compile(r"^(clk|rst_n|pclk|presetn)$"), "north"),
    (re.compile(r"^scan_"), "south"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
LANE_CELL = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.")
LANE_MACRO = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_ram(\d)\.u_macro$")
SPARE = re.compile(r"^spare_")


def clip(box, x0, x1):
    return (max(box[0], x0), box[1], min(box[2], x1), box[3])


def pin_edge_of(component, cell):
    """Edge of the placed macro that its signal pins lie on."""
    xs = [(b[0] + b[2]) / 2 for p, b in cell.pin_boxes.items() if cell.pins[p][1] == "SIGNAL"]
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    west = middle < cell.width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def site_height(lef_paths, sites):
    heights = set()
    for path in lef_paths:
        for name, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", Path(path).read_text(), re.S | re.M):
            if name in sites:
                heights.add(float(height))
    if len(heights) != 1:
        sys.exit(f"check_floorplan: row height of sites {sorted(sites)} not found in the LEF files")
    return heights.pop()


def column_cell_area(design, lef, edges):
    """Cell area of each column between edges, without macros and physical cells apart from taps."""
    areas = [0.0] * (len(edges) - 1)
    for component in design.components.values():
        cell = lef.get(component["master"])
        if cell is None or cell.kind.startswith("BLOCK") or component["x"] is None:
            continue
        if PHYSICAL.match(component["master"]) and "TAPCELL" not in component["master"]:
            continue
        box = placed_box(component, cell)
        centre = (box[0] + box[2]) / 2
        index = max(0, min(len(areas) - 1, sum(1 for e in edges[1:-1] if centre >= e)))
        areas[index] += cell.width * cell.height
    return areas


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the flow's design configuration")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--synchronizers", required=True, help="name patterns of synchronizer instances")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--utilization", type=float, default=54.0, help="target, percent of the free area")
    parser.add_argument("--die-tolerance", type=float, default=1.0, help="points either side, whole die")
    parser.add_argument("--column-tolerance", type=float, default=2.0, help="points either side, each lane column")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--tap-distance", type=float, default=30.0)
    parser.add_argument("--pin-halo", type=float, default=3.0)
    parser.add_argument("--placed", help="with --change-from: the placed design of the layout that a change started from")
    parser.add_argument("--change-from", help="the final design that a change started from; the targets are then held "
                        "for the placed design with the cells that the change added and removed")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed: the floorplan's targets; final: what still holds after the tree, repair and routing")
    parser.add_argument("--used", help="list of the spare cells that a change connected; a listed spare flop is a scan flop")
    args = parser.parse_args()
    listed_spares = read_used(args.used) if args.used else []
    used = set(listed_spares)

    lef = read_lef(args.lef)
    design = Def(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    def ok(message):
        print(f"ok   {message}")

    # outline
    units = design.units
    row_height = site_height(args.lef, design.sites)
    core = (min(r[0] for r in design.rows) / units, min(r[1] for r in design.rows) / units,
            max(r[0] + r[2] * r[4] for r in design.rows) / units,
            max(r[1] for r in design.rows) / units + row_height)
    die = design.die
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[0]:.3f},{core[1]:.3f} {core[2]:.3f},{core[3]:.3f}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    (ok if abs(aspect - 2.0) < 0.01 else fail)(f"die aspect {aspect:.3f} (2:1, long side east-west)")

    # macros, halos and their pin edges
    macros = {}
    for name, component in design.components.items():
        cell = lef.get(component["master"])
        if cell is None:
            fail(f"{name}: no LEF for {component['master']}")
            continue
        if cell.kind.startswith("BLOCK"):
            macros[name] = (component, cell)
    halos = {}
    for name, (component, cell) in macros.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail(f"{name} is not placed")
            continue
        box = placed_box(component, cell)
        edge = pin_edge_of(component, cell)
        west = args.pin_halo if edge == "west" else args.halo
        east = args.pin_halo if edge == "east" else args.halo
        halos[name] = (max(core[0], box[0] - west), max(core[1], box[1] - args.halo),
                       min(core[2], box[2] + east), min(core[3], box[3] + args.halo))
        if round(component["x"] * units) % 1 or round(component["y"] * units) % 1:
            fail(f"{name} is off the manufacturing grid")
        signal_y = [(b[1] + b[3]) / 2 for p, b in cell.pin_boxes.items() if cell.pins[p][1] == "SIGNAL"]
        if component["orient"] in ("S", "FS"):
            signal_y = [cell.height - y for y in signal_y]
        off_track = [y for y in signal_y if abs(((component["y"] + y - 0.012) / 0.048) - round((component["y"] + y - 0.012) / 0.048)) > 1e-3]
        if off_track:
            fail(f"{name}: {len(off_track)} signal pins off the M4 tracks")

        # pins face the logic they connect to: the nearest cell on each pin's net
        middle = (box[0] + box[2]) / 2
        sides = []
        for net, connections in design.nets.items():
            if not any(inst == name and cell.pins.get(pin, ("", ""))[1] == "SIGNAL" for inst, pin in connections):
                continue
            others = [design.components[inst] for inst, _ in connections
                      if inst != name and inst in design.components and inst not in macros
                      and design.components[inst]["x"] is not None]
            if others:
                nearest = min(others, key=lambda c: abs(c["x"] - middle) + abs(c["y"] - (box[1] + box[3]) / 2))
                sides.append("east" if nearest["x"] > middle else "west")
        if not sides:
            fail(f"{name}: no placed logic on its pins")
            continue
        facing = sides.count(edge)
        (ok if 2 * facing > len(sides) else fail)(
            f"{name} {component['orient']}: pins {edge}, {facing} of {len(sides)} pin nets reach their nearest cell there")

    # columns from the lane stacks
    stack_west = {}
    for name, (component, cell) in macros.items():
        match = LANE_MACRO.match(name)
        if match and name in halos:
            lane = int(match.group(1))
            stack_west[lane] = min(stack_west.get(lane, 1e9), halos[name][0])
    lanes = sorted(stack_west)
    if not lanes or lanes != list(range(len(lanes))):
        fail(f"lane stacks found for lanes {lanes}")
        lanes = []
    # lane 0's column takes in the west strip, whose south part is in its fence
    edges = [core[0]] + [stack_west[lane] for lane in lanes[1:]] + [core[2]]
    columns = [f"lane {lane}" for lane in lanes]

    # utilization of free area
    cell_area = column_cell_area(design, lef, edges)
    inside_halo = []
    unplaced = []
    for name, component in design.components.items():
        cell = lef.get(component["master"])
        if cell is None or name in macros or PHYSICAL.match(component["master"]) and "TAPCELL" not in component["master"]:
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        box = placed_box(component, cell)
        for halo in halos.values():
            if box[0] < halo[2] - 1e-6 and box[2] > halo[0] + 1e-6 and box[1] < halo[3] - 1e-6 and box[3] > halo[1] + 1e-6:
                inside_halo.append(name)
                break
    # Tie cells that repair adds beside a memory's tied pins are named after the memory. Column edges
    # come from the halos, which the fences meet within a site's rounding. The fences hold through
    # placement only: from the tree on, legalization and timing repair move cells toward their loads,
    # such as the inverters of a column's outputs, so the final design's figure is only reported.
    beyond = {}
    for name, component in design.components.items():
        lane = LANE_CELL.match(name)
        if component["x"] is None or not lane or not lanes or TIE.match(component["master"]):
            continue
        x0, x1 = edges[int(lane.group(1))], edges[int(lane.group(1)) + 1]
        distance = max(x0 - component["x"], component["x"] - x1, 0.0)
        if distance > 0.0:
            beyond[name] = distance
    strays = [n for n, d in beyond.items() if d > 0.01]
    lane_cells = sum(1 for n in design.components if LANE_CELL.match(n))
    farthest = max(beyond, key=beyond.get) if beyond else None
    text = (f"{lane_cells} lane cells, {len(strays)} outside their column"
            + (f", farthest {farthest} by {beyond[farthest]:.2f} um" if strays else ""))
    if args.stage == "placed":
        (ok if lane_cells and not strays else fail)(text)
    else:
        (ok if lane_cells else fail)(f"{lane_cells} lane cells")
        print(f"info {text} (fences end at the clock tree)")
    # taps within reach of every cell in its row
    taps = {}
    for name, component in design.components.items():
        if "TAPCELL" in component["master"] and component["x"] is not None:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    far = []
    for name, component in design.components.items():
        if component["x"] is None or name in macros or "TAPCELL" in component["master"]:
            continue
        row = taps.get(round(component["y"], 3), [])
        if not row or min(abs(x - component["x"]) for x in row) > args.tap_distance:
            far.append(name)
    (ok if not far else fail)(f"{len(far)} cells farther than {args.tap_distance:g} um from a tap in their row"
                              + (f", such as {far[0]}" if far else ""))
    (ok if not unplaced else fail)(f"{len(unplaced)} unplaced cells" + (f", such as {unplaced[0]}" if unplaced else ""))
    (ok if not inside_halo else fail)(f"{len(inside_halo)} cells inside a macro halo" + (f", such as {inside_halo[0]}" if inside_halo else ""))

    free = []
    for index in range(len(columns)):
        x0, x1 = edges[index], edges[index + 1]
        blocked = union_area([clip(h, x0, x1) for h in halos.values() if h[0] < x1 and h[2] > x0]) if halos else 0.0
        free.append((x1 - x0) * (core[3] - core[1]) - blocked)
    # The utilization targets size the floorplan and hold for the placed design. The tree, hold repair
    # and the routed repairs add cells later, so the final design's figures are only reported.
    total = 100.0 * sum(cell_area) / sum(free)
    held = args.stage == "placed"
    low, high = args.utilization - args.die_tolerance, args.utilization + args.die_tolerance
    text = f"die: {sum(cell_area):.0f} um2 of cells in {sum(free):.0f} um2 free, {total:.1f}%"
    if held:
        (ok if low <= total <= high else fail)(f"{text} (target {args.utilization:g} +- {args.die_tolerance:g})")
    else:
        print(f"info {text} (placement target {args.utilization:g}, not held after it)")
    low, high = args.utilization - args.column_tolerance, args.utilization + args.column_tolerance
    for index, column in enumerate(columns):
        share = 100.0 * cell_area[index] / free[index] if free[index] > 0 else 0.0
        text = f"{column}: {edges[index]:.2f}..{edges[index + 1]:.2f} um, {cell_area[index]:.0f} of {free[index]:.0f} um2 free, {share:.1f}%"
        if held:
            (ok if low <= share <= high else fail)(f"{text} (target {args.utilization:g} +- {args.column_tolerance:g})")
        else:
            print(f"info {text} (placement target {args.utilization:g}, not held after it)")

    # A change made on a routed layout, such as an ECO, is held to the targets as the placed design of
    # the layout it started from, with the cell area that the change added and removed.
    if args.change_from and args.placed:
        now = column_cell_area(design, lef, edges)
        before = column_cell_area(Def(args.change_from), lef, edges)
        placed = column_cell_area(Def(args.placed), lef, edges)
        changed = [p + n - b for p, n, b in zip(placed, now, before)]
        total = 100.0 * sum(changed) / sum(free)
        low, high = args.utilization - args.die_tolerance, args.utilization + args.die_tolerance
        (ok if low <= total <= high else fail)(
            f"die with the change: {sum(placed):.0f} um2 placed, {sum(now) - sum(before):+.1f} um2 changed, "
            f"{total:.1f}% (target {args.utilization:g} +- {args.die_tolerance:g})")
        low, high = args.utilization - args.column_tolerance, args.utilization + args.column_tolerance
        for index, column in enumerate(columns):
            share = 100.0 * changed[index] / free[index] if free[index] > 0 else 0.0
            (ok if low <= share <= high else fail)(
                f"{column} with the change: {placed[index]:.0f} um2 placed, {now[index] - before[index]:+.1f} um2 "
                f"changed, {share:.1f}% (target {args.utilization:g} +- {args.column_tolerance:g})")
    elif args.change_from or args.placed:
        fail("--change-from and --placed go together")

    # pin sides
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        want = next((edge for pattern, edge in PIN_EDGES if pattern.match(plain)), None)
        box = pin["box"]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        if abs(box[0] - die[0]) < 1e-6:
            edge = "west"
        elif abs(box[2] - die[2]) < 1e-6:
            edge = "east"
        elif abs(box[1] - die[1]) < 1e-6:
            edge = "south"
        elif abs(box[3] - die[3]) < 1e-6:
            edge = "north"
        else:
            edge = "inside"
        if want is None or edge != want:
            wrong.append(f"{name} on the {edge} edge, wanted {want}")
    signal_pins = sum(1 for p in design.pins.values() if p["use"] not in ("POWER", "GROUND"))
    (ok if not wrong else fail)(f"pin sides of {signal_pins} ports" + (": " + "; ".join(wrong[:5]) if wrong else ""))

    # routing layers
    config = read_config(args.config)
    top = config.get("MAX_ROUTING_LAYER", "")
    clock_top = config.get("MAX_CLK_ROUTING_LAYER", top)
    for variable, value in (("MAX_ROUTING_LAYER", top), ("MAX_CLK_ROUTING_LAYER", clock_top)):
        (ok if value in LAYER_ORDER and LAYER_ORDER.index(value) <= LAYER_ORDER.index(SIGNAL_TOP) else fail)(
            f"{variable} = {value or 'unset'} (signals on {SIGNAL_TOP} and below)")
    high_pins = [n for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")
                 and any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP) for layer in p["layers"] if layer in LAYER_ORDER)]
    (ok if not high_pins else fail)(f"{len(high_pins)} signal pins above {SIGNAL_TOP}")
    high_nets = [n for n, layers in design.net_layers.items()
                 if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP) for layer in layers if layer in LAYER_ORDER)]
    (ok if not high_nets else fail)(f"{len(high_nets)} signal nets routed above {SIGNAL_TOP}")
    supply_top = [n for n, layers in design.special_layers.items() if layers & {"M8", "M9"}]
    not_supply = [n for n in supply_top if design.special_use.get(n) not in ("POWER", "GROUND")]
    (ok if supply_top and not not_supply else fail)(
        f"M8 and M9 carry {', '.join(sorted(supply_top)) or 'nothing'}" + (f"; not supplies: {not_supply}" if not_supply else ""))
    power_pins = {n: p for n, p in design.pins.items() if p["use"] in ("POWER", "GROUND")}
    (ok if power_pins and all(p["layers"] and set(p["layers"]) == {"M9"} for p in power_pins.values()) else fail)(
        f"supply pins on M9: {', '.join(sorted(power_pins)) or 'none'}")

    # scan chains
    keep = [line.strip() for line in Path(args.synchronizers).read_text().splitlines() if line.strip()]
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3], "elements": []})
        elif line.startswith("  ") and chains:
            kind, name, clock = line.split()
            chains[-1]["elements"].append((kind, name, clock))
    lengths = [sum(1 for e in c["elements"] if e[0] == "flop") for c in chains]
    (ok if len(chains) == args.chain_count else fail)(f"{len(chains)} scan chains (want {args.chain_count})")
    if lengths:
        (ok if max(lengths) - min(lengths) <= 1 else fail)(f"chain lengths {min(lengths)} to {max(lengths)} flops")

    def through_buffers(net, inverted=False, depth=0):
        """Loads of a net, looking through the buffers and the inverters that repair may have added;
        a load behind an odd count of inverters is left out."""
        loads = []
        if depth > 64:
            return loads
        for inst, pin in design.nets.get(net, []):
            component = design.components.get(inst)
            if inst == "PIN":
                if not inverted:
                    loads.append(("PIN", pin))
            elif component and BUFFER.match(component["master"]) and pin == "A":
                loads += through_buffers(design.pin_nets.get((inst, "Y")), inverted, depth + 1)
            elif component and INVERTER.match(component["master"]) and pin == "A":
                loads += through_buffers(design.pin_nets.get((inst, "Y")), not inverted, depth + 1)
            elif not inverted:
                loads.append((inst, pin))
        return loads

    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin in ("Y", "GCLK") and inst in design.components:
                drivers[net] = inst

    def clock_source(net):
        """The net at the root of a clock net, through the buffers, inverters and clock gates of a tree,
        so that a latch and a flop on two leaves of one clock compare equal."""
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None or not CLOCK_TREE_CELL.match(design.components[inst]["master"]):
                return net
            net = design.pin_nets.get((inst, "CLK" if design.components[inst]["master"].startswith("ICG") else "A"))
        return net

    # Spare flops have their clock tied low and stand in no chain. A spare flop on the used list is
    # held as a scan flop, and a listed cell that is still tied and open fails.
    if listed_spares:
        faults = used_faults(design, lef, listed_spares)
        count = f"{len(listed_spares)} {'spare' if len(listed_spares) == 1 else 'spares'}"
        (ok if not faults else fail)(f"{count} on the used list {args.used}"
                                     + (": " + "; ".join(faults[:5]) if faults else ", each a connected spare cell"))
    scan_flops = {n for n, c in design.components.items()
                  if c["master"].startswith("SDF") and (not SPARE.match(n) or n in used)}
    spare_flops = sum(1 for n, c in design.components.items()
                      if c["master"].startswith("SDF") and SPARE.match(n) and n not in used)
    listed = set()
    broken = []
    for chain in chains:
        source = design.pins.get(chain["in"], {}).get("net")
        previous_clock = None
        previous = None
        gates = [e for e in chain["elements"] if e[0] == "gate"]
        elements = [e for e in chain["elements"] if e[0] != "gate"]
        for kind, name, clock in elements:
            plain = name.replace("\\", "")
            if kind == "flop":
                listed.add(name)
                if SPARE.match(plain) and plain not in used:
                    broken.append(f"chain {chain['index']}: {name} is a spare flop")
                if any(fnmatch.fnmatchcase(plain, pattern) for pattern in keep):
                    broken.append(f"chain {chain['index']}: {name} is a synchronizer flop")
                if name not in scan_flops:
                    broken.append(f"chain {chain['index']}: {name} is not a scan flop")
            if previous_clock == "pclk" and clock == "clk" and kind == "flop":
                broken.append(f"chain {chain['index']}: pclk to clk at {name} without a lockup latch")
            if kind == "lockup" and clock_source(design.pin_nets.get((name, "CLK"))) != clock_source(design.pin_nets.get((previous, "CLK"))):
                broken.append(f"chain {chain['index']}: lockup {name} is not clocked with the flop before it")
            data_pin = "SI" if kind == "flop" else "D"
            if source is None or (name, data_pin) not in through_buffers(source):
                broken.append(f"chain {chain['index']}: {name}/{data_pin} is not fed by the element before it")
            source = design.pin_nets.get((name, "QN" if kind == "flop" else "Q"))
            previous_clock = "lockup" if kind == "lockup" else clock
            previous = name
        # the last element reaches scan_out through an AND with scan_en, which holds the port low
        # in functional operation
        enable = design.pins.get("scan_en", {}).get("net")
        if len(gates) != 1 or chain["elements"][-1][0] != "gate":
            broken.append(f"chain {chain['index']}: {len(gates)} output gates, want one at the end")
        else:
            gate = gates[0][1]
            master = design.components.get(gate, {}).get("master", "")
            if not master.startswith("AND2"):
                broken.append(f"chain {chain['index']}: output gate {gate} is {master or 'missing'}, not an AND2")
            elif source is None or (gate, "A") not in through_buffers(source):
                broken.append(f"chain {chain['index']}: last element does not reach {gate}/A")
            elif enable is None or (gate, "B") not in through_buffers(enable):
                broken.append(f"chain {chain['index']}: scan_en does not reach {gate}/B")
            else:
                source = design.pin_nets.get((gate, "Y"))
        if source is None or ("PIN", chain["out"]) not in through_buffers(source):
            broken.append(f"chain {chain['index']}: last element does not reach {chain['out']}")
        last = elements[-1][1].replace("\\", "") if elements else ""
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in keep):
            broken.append(f"chain {chain['index']} ends on a synchronizer")
    missing = scan_flops - listed
    (ok if not broken else fail)(f"chain connectivity" + (": " + "; ".join(broken[:5]) + (f" and {len(broken) - 5} more" if len(broken) > 5 else "") if broken else ""))
    (ok if not missing else fail)(f"{len(scan_flops)} scan flops, {len(missing)} in no chain")
    print(f"info spare flip-flops left out: {spare_flops}")
    enable = design.pins.get("scan_en", {}).get("net")
    enabled = {inst for inst, pin in through_buffers(enable) if pin == "SE"} if enable else set()
    unenabled = [n for n in scan_flops if n not in enabled]
    (ok if not unenabled else fail)(f"scan_en reaches {len(enabled & scan_flops)} of {len(scan_flops)} SE pins")
    direct = sum(1 for inst, pin in design.nets.get(enable, []) if inst != "PIN") if enable else 0
    (ok if direct <= 64 else fail)(f"scan_en port net drives {direct} pins directly (a buffer tree, at most 64)")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan and scan checks missed on the {args.stage} design")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
