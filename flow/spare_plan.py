#!/usr/bin/env python3
"""Plans spare cell groups on a placed or routed layout: a grid over the standard-cell area, and at each grid point a
compact cluster of free sites (fill, decap or empty) on which the wiring of the layout's nets on M1 and M2, where it
has any, crosses the fewest nets. Writes the cells, tie nets and input connections as Tcl data for the insertion
script, and a report."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, placed_box, read_lef  # noqa: E402
from spare_list import (LIMIT_UM, MIX, TIES, Units, cell_name, group_name, input_pins,  # noqa: E402
                        reach, standard_cells, tie_net)

FREE = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
# as the ECO's net release counts them: wires on M1 and M2 and vias to M2 and M3 within 50 nm of a cell
LOW_LAYERS = {"M1", "M2"}
LOW_VIAS = ("VIA12", "VIA23")
MARGIN = 50
BIN = 5000
# A clock net over a spare cell would be rerouted with it, which moves the clock's arrivals: such a
# net counts as many signal nets.
CLOCK_WEIGHT = 20
# how far a cluster may spread around its seed, and the spacing of the seeds
SPREAD_SITES = 60
SPREAD_ROWS = 6
SEED_STEP = 4
# Costs of a net near a site against the distance from the seed, in database units: each seed is
# packed once close, once clear of the wiring, and once in between.
WIRING_COSTS = (0, 150, 1000)


class Sites:
    """Free sites of every row: inside a row, under no cell but fill and decap, outside placement blockages and
    within the tap reach of the row."""

    def __init__(self, design, lef, tap_distance):
        pieces = sorted(zip(design.rows, design.row_orients), key=lambda item: (item[0][1], item[0][0]))
        steps = {row[4] for row, _ in pieces}
        if len(steps) != 1 or any(row[3] != 1 for row, _ in pieces):
            sys.exit(f"spare_plan: rows of more than one site width or height ({sorted(steps)})")
        self.step = steps.pop()
        self.x0 = min(row[0] for row, _ in pieces)
        if any((row[0] - self.x0) % self.step for row, _ in pieces):
            sys.exit("spare_plan: rows off one common site grid")
        self.count = max((row[0] - self.x0) // self.step + row[2] for row, _ in pieces)
        self.ys = sorted({row[1] for row, _ in pieces})
        self.height = min(b - a for a, b in zip(self.ys, self.ys[1:]))
        self.index = {y: i for i, y in enumerate(self.ys)}
        self.orient = {}
        self.free = [bytearray(self.count) for _ in self.ys]
        for row, orient in pieces:
            index = self.index[row[1]]
            if self.orient.setdefault(index, orient) != orient:
                sys.exit(f"spare_plan: rows at y {row[1]} differ in orientation")
            start = (row[0] - self.x0) // self.step
            self.free[index][start:start + row[2]] = b"\x01" * row[2]

        units = design.units
        taps = {}
        for name, component in sorted(design.components.items()):
            master = component["master"]
            if FREE.match(master):
                continue
            if component["x"] is None:
                sys.exit(f"spare_plan: {name} is not placed")
            cell = lef.get(master)
            if cell is None:
                sys.exit(f"spare_plan: no LEF for {master}")
            box = tuple(round(v * units) for v in placed_box(component, cell))
            self.block(box)
            if TAP.match(master):
                taps.setdefault(box[1], []).append(box[0])
        self.blockages = [tuple(round(v * units) for v in blockage["box"]) for blockage in design.blockages]
        for box in self.blockages:
            self.block(box)

        # the floorplan check wants a tap within reach of every cell's origin in its row
        reach_dbu = round(tap_distance * units)
        for index, y in enumerate(self.ys):
            row_taps = sorted(taps.get(y, []))
            free = self.free[index]
            for site in range(self.count):
                if free[site]:
                    x = self.x0 + site * self.step
                    if not row_taps or min(abs(x - t) for t in row_taps) > reach_dbu:
                        free[site] = 0

        self.runs = []
        for free in self.free:
            runs = []
            start = None
            for site in range(self.count + 1):
                if site < self.count and free[site]:
                    if start is None:
                        start = site
                elif start is not None:
                    runs.append((start, site))
                    start = None
            self.runs.append(runs)

    def block(self, box):
        x0, y0, x1, y1 = box
        first = max(0, (x0 - self.x0) // self.step)
        last = min(self.count, -(-(x1 - self.x0) // self.step))
        if last <= first:
            return
        for index, y in enumerate(self.ys):
            if y < y1 and y + self.height > y0:
                self.free[index][first:last] = bytes(last - first)

    def site_x(self, site):
        return self.x0 + site * self.step


class Crossings:
    """Nets with M1 or M2 wiring near each site, built around the places that are searched."""

    def __init__(self, design, sites):
        self.sites = sites
        self.names = []
        self.weights = []
        self.bins = {}
        special = set(design.special_layers)
        for name in sorted(design.wires):
            if name in special:
                continue
            shapes = [segment[1:] for segment in design.wires[name]["segments"] if segment[0] in LOW_LAYERS]
            shapes += [(x, y, x, y) for via, _, x, y in design.wires[name]["vias"] if via.startswith(LOW_VIAS)]
            if not shapes:
                continue
            net = len(self.names)
            self.names.append(name)
            self.weights.append(CLOCK_WEIGHT if design.wires[name]["use"] == "CLOCK" else 1)
            for x0, y0, x1, y1 in shapes:
                for bx in range((x0 - MARGIN) // BIN, (x1 + MARGIN) // BIN + 1):
                    for by in range((y0 - MARGIN) // BIN, (y1 + MARGIN) // BIN + 1):
                        self.bins.setdefault((bx, by), []).append((x0, y0, x1, y1, net))
        self.done = set()
        self.near = {}

    def prepare(self, x0, y0, x1, y1):
        sites = self.sites
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                if (bx, by) in self.done:
                    continue
                self.done.add((bx, by))
                for sx0, sy0, sx1, sy1, net in self.bins.get((bx, by), ()):
                    # a site is near a shape when its closed outline comes within the margin of it
                    first = max(0, -(-(sx0 - MARGIN - sites.x0) // sites.step) - 1)
                    last = min(sites.count - 1, (sx1 + MARGIN - sites.x0) // sites.step)
                    low = bisect.bisect_left(sites.ys, sy0 - MARGIN - sites.height)
                    high = bisect.bisect_right(sites.ys, sy1 + MARGIN)
                    for index in range(low, high):
                        for site in range(first, last + 1):
                            self.near.setdefault((index, site), set()).add(net)

    def nets(self, cells):
        found = set()
        for index, first, last in cells:
            for site in range(first, last):
                found |= self.near.get((index, site), set())
        return found


class Cluster:
    def __init__(self, cells, sites):
        self.cells = cells
        x0 = min(sites.site_x(first) for _, _, first, _ in cells)
        x1 = max(sites.site_x(last) for _, _, _, last in cells)
        y0 = min(sites.ys[index] for _, index, _, _ in cells)
        y1 = max(sites.ys[index] for _, index, _, _ in cells) + sites.height
        self.box = (x0, y0, x1, y1)
        self.centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        self.nets = set()


class Planner:
    def __init__(self, sites, crossings, lef, units, design_units, radius):
        self.sites = sites
        self.crossings = crossings
        self.units = units
        self.design_units = design_units
        self.radius = round(radius * design_units)
        self.widths = {function: round(lef[master].width * design_units) // sites.step
                       for function, (master, _) in MIX.items()}
        # widest first, so that the flops find their rows before the small cells fill them
        self.order = sorted(MIX, key=lambda f: (-self.widths[f], list(MIX).index(f)))
        self.need = sum(self.widths.values()) + len(MIX)

    def unit_at(self, x, y):
        return self.units.of(x / self.design_units, y / self.design_units)

    def pack(self, seed_x, seed_y, wiring_cost):
        """Cells of one group placed one by one, the widest first, each on the free sites nearest the seed, one
        site apart from each other."""
        sites = self.sites
        step, height = sites.step, sites.height
        middle = bisect.bisect_left(sites.ys, seed_y - height // 2)
        seed_site = (seed_x - sites.x0) // step
        low, high = seed_site - SPREAD_SITES, seed_site + SPREAD_SITES
        spaces = []
        for index in range(max(0, middle - SPREAD_ROWS), min(len(sites.ys), middle + SPREAD_ROWS + 1)):
            runs = sites.runs[index]
            for start, end in runs[max(0, bisect.bisect_left(runs, (low, 0)) - 1):]:
                if start >= high:
                    break
                start, end = max(start, low), min(end, high)
                if end > start:
                    spaces.append([index, start, end, abs(sites.ys[index] + height // 2 - seed_y)])
        cells = []
        for function in self.order:
            width = self.widths[function]
            best = None
            for number, (index, start, end, dy) in enumerate(spaces):
                if end - start < width:
                    continue
                base, prefix = self.wiring[index]
                for site in range(start, end - width + 1):
                    cost = (abs(sites.x0 + site * step + width * step // 2 - seed_x) + dy
                            + wiring_cost * (prefix[site + width - base] - prefix[site - base]))
                    if best is None or cost < best[0]:
                        best = (cost, number, site)
            if best is None:
                return None
            _, number, site = best
            index, start, end, dy = spaces[number]
            cells.append((function, index, site, site + width))
            spaces[number:number + 1] = [[index, start, site - 1, dy], [index, site + width + 1, end, dy]]
        return cells

    def candidates(self, x, y, radius, unit):
        """Clusters packed around seeds within radius (Manhattan) of the point, whose centres lie within it
        too, all of their cells in the given unit."""
        sites = self.sites
        step, height = sites.step, sites.height
        self.crossings.prepare(x - radius - (SPREAD_SITES + 30) * step, y - radius - (SPREAD_ROWS + 2) * height,
                               x + radius + (SPREAD_SITES + 30) * step, y + radius + (SPREAD_ROWS + 2) * height)
        # nets near each site of the rows around, summed along the row, to steer cells off the wiring
        first_site = max(0, (x - radius - sites.x0) // step - SPREAD_SITES - 2)
        last_site = min(sites.count, (x + radius - sites.x0) // step + SPREAD_SITES + 2)
        self.wiring = {}
        for index, row_y in enumerate(sites.ys):
            if abs(row_y - y) > radius + (SPREAD_ROWS + 2) * height:
                continue
            prefix = [0]
            for site in range(first_site, last_site):
                near = self.crossings.near.get((index, site), ())
                prefix.append(prefix[-1] + sum(self.crossings.weights[net] for net in near))
            self.wiring[index] = (first_site, prefix)
        found = []
        seen = set()
        for index, row_y in enumerate(sites.ys):
            seed_y = row_y + height // 2
            if abs(seed_y - y) > radius:
                continue
            reach_x = radius - abs(seed_y - y)
            first = -(-(x - reach_x - sites.x0) // step)
            for site in range(first, (x + reach_x - sites.x0) // step + 1, SEED_STEP):
                for wiring_cost in WIRING_COSTS:
                    cells = self.pack(sites.x0 + site * step, seed_y, wiring_cost)
                    if cells is None:
                        continue
                    key = tuple(sorted(cells))
                    if key in seen:
                        continue
                    seen.add(key)
                    cluster = Cluster(cells, sites)
                    cluster.wiring_cost = wiring_cost
                    cluster.distance = abs(cluster.centre[0] - x) + abs(cluster.centre[1] - y)
                    if cluster.distance > radius:
                        continue
                    if any(self.cell_unit(cell) != unit for cell in cells):
                        continue
                    cluster.nets = self.crossings.nets([(row, start, end) for _, row, start, end in cells])
                    cluster.weight = sum(self.crossings.weights[net] for net in cluster.nets)
                    found.append(cluster)
        return found

    def cell_unit(self, cell):
        _, index, first, last = cell
        sites = self.sites
        x = (sites.site_x(first) + sites.site_x(last)) / 2
        y = sites.ys[index] + sites.height / 2
        return self.unit_at(x, y)


def by_crossings(cluster):
    box = cluster.box
    return (cluster.weight, (box[2] - box[0]) + (box[3] - box[1]), cluster.distance, box[1], box[0])


def by_distance(cluster):
    box = cluster.box
    return (cluster.distance, (box[2] - box[0]) + (box[3] - box[1]), box[1], box[0])


class Group:
    def __init__(self, kind, target, unit, choices):
        self.kind = kind
        self.target = target
        self.unit = unit
        self.choices = choices
        self.best = min(choices, key=by_crossings)
        # the cluster that a plain search would take, for the report
        self.nearest = min([c for c in choices if not c.wiring_cost] or choices, key=by_distance)
        self.cluster = self.best
        self.name = None


def nearest_free(sites, x, y):
    """The grid point itself, or the closest point just outside the placement blockage that holds it."""
    for x0, y0, x1, y1 in sites.blockages:
        if x0 <= x <= x1 and y0 <= y <= y1:
            moves = sorted([(x - x0, x0 - sites.step, y), (x1 - x, x1 + sites.step, y),
                            (y - y0, x, y0 - sites.height), (y1 - y, x, y1 + sites.height)])
            return moves[0][1], moves[0][2]
    return x, y


def grid_points(core, columns, rows):
    x0, y0, x1, y1 = core
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
    return [(round(x0 + pitch_x * (i + 0.5)), round(y0 + pitch_y * (j + 0.5)), i, j)
            for j in range(rows) for i in range(columns)]


def unit_targets(cells, units, design_units):
    """For each unit, the middle of its standard cells: where a group of its own goes when the grid has none."""
    sums = {}
    for _, x, y in cells:
        unit = units.of(x, y)
        if unit:
            total = sums.setdefault(unit, [0.0, 0.0, 0])
            total[0] += x
            total[1] += y
            total[2] += 1
    return {unit: (round(sx / n * design_units), round(sy / n * design_units)) for unit, (sx, sy, n) in sums.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json with the fences")
    parser.add_argument("--tcl", required=True, help="the plan as Tcl data")
    parser.add_argument("--report", required=True)
    parser.add_argument("--target", type=float, default=23.0, help="reach aimed for on the layout's cells, um")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="reach that must hold, um")
    parser.add_argument("--radius", type=float, default=3.0, help="search around a grid point, um")
    parser.add_argument("--tap-distance", type=float, default=30.0, help="as the floorplan check holds it, um")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    missing = sorted({master for master, _ in MIX.values()} - set(lef))
    if missing:
        sys.exit(f"spare_plan: no LEF for {', '.join(missing)}")
    design = Def(args.def_file, wires=True)
    if not design.wires:
        sys.exit(f"spare_plan: {args.def_file} has no nets")
    if any(name.startswith("spare_") for name in design.components):
        sys.exit(f"spare_plan: {args.def_file} already holds spare cells")
    units = Units(args.floorplan)
    design_units = design.units
    sites = Sites(design, lef, args.tap_distance)
    crossings = Crossings(design, sites)
    planner = Planner(sites, crossings, lef, units, design_units, args.radius)
    cells = standard_cells(design, lef)
    core = (sites.x0, sites.ys[0], sites.x0 + sites.count * sites.step, sites.ys[-1] + sites.height)
    um = 1.0 / design_units

    # The grid is the smallest whose points, moved out of the halos and joined by a group for every
    # unit that they miss, keep every cell of the layout within the target less a third of the
    # search radius, which the choice of cluster may cost.
    targets = unit_targets(cells, units, design_units)
    options = []
    for columns in range(1, 41):
        for rows in range(1, 21):
            width, height = (core[2] - core[0]) * um, (core[3] - core[1]) * um
            if width / columns / 2 + height / rows / 2 <= args.limit:
                options.append((columns * rows, columns, rows))
    chosen = None
    for _, columns, rows in sorted(options):
        points = [nearest_free(sites, x, y) for x, y, _, _ in grid_points(core, columns, rows)]
        covered = {units.of(x * um, y * um) for x, y in points}
        extra = [targets[unit] for unit in units.names if unit not in covered and unit in targets]
        centres = {str(n): (x * um, y * um) for n, (x, y) in enumerate(points + extra)}
        estimate = reach(cells, centres)[0]
        if estimate <= args.target - args.radius / 3:
            chosen = (columns, rows, estimate)
            break
    if chosen is None:
        sys.exit("spare_plan: no grid keeps the reach within the target")
    columns, rows, estimate = chosen
    pitch = ((core[2] - core[0]) / columns * um, (core[3] - core[1]) / rows * um)

    # a cluster at each grid point, searched farther out where the point has no free room
    groups = []
    moved, dropped = [], []
    for x, y, i, j in grid_points(core, columns, rows):
        for scale in (1, 2, 3):
            fx, fy = nearest_free(sites, x, y) if scale > 1 else (x, y)
            unit = units.of(fx * um, fy * um)
            choices = planner.candidates(fx, fy, planner.radius * scale, unit) if unit else []
            if choices:
                groups.append(Group("grid", (x, y, i, j), unit, choices))
                if scale > 1:
                    moved.append((i, j))
                break
        else:
            dropped.append((i, j))

    # A group for every unit without one. It serves no grid point, so it is searched for over a wider
    # area of its unit.
    for unit in units.names:
        if any(group.unit == unit for group in groups):
            continue
        if unit not in targets:
            sys.exit(f"spare_plan: unit {unit} has no standard cells to place a group among")
        x, y = targets[unit]
        for scale in (3, 5, 8):
            choices = planner.candidates(x, y, planner.radius * scale, unit)
            if choices:
                groups.append(Group(f"unit {unit}", (x, y, None, None), unit, choices))
                break
        else:
            sys.exit(f"spare_plan: no free cluster for unit {unit} within {planner.radius * 8 * um:.1f} um of its cells")

    # The cluster with the fewest crossing nets can lie up to the search radius from its point. Where
    # the reach misses the target, the group serving the farthest cell takes its next cluster that
    # keeps the cells around it within the target, and with none, a further group goes by that cell.
    repairs = []
    while True:
        centres = {str(n): (g.cluster.centre[0] * um, g.cluster.centre[1] * um) for n, g in enumerate(groups)}
        distance, farthest, nearest = reach(cells, centres)
        if distance <= args.target:
            break
        if len(repairs) >= 50:
            sys.exit("spare_plan: the reach repair does not converge")
        group = groups[int(nearest)]
        cx, cy = next((x, y) for name, x, y in cells if name == farthest)
        tx, ty = group.target[0] * um, group.target[1] * um
        span = args.target + 2 * args.radius
        around = [(x, y) for _, x, y in cells if abs(x - tx) + abs(y - ty) <= span]
        others = [centre for n, centre in centres.items() if n != nearest]
        served = [(x, y, min(abs(x - ox) + abs(y - oy) for ox, oy in others)) for x, y in around]
        for choice in sorted(group.choices, key=by_crossings):
            gx, gy = choice.centre[0] * um, choice.centre[1] * um
            if choice is group.cluster or abs(cx - gx) + abs(cy - gy) > args.target:
                continue
            if all(min(best, abs(x - gx) + abs(y - gy)) <= args.target for x, y, best in served):
                group.cluster = choice
                repairs.append(f"{farthest}: group moved within its search radius")
                break
        else:
            x, y = round(cx * design_units), round(cy * design_units)
            unit = units.of(cx, cy)
            for scale in (1, 2, 3):
                choices = planner.candidates(x, y, planner.radius * scale, unit)
                if choices:
                    groups.append(Group(f"reach {farthest}", (x, y, None, None), unit, choices))
                    repairs.append(f"{farthest}: group added")
                    break
            else:
                sys.exit(f"spare_plan: reach {distance:.2f} um at {farthest} and no free cluster near it")
    if distance > args.limit:
        sys.exit(f"spare_plan: reach {distance:.2f} um above the {args.limit:g} um limit")

    # names from south-west to north-east by grid row
    def order(group):
        x, y, _, row = group.target
        if row is None:
            row = min(range(rows), key=lambda r: abs(core[1] + (r + 0.5) * pitch[1] * design_units - y))
        return (row, x, y)

    groups.sort(key=order)
    for number, group in enumerate(groups, 1):
        group.name = f"g{number:02d}"
    centres = {group.name: (group.cluster.centre[0] * um, group.cluster.centre[1] * um) for group in groups}
    distance, farthest, nearest = reach(cells, centres)

    crossed = sorted({crossings.names[n] for group in groups for n in group.cluster.nets})
    plain = sorted({crossings.names[n] for group in groups for n in group.nearest.nets})

    # Tcl data
    lines = [f"# generated by flow/spare_plan.py from {args.def_file}; do not edit", "set spare_cells {"]
    for group in groups:
        for function, index, first, last in sorted(group.cluster.cells, key=lambda c: list(MIX).index(c[0])):
            lines.append(f"  {{{cell_name(group.name, function)} {MIX[function][0]} {sites.site_x(first)} "
                         f"{sites.ys[index]} {sites.orient[index]} {group.name}}}")
    lines.append("}")
    lines.append("set spare_ties {")
    for group in groups:
        for level, (function, pin) in TIES.items():
            lines.append(f"  {{{group.name} {tie_net(group.name, level)} {cell_name(group.name, function)} {pin}}}")
    lines.append("}")
    lines.append("set spare_inputs {")
    for group in groups:
        for function, (master, level) in MIX.items():
            if level is None:
                continue
            for pin in input_pins(lef[master]):
                lines.append(f"  {{{cell_name(group.name, function)} {pin} {tie_net(group.name, level)}}}")
    lines.append("}")
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # report
    counts = {unit: sum(1 for g in groups if units.of(*centres[g.name]) == unit) for unit in units.names}
    text = [
        f"spare plan for {args.def_file}",
        "",
        f"grid: {columns} x {rows} points, pitch {pitch[0]:.3f} x {pitch[1]:.3f} um, first point at "
        f"({(core[0] * um) + pitch[0] / 2:.3f}, {(core[1] * um) + pitch[1] / 2:.3f}) um, point reach "
        f"{pitch[0] / 2 + pitch[1] / 2:.2f} um",
        f"estimated reach of the grid with the unit groups: {estimate:.2f} um (target {args.target:g}, limit {args.limit:g})",
        f"search radius {args.radius:g} um; points moved farther: {len(moved)}; points dropped: {len(dropped)}",
        f"placement blockages honoured: {len(sites.blockages)}",
        f"groups: {len(groups)} of {len(MIX)} cells, {len(groups) * len(MIX)} cells, "
        f"{sum(1 for g in groups if g.kind != 'grid')} of them off the grid",
    ]
    for group in groups:
        if group.kind != "grid":
            text.append(f"  {group_name(group.name)}: {group.kind}")
    for repair in repairs:
        text.append(f"  reach repair at {repair}")
    text += ["", f"{'unit':10} groups"]
    text += [f"{unit:10} {counts[unit]}" for unit in units.names]
    text += [
        "",
        f"reach {distance:.2f} um over {len(cells)} standard cells: farthest cell {farthest}, "
        f"group {group_name(nearest)}",
        "",
        f"signal nets with M1 or M2 wires, or VIA12 or VIA23 vias, within {MARGIN} nm of a chosen cell: {len(crossed)} "
        f"(clusters nearest their points: {len(plain)})",
    ]
    text += [f"  {name}" for name in crossed]
    text += ["", f"{'group':10} {'centre um':>18} {'unit':8} nets"]
    for group in groups:
        x, y = centres[group.name]
        text.append(f"{group_name(group.name):10} {x:8.3f} {y:8.3f} {units.of(x, y):8} {len(group.cluster.nets)}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(text) + "\n")
    print(f"spare plan: {len(groups)} groups on a {columns} x {rows} grid, reach {distance:.2f} um, "
          f"{len(crossed)} nets crossed ({len(plain)} at the nearest clusters)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
