#!/usr/bin/env python3
"""Lists the spare cell groups of a layout with their places and cells, marks the cells that a change used, and
measures their reach: the largest Manhattan distance from a standard cell's origin to the centre of the nearest
group."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, placed_box, read_lef  # noqa: E402

# function, master and the tie net of its inputs
MIX = {
    "inv0": ("INVx1_ASAP7_75t_R", "low"),
    "inv1": ("INVx1_ASAP7_75t_R", "low"),
    "nand0": ("NAND2x1_ASAP7_75t_R", "high"),
    "nand1": ("NAND2x1_ASAP7_75t_R", "high"),
    "nor0": ("NOR2x1_ASAP7_75t_R", "low"),
    "nor1": ("NOR2x1_ASAP7_75t_R", "low"),
    "ao222": ("AO222x2_ASAP7_75t_R", "low"),
    "oa222": ("OA222x2_ASAP7_75t_R", "high"),
    "xor": ("XOR2x2_ASAP7_75t_R", "low"),
    "buf": ("BUFx6f_ASAP7_75t_R", "low"),
    "flop0": ("SDFHx1_ASAP7_75t_R", "low"),
    "flop1": ("SDFHx1_ASAP7_75t_R", "low"),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", None),
    "tielo": ("TIELOx1_ASAP7_75t_R", None),
}
TIES = {"high": ("tiehi", "H"), "low": ("tielo", "L")}
SPARE = re.compile(r"^spare_(g\d+)_(\w+)$")
NOT_STANDARD = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LANE = re.compile(r"^lane(\d+)$")
LIMIT_UM = 25.0


def group_name(group):
    return f"spare_{group}"


def cell_name(group, function):
    return f"spare_{group}_{function}"


def tie_net(group, level):
    return f"spare_{group}_{level}"


class Units:
    """Unit of a point: the fence that holds it, or the west strip of the sample input and delay buffer, which
    has no fence. The units are listed west strip, staging, the lanes by number, the output unit and the register
    block, then any other fence of the floorplan by name."""

    def __init__(self, path):
        plan = json.loads(Path(path).read_text())
        self.fences = {name: [tuple(box) for box in boxes] for name, boxes in sorted(plan["fences_um"].items())}
        self.west_edge = plan["column_x_um"][1]
        self.core = tuple(plan["core_um"])
        lanes = sorted((int(match.group(1)), name) for name in self.fences for match in [LANE.match(name)] if match)
        count = plan.get("lanes", len(lanes))
        missing = [unit for unit in ("staging", "east", "control") if unit not in self.fences]
        missing += [f"lane{lane}" for lane in range(count) if f"lane{lane}" not in self.fences]
        if missing:
            sys.exit(f"spare_list: {path} has no fence for {', '.join(missing)}")
        if not lanes or [lane for lane, _ in lanes] != list(range(count)):
            sys.exit(f"spare_list: {path} has lane fences {', '.join(name for _, name in lanes) or 'none'} "
                     f"for {count} lanes")
        named = ["west", "staging"] + [name for _, name in lanes] + ["east", "control"]
        self.names = named + sorted(set(self.fences) - set(named))

    def of(self, x, y):
        for name, boxes in self.fences.items():
            if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
                return name
        if self.core[0] <= x < self.west_edge and self.core[1] <= y <= self.core[3]:
            return "west"
        return None


def standard_cells(design, lef):
    """Origins of the standard cells: every placed component but macros, fill, decap, taps and spares."""
    cells = []
    for name, component in design.components.items():
        master = component["master"]
        if NOT_STANDARD.match(master) or name.startswith("spare_"):
            continue
        cell = lef.get(master)
        if cell is None:
            sys.exit(f"spare_list: no LEF for {master} of {name}")
        if cell.kind.startswith("BLOCK"):
            continue
        if component["x"] is None:
            sys.exit(f"spare_list: {name} is not placed")
        cells.append((name, component["x"], component["y"]))
    return cells


def reach(cells, centres):
    """Largest distance from a cell to its nearest group centre, with that cell and group."""
    # groups in bins of 10 um, searched in rings until no closer group can remain
    size = 10.0
    bins = {}
    for name, (x, y) in centres.items():
        bins.setdefault((int(x // size), int(y // size)), []).append((name, x, y))
    span = max(max(int(x // size), int(y // size)) for x, y in centres.values()) + 2
    worst = (-1.0, None, None)
    for cell, x, y in cells:
        bx, by = int(x // size), int(y // size)
        best = (float("inf"), None)
        for ring in range(0, span + max(abs(bx), abs(by)) + 1):
            if best[0] < (ring - 1) * size:
                break
            for ix in range(bx - ring, bx + ring + 1):
                for iy in range(by - ring, by + ring + 1):
                    if max(abs(ix - bx), abs(iy - by)) != ring:
                        continue
                    for name, gx, gy in bins.get((ix, iy), ()):
                        distance = abs(x - gx) + abs(y - gy)
                        if (distance, name) < best:
                            best = (distance, name)
        if best[0] > worst[0]:
            worst = (best[0], cell, best[1])
    return worst


def groups_of(design, lef):
    """Spare cells by group, and each group's centre: the middle of its cells' bounding box."""
    groups = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = component
    centres = {}
    for group, cells in groups.items():
        boxes = [placed_box(c, lef[c["master"]]) for c in cells.values() if c["master"] in lef and c["x"] is not None]
        if boxes:
            centres[group] = (round((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, 3),
                              round((min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2, 3))
    return groups, centres


def read_used(path):
    """Instance names on a list of used spares: one a line, '#' starts a comment line."""
    if not Path(path).is_file():
        sys.exit(f"no list of used spares at {path}")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            sys.exit(f"used spares {path}:{number}: one instance name a line, not '{text}'")
        names.append(text)
    return names


def input_pins(cell):
    return sorted(pin for pin, (direction, use) in cell.pins.items() if direction == "input" and use in ("SIGNAL", "CLOCK"))


def output_pins(cell):
    return sorted(pin for pin, (direction, use) in cell.pins.items() if direction == "output")


def faults_of(design, lef, group, function):
    """What keeps one spare cell from being as it was inserted: inputs on its tie net, outputs open, and a tie
    cell's net within its group."""
    faults = []
    name = cell_name(group, function)
    master, level = MIX[function]
    if level is None:
        tie_level, pin = next((lvl, p) for lvl, (f, p) in TIES.items() if f == function)
        net = design.pin_nets.get((name, pin))
        if net != tie_net(group, tie_level):
            faults.append(f"{name}/{pin} drives {net or 'nothing'}, not {tie_net(group, tie_level)}")
        members = sorted(design.nets.get(tie_net(group, tie_level), []))
        strays = [f"{inst}/{p}" for inst, p in members if not inst.startswith(f"spare_{group}_")]
        if strays:
            faults.append(f"{tie_net(group, tie_level)} reaches {', '.join(strays[:3])} outside its group")
        return faults
    cell = lef[master]
    for pin in input_pins(cell):
        net = design.pin_nets.get((name, pin))
        if net != tie_net(group, level):
            faults.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net(group, level)}")
    for pin in output_pins(cell):
        net = design.pin_nets.get((name, pin))
        if net is not None:
            faults.append(f"{name}/{pin} drives {net}, spare outputs stay open")
    return faults


def used_faults(design, lef, used):
    """Names on the used list that are no spare cell of the design, or spares that are listed but untouched."""
    faults = []
    seen = set()
    for name in used:
        match = SPARE.match(name)
        component = design.components.get(name)
        if name in seen:
            faults.append(f"{name} is on the used list twice")
        elif not match or match.group(2) not in MIX or component is None or component["master"] != MIX[match.group(2)][0]:
            faults.append(f"{name} is on the used list but is no spare cell of the layout")
        elif not design.nets:
            faults.append(f"{name} is on the used list, and the layout has no nets to check it on")
        elif not faults_of(design, lef, *match.groups()):
            faults.append(f"{name} is on the used list but is still tied and open")
        seen.add(name)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json with the fences")
    parser.add_argument("--out", required=True, help="the spare list")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest reach, um")
    parser.add_argument("--used", help="list of the spare cells that a change connected, one name a line")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = Def(args.def_file)
    units = Units(args.floorplan)
    groups, centres = groups_of(design, lef)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    if not groups:
        fail(f"no spare cells in {args.def_file}")

    # used spares, from the change's list
    listed = read_used(args.used) if args.used else []
    used = set(listed)
    for fault in used_faults(design, lef, listed):
        fail(fault)

    # mix, places and ties
    wired = bool(design.nets)
    for group in sorted(groups):
        cells = groups[group]
        missing = sorted(set(MIX) - set(cells))
        extra = sorted(set(cells) - set(MIX))
        wrong = sorted(f for f in cells if f in MIX and cells[f]["master"] != MIX[f][0])
        unplaced = sorted(f for f in cells if cells[f]["x"] is None)
        for what, names in (("lacks", missing), ("has unknown cells", extra), ("has wrong masters for", wrong),
                            ("has unplaced", unplaced)):
            if names:
                fail(f"{group_name(group)} {what} {', '.join(names)}")
        if not wired or missing or wrong:
            continue
        for function in [f for f in MIX if f in cells]:
            if cell_name(group, function) not in used:
                for fault in faults_of(design, lef, group, function):
                    fail(fault)

    # units
    unit_of = {group: units.of(*centre) for group, centre in centres.items()}
    outside = sorted(group_name(g) for g, unit in unit_of.items() if unit is None)
    if outside:
        fail(f"groups outside every unit: {', '.join(outside)}")
    counts = {unit: sum(1 for u in unit_of.values() if u == unit) for unit in units.names}
    empty = [unit for unit in units.names if not counts[unit]]
    if empty:
        fail(f"units without a group: {', '.join(empty)}")

    # A group with used cells keeps its centre and still counts while one of its cells is unused. The
    # reach over the groups without a used cell is reported, not held to the limit.
    cells = standard_cells(design, lef)
    touched = {g for g in groups if any(cell_name(g, f) in used for f in groups[g])}
    open_centres = {g: c for g, c in centres.items() if not all(cell_name(g, f) in used for f in groups[g])}
    whole_centres = {g: c for g, c in centres.items() if g not in touched}
    if open_centres and cells:
        distance, farthest, nearest = reach(cells, open_centres)
    else:
        distance, farthest, nearest = float("inf"), None, None
        fail("no standard cells or no placed groups to measure the reach on")
    if distance > args.limit:
        fail(f"reach {distance:.2f} um above the {args.limit:g} um limit (cell {farthest}, group "
             f"{group_name(nearest) if nearest else 'none'})")
    whole = reach(cells, whole_centres) if used and whole_centres and cells else None

    # spares left by unit and by function
    lines = [f"spare groups of {args.def_file}"]
    total = sum(len(c) for c in groups.values())
    used_cells = sum(1 for g in groups for f in groups[g] if cell_name(g, f) in used)
    if used:
        lines.append(f"used spares: {used_cells} of {total} cells, in {len(touched)} "
                     f"{'group' if len(touched) == 1 else 'groups'} ({args.used})")
    else:
        lines.append("used spares: none")
    lines.append("")
    lines.append(f"{'unit':10} {'groups':>6} {'cells':>6} {'used':>5} {'left':>5}")
    by_unit = {unit: [cell_name(g, f) for g in groups if unit_of.get(g) == unit for f in groups[g]]
               for unit in units.names}
    for unit in units.names:
        names = by_unit[unit]
        taken = sum(1 for n in names if n in used)
        lines.append(f"{unit:10} {counts[unit]:6} {len(names):6} {taken:5} {len(names) - taken:5}")
    lines.append(f"{'total':10} {len(groups):6} {total:6} {used_cells:5} {total - used_cells:5}")
    lines.append("")
    lines.append(f"{'function':10} {'cells':>6} {'used':>5} {'left':>5}")
    for function in MIX:
        names = [cell_name(g, function) for g in groups if function in groups[g]]
        taken = sum(1 for n in names if n in used)
        lines.append(f"{function:10} {len(names):6} {taken:5} {len(names) - taken:5}")
    lines.append("")
    for group in sorted(groups):
        x, y = centres.get(group, (None, None))
        place = f"centre ({x:.3f}, {y:.3f}) um" if x is not None else "not placed"
        lines.append(f"group {group_name(group)} {place} unit {unit_of.get(group) or 'none'}")
        for function in sorted(groups[group], key=lambda f: (list(MIX).index(f) if f in MIX else len(MIX), f)):
            component = groups[group][function]
            where = (f"({component['x']:.3f}, {component['y']:.3f}) {component['orient']}" if component["x"] is not None
                     else "unplaced")
            mark = " used" if cell_name(group, function) in used else ""
            lines.append(f"  {cell_name(group, function):24} {component['master']:22} {where}{mark}")
    lines.append("")
    if farthest:
        lines.append(f"reach {distance:.2f} um over {len(cells)} standard cells: farthest cell {farthest}, "
                     f"nearest group {group_name(nearest)} (limit {args.limit:g} um)")
    if used:
        lines.append(f"the reach counts every group with an unused cell, at the centre of all its cells; "
                     f"{len(centres) - len(open_centres)} groups have no unused cell")
    if whole and whole[1]:
        lines.append(f"reach over the {len(whole_centres)} groups without a used cell {whole[0]:.2f} um: "
                     f"farthest cell {whole[1]}, nearest group {group_name(whole[2])} (reported, not held)")
    lines.append(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")

    sizes = sorted({len(cells) for cells in groups.values()})
    size_text = "/".join(str(s) for s in sizes) if sizes else "0"
    reach_text = f"reach {distance:.2f} um (cell {farthest}, group {group_name(nearest)})" if farthest else "reach unknown"
    used_text = f", {used_cells} used" if used else ""
    print(f"spare list: {len(groups)} groups of {size_text} cells{used_text}, {reach_text}")
    if whole and whole[1]:
        print(f"spare list: over the {len(whole_centres)} groups without a used cell the farthest cell is "
              f"{whole[1]} at {whole[0]:.2f} um from {group_name(whole[2])}")
    if failures:
        print(f"spare list: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}, see {args.out}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
