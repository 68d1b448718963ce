#!/usr/bin/env python3
"""Works out a functional ECO from two synthesized netlists: the registers that the change adds, the fan-in cones
of those and of the registers whose function changed, taken from the new netlist, and how each cone's inputs are
found in the routed database. Writes the result as Tcl data for the layout's ECO script."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG")
TIE = ("TIEHI", "TIELO")


def tcl_word(text):
    return "{" + text + "}"


class Graph:
    def __init__(self, netlist, lef):
        self.cells = {}
        self.drivers = {}
        self.read = set()
        self.lef = lef
        for name, cell, pins in netlist.instances:
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.read.add(net)

    def direction(self, cell, pin):
        if cell not in self.lef:
            sys.exit(f"eco_patch: no LEF view of {cell}")
        return self.lef[cell].pins.get(pin.split("[")[0], ("input",))[0]

    def through_buffers(self, net):
        """The signal behind a chain of buffers. Synthesis buffers for its own estimate of the loads, and
        the layout buffers again for its own, so a cone's buffers are not copied."""
        while net in self.drivers:
            name, _ = self.drivers[net]
            cell, pins = self.cells[name]
            if not cell.startswith("BUF"):
                break
            net = pins["A"]
        return net

    def registers(self):
        return {name for name, (cell, _) in self.cells.items() if cell.startswith(SEQUENTIAL[:2])}

    def cone(self, net, gates, kept, carried=()):
        """Adds the combinational gates behind net to gates; returns the cone's inputs. A cone ends at
        registers, ties and the gates in kept. Cells in carried, ties among them, are copied as they are."""
        inputs = set()
        stack = [net]
        seen = set()
        while stack:
            net = self.through_buffers(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                inputs.add(net)
                continue
            name, _ = self.drivers[net]
            cell, pins = self.cells[name]
            stop = cell.startswith(SEQUENTIAL) or cell.startswith(TIE) or cell.startswith("fake") or name in kept
            if stop and name not in carried:
                inputs.add(net)
                continue
            gates.add(name)
            for pin, other in pins.items():
                if self.direction(cell, pin) != "output":
                    stack.append(other)
        return inputs


def matches(name, pattern):
    """A register name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="mica_ssc")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True, help="file of registers whose function the change alters")
    parser.add_argument("--floorplan", required=True, help="the release's floorplan, for the fences")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--carry", action="append", default=[],
                        help="cells of the new netlist copied with their names, ties too, and placed side by side "
                             "by the last part of the name")
    parser.add_argument("--fence", action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1: the part of a fence, in um, that takes the new cells")
    parser.add_argument("--out", required=True, help="Tcl data for the layout's ECO script")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    old = Graph(Netlist(args.old, args.top, lef), lef)
    new = Graph(Netlist(args.new, args.top, lef), lef)

    patterns = [line.split("#")[0].strip() for line in Path(args.changed).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    old_registers = old.registers()
    new_registers = new.registers()
    if old_registers - new_registers:
        sys.exit(f"eco_patch: registers removed by the change: {sorted(old_registers - new_registers)[:5]}")
    added = sorted(new_registers - old_registers)
    changed = sorted(name for name in new_registers & old_registers
                     if any(matches(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in old_registers):
            sys.exit(f"eco_patch: no register of the release matches {pattern}")

    # Cones of the new netlist, from the D pin of each added or changed register. Gates that the RTL
    # instantiates, such as the reset synchronizer's scan bypass, keep their names and stay as they are.
    kept = {name for name in new.cells if name in old.cells and not re.search(r"(^|\.)_\d+_$", name)}
    carried = {name for name in new.cells if any(matches(name, pattern) for pattern in args.carry)}
    for pattern in args.carry:
        if not any(matches(name, pattern) for name in carried):
            sys.exit(f"eco_patch: no cell of the new netlist matches {pattern}")
    gates = set(carried)
    inputs = set()
    for name in added + changed:
        cell, pins = new.cells[name]
        inputs |= new.cone(pins["D"], gates, kept, carried)

    # An inverter on a cone input is not copied. The layout may carry the inverted signal near the cone
    # already, and the input is then taken with its polarity.
    folded = {}
    for gate in sorted(gates):
        cell, pins = new.cells[gate]
        if not cell.startswith("INV"):
            continue
        source = new.through_buffers(pins["A"])
        if source in inputs and source in new.drivers and not new.cells[new.drivers[source][0]][0].startswith(TIE):
            folded[pins["Y"]] = source
    gates -= {new.drivers[net][0] for net in folded}
    inputs |= set(folded)

    # Nets inside the cones get new names. An input is a register's output, a tie or a port of the
    # release, and is looked up in the database by its driver.
    net_names = {}
    for gate in sorted(gates):
        cell, pins = new.cells[gate]
        for pin, net in pins.items():
            if new.direction(cell, pin) == "output" and (gate not in carried or net in new.read):
                net_names[net] = f"{args.prefix}{len(net_names)}"
    for name in added:
        cell, pins = new.cells[name]
        for pin, net in pins.items():
            if new.direction(cell, pin) == "output" and net not in net_names:
                net_names[net] = f"{args.prefix}{len(net_names)}"

    sources = {}
    for net in sorted(inputs):
        if net in net_names:
            continue
        polarity = "1" if net in folded else "0"
        source = folded.get(net, net)
        if source in new.drivers:
            driver, pin = new.drivers[source]
            cell = new.cells[driver][0]
            if cell.startswith(TIE):
                sources[net] = ("tie", "1" if cell.startswith("TIEHI") else "0", "", "0")
            else:
                sources[net] = ("pin", driver, pin, polarity)
        else:
            sources[net] = ("port", source, "", polarity)

    def gate_name(name):
        if name in carried:
            return name.replace("[", "\\[").replace("]", "\\]")
        unit = unit_of(name)
        local = name.rsplit(".", 1)[-1].strip("_")
        return f"{unit}.{args.prefix}{local}" if unit else f"{args.prefix}{local}"

    lines = [f"# generated by flow/eco_patch.py from {args.old} and {args.new}; do not edit"]
    fences = json.loads(Path(args.floorplan).read_text())["fences_um"]
    for setting in args.fence:
        name, box = setting.split("=")
        fences[name] = [[float(value) for value in box.split(",")]]
    lines.append("set eco_fences {")
    for name, boxes in sorted(fences.items()):
        lines.append(f"  {name} {{" + " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in boxes) + "}")
    lines.append("}")
    lines.append("set eco_changed {" + " ".join(tcl_word(name) for name in changed) + "}")
    lines.append("set eco_registers {")
    for name in added:
        cell, pins = new.cells[name]
        connections = " ".join(f"{pin} {tcl_word(net_names.get(net, net))}" for pin, net in sorted(pins.items())
                               if pin != "CLK")
        lines.append(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    def signal(cell, pin, net):
        if new.direction(cell, pin) != "output":
            net = new.through_buffers(net)
        return tcl_word(net_names.get(net, net))

    for gate in sorted(gates):
        cell, pins = new.cells[gate]
        # a carried cell's output that nothing reads stays open
        connections = " ".join(f"{pin} {signal(cell, pin, net)}" for pin, net in sorted(pins.items())
                               if gate not in carried or new.direction(cell, pin) != "output" or net in new.read)
        lines.append(f"  {{{tcl_word(gate_name(gate))} {cell} {{{connections}}}}}")
    lines.append("}")
    # carried cells side by side, a cluster for each name prefix, ties after the gate that they feed
    clusters = {}
    for gate in sorted(carried):
        clusters.setdefault(gate.rsplit(".", 1)[0], []).append(gate)
    lines.append("set eco_clusters {")
    for members in clusters.values():
        members.sort(key=lambda gate: (new.cells[gate][0].startswith(TIE), gate))
        lines.append("  {" + " ".join(tcl_word(gate_name(gate)) for gate in members) + "}")
    lines.append("}")
    lines.append("set eco_d {")
    for name in added + changed:
        net = new.through_buffers(new.cells[name][1]["D"])
        lines.append(f"  {{{tcl_word(name)} {tcl_word(net_names.get(net, net))}}}")
    lines.append("}")
    lines.append("set eco_sources {")
    for net, (kind, a, b, polarity) in sorted(sources.items()):
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(a)} {tcl_word(b)} {polarity}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    units = Counter(unit_of(gate) or "top" for gate in gates)
    print(f"eco_patch: {len(added)} new registers, {len(changed)} changed, {len(gates)} gates in their cones, "
          f"{len(sources)} cone inputs, {len(folded)} of them inverted, {len(carried)} cells carried as they are")
    for unit, count in sorted(units.items()):
        print(f"  {unit:24s} {count:5d} gates")
    print("  cells: " + ", ".join(f"{cell} {count}" for cell, count in
                                  Counter(re.sub(r"_ASAP7.*", "", new.cells[g][0]) for g in gates).most_common(12)))


if __name__ == "__main__":
    main()
