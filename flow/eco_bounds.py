#!/usr/bin/env python3
"""Bounds of a functional ECO with spare groups, counted term by term before any placed trial: from the patch
that eco_patch.py wrote, the spare plan, and the layout that the ECO starts from. Repair and nets that the router
must release get an allowance of at most a tenth of each bound."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_release import LOW_LAYERS, LOW_VIAS, MARGIN, nets_crossing  # noqa: E402
from netlist import Def, placed_box, read_lef  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG", "fake")


def tcl_entries(text, name):
    """The brace groups of one level inside 'set name { ... }'."""
    start = text.index("set " + name + " {") + len("set " + name + " {")
    entries = []
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            if depth == 0:
                begin = index + 1
            depth += 1
        elif char == "}":
            if depth == 0:
                return entries
            depth -= 1
            if depth == 0:
                entries.append(text[begin:index])
    raise SystemExit(f"eco_bounds: set {name} has no end")


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def old_cones(design, lef, patterns):
    """Cells that sweeping the changed registers' old cones can remove: combinational cells whose every load is
    a changed register's D pin or another such cell, and the nets that those cells touch."""
    direction = {}
    for name, component in design.components.items():
        cell = lef.get(component["master"])
        if cell is not None:
            direction[name] = cell.pins
    drivers = {}
    loads = {}
    pins_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            kind = direction.get(inst, {}).get(pin, ("input",))[0]
            pins_of.setdefault(inst, []).append((pin, net, kind))
            if kind == "output":
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
    registers = [name for name in design.components
                 if any(matches(name.replace("\\", ""), pattern) for pattern in patterns)]
    if not registers:
        sys.exit("eco_bounds: no changed register in the layout")
    ends = {(name, "D") for name in registers}
    swept = set()
    work = [design.pin_nets[(name, "D")] for name in registers]
    while work:
        net = work.pop()
        inst = drivers.get(net)
        if inst is None or inst in swept or design.components[inst]["master"].startswith(SEQUENTIAL):
            continue
        outputs = [other for pin, other, kind in pins_of[inst] if kind == "output"]
        if all((user, pin) in ends or user in swept for other in outputs for user, pin in loads.get(other, [])):
            swept.add(inst)
            # a driver that was passed over before is looked at again, with one more load swept
            work.extend(other for pin, other, kind in pins_of[inst] if kind != "output")
    touched = {net for inst in swept for pin, net, kind in pins_of[inst]}
    return registers, swept, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the release that the ECO starts from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="Tcl data of eco_patch.py")
    parser.add_argument("--changed", required=True, help="file of registers whose function the change alters")
    parser.add_argument("--spares", required=True, help="Tcl data of spare_plan.py")
    parser.add_argument("--prefix", required=True, help="prefix of the patch's new nets")
    parser.add_argument("--fence", action="append", required=True,
                        help="a fence that takes the patch's cells; every held net over it counts as released")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    patch = Path(args.patch).read_text()
    carried = {name for cluster in tcl_entries(patch, "eco_clusters") for name in re.findall(r"\{([^{}]*)\}", cluster)}
    gates = tcl_entries(patch, "eco_gates")
    sources = tcl_entries(patch, "eco_sources")
    new_nets = set()
    for entry in gates:
        new_nets |= set(re.findall(r"\{(" + re.escape(args.prefix) + r"\d+)\}", entry))
    cone_gates = len(gates) - len(carried)

    patterns = [line.split("#")[0].strip() for line in Path(args.changed).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    design = Def(args.def_path)
    registers, swept, touched = old_cones(design, lef, patterns)

    plan = Path(args.spares).read_text()
    spare_cells = [entry.split() for entry in tcl_entries(plan, "spare_cells")]
    groups = {fields[5] for fields in spare_cells}
    spare_nets = {entry.split()[2] for entry in tcl_entries(plan, "spare_inputs")}
    boxes = []
    for name, master, x, y, orient, group in spare_cells:
        box = placed_box({"x": int(x) / design.units, "y": int(y) / design.units, "orient": orient}, lef[master])
        boxes.append(tuple(round(value * design.units) for value in box))
    text = Path(args.def_path).read_text()
    crossing = nets_crossing(text, boxes, set(), LOW_LAYERS, LOW_VIAS, MARGIN)
    fences = dict(re.findall(r"^\s+(\S+) \{(.*)\}$", patch[patch.index("set eco_fences {"):patch.index("set eco_changed")], re.M))
    fence_boxes = [tuple(round(float(value) * design.units) for value in box.split())
                   for name in args.fence for box in re.findall(r"\{([^{}]*)\}", fences[name])]
    over_fences = nets_crossing(text, fence_boxes, set(), LOW_LAYERS, LOW_VIAS, MARGIN)

    inputs = len(sources)
    added_terms = [
        (f"spare cells ({len(groups)} groups of {len(spare_cells) // max(len(groups), 1)})", len(spare_cells)),
        ("revision module: ties and read gates", len(carried)),
        ("gates of the new cones", cone_gates),
        ("inverters or ties at cone inputs, one at most for each", inputs),
    ]
    removed_terms = [("cells of the replaced cones that sweeping can remove", len(swept))]
    net_terms = [
        ("new nets of the patch", len(new_nets)),
        ("nets of inverters at cone inputs", inputs),
        ("spare tie nets", len(spare_nets)),
        ("nets of the release that cone inputs load", inputs),
        ("nets that sweeping the old cones touches, the registers' D nets among them", len(touched)),
        ("held nets over the spare cells (M1, M2 and their vias)", len(crossing)),
        (f"held nets over the fence of the patch's cells ({', '.join(args.fence)}), any of which a new cell may cross",
         len(over_fences - crossing)),
    ]

    def bound(title, terms, allowance_name):
        total = sum(count for _, count in terms)
        allowance = total // 9 if allowance_name else 0
        print(title)
        for what, count in terms:
            print(f"  {count:6d}  {what}")
        if allowance_name:
            print(f"  {allowance:6d}  allowance: {allowance_name} (a tenth of the bound at most)")
        print(f"  {total + allowance:6d}  bound")
        return total + allowance

    print(f"eco_bounds: {len(registers)} changed registers, {len(carried)} carried cells, {cone_gates} cone gates, "
          f"{inputs} cone inputs, {len(groups)} spare groups")
    bound("cells_added", added_terms, "repair of slew, load and hold")
    bound("cells_removed", removed_terms, "")
    bound("nets_rerouted", net_terms, "repair and nets that the router releases")


if __name__ == "__main__":
    main()
