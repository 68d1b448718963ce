#!/usr/bin/env python3
"""Where the repair buffers of a placed or routed DEF stand: hold buffers by what they feed, and the
slew repair trees by the span of the net that they buffer."""

import argparse
import re
import sys
from collections import Counter

from netlist import Def

OUTPUTS = {"Y", "Q", "QN", "GCLK"}
REPAIR = re.compile(r"^(hold|load_slew|rebuffer|remap)\d")


class Design:
    def __init__(self, path):
        layout = Def(path)
        self.masters = {name: component["master"] for name, component in layout.components.items()}
        self.places = {name: (component["x"], component["y"]) for name, component in layout.components.items()
                       if component["x"] is not None}
        self.pins = {name: ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
                     for name, pin in layout.pins.items() if pin["box"]}
        self.nets = layout.nets
        if not self.masters or not self.nets:
            sys.exit(f"repair_causes: {path} has no components or nets")
        self.driver = {}
        self.output = {}
        self.input_a = {}
        self.clock = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = inst
                    self.output[inst] = net
                elif pin == "A":
                    self.input_a[inst] = net
                elif pin == "CLK":
                    self.clock[inst] = net

    def sinks(self, inst):
        """Cells and ports that a buffer's output reaches through other repair buffers."""
        found = []
        pending = [self.output.get(inst)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for other, pin in self.nets.get(net, []):
                if other == inst or pin in OUTPUTS:
                    continue
                if other == "PIN":
                    found.append(("PORT", pin))
                elif REPAIR.match(other):
                    pending.append(self.output.get(other))
                else:
                    found.append((other, pin))
        return found

    def source(self, net):
        """The cell that drives a net, behind the repair buffers in front of it."""
        for _ in range(256):
            inst = self.driver.get(net)
            if inst is None or not REPAIR.match(inst):
                return inst
            net = self.input_a.get(inst)
        return None


def hold_sinks(design):
    kinds = Counter()
    links = Counter()
    for inst in design.masters:
        if not inst.startswith("hold"):
            continue
        found = set()
        for other, pin in design.sinks(inst):
            master = design.masters.get(other, "")
            if other == "PORT":
                found.add("output port")
            elif master.startswith("fake"):
                found.add("memory input")
            elif pin == "SI":
                found.add("scan link")
            elif pin == "D":
                found.add("register data input")
            else:
                found.add("logic before a register")
        kinds[" and ".join(sorted(found)) or "nothing"] += 1
    print("hold buffers by what they feed")
    for kind, count in kinds.most_common():
        print(f"  {count:6d}  {kind}")


def scan_links(design):
    """Links into a scan input, by whether both ends hang on one leaf net of the tree."""
    into = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin == "SI":
                into[inst] = net
    counts = Counter()
    for flop, net in into.items():
        holds = 0
        current = net
        for _ in range(256):
            inst = design.driver.get(current)
            if inst is None or not REPAIR.match(inst):
                break
            holds += inst.startswith("hold")
            current = design.input_a.get(inst)
        source = design.driver.get(current)
        if source not in design.clock:
            kind = "from a port or gate"
        elif design.clock[source] == design.clock.get(flop):
            kind = "within one leaf net"
        else:
            kind = "between leaf nets"
        counts[(kind, "links")] += 1
        counts[(kind, "with hold buffers")] += bool(holds)
        counts[(kind, "hold buffers")] += holds
    print("scan links")
    for kind in ("within one leaf net", "between leaf nets", "from a port or gate"):
        print(f"  {kind:22s} {counts[(kind, 'links')]:6d} links, {counts[(kind, 'with hold buffers')]:5d} with "
              f"{counts[(kind, 'hold buffers')]:5d} hold buffers")


def slew_trees(design):
    """Each net that slew repair buffered, with its buffers, loads and the span of its ends."""
    spans = ((0, 20), (20, 50), (50, 100), (100, 10000))
    by_span = Counter()
    by_driver = Counter()
    for net, connections in design.nets.items():
        driver = design.driver.get(net)
        port_driven = any(inst == "PIN" for inst, _ in connections) and driver is None
        if driver is not None and driver.startswith("load_slew"):
            continue
        if not any(inst.startswith("load_slew") for inst, _ in connections if inst != "PIN"):
            continue
        buffers = 0
        ends = []
        if driver in design.places:
            ends.append(design.places[driver])
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    if pin in design.pins:
                        ends.append(design.pins[pin])
                elif inst.startswith("load_slew") and pin not in OUTPUTS:
                    buffers += 1
                    pending.append(design.output.get(inst))
                elif pin not in OUTPUTS and inst in design.places:
                    ends.append(design.places[inst])
        if not ends:
            continue
        span = max(x for x, _ in ends) - min(x for x, _ in ends) + max(y for _, y in ends) - min(y for _, y in ends)
        for low, high in spans:
            if low <= span < high:
                by_span[(low, high, "nets")] += 1
                by_span[(low, high, "buffers")] += buffers
        if span >= 50:
            if port_driven:
                unit = "port " + re.sub(r"\[\d+\]$", "", net)
            elif "." in driver:
                unit = re.sub(r"\\?\[\d+\\?\]", "", driver.split(".")[0])
            else:
                unit = "top-level " + re.sub(r"x\w*$", "", design.masters.get(driver, "?"))
            by_driver[unit] += buffers
    print("slew repair trees by the span of the net (um, half perimeter of its ends)")
    for low, high in spans:
        print(f"  {low:4d} to {high:5d}: {by_span[(low, high, 'nets')]:6d} nets, {by_span[(low, high, 'buffers')]:6d} buffers")
    print("buffers of nets spanning 50 um or more, by driver")
    for unit, count in by_driver.most_common(12):
        print(f"  {count:6d}  {unit}")


BROADCAST = re.compile(r"^\\?u_apb\.request(_address|_write|_write_data)?(\\?\[\d+\\?\])?\$")
TREE = re.compile(r"^(hold|load_slew|rebuffer|remap|split|scan_enable_|apb_tree_)")


def broadcast_trees(design):
    """Cells of the buffer trees behind scan_en and behind the APB request registers, through the
    inverters and buffers that synthesis put on them."""
    def cells_behind(nets):
        found = Counter()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" or pin in OUTPUTS:
                    continue
                master = design.masters.get(inst, "")
                if TREE.match(inst) or (master.startswith(("BUF", "INV", "HB")) and "." not in inst):
                    found[re.sub(r"\d.*$", "", inst) if TREE.match(inst) else "synthesized"] += 1
                    pending.append(design.output.get(inst))
        return found

    scan = cells_behind([net for net, connections in design.nets.items() if ("PIN", "scan_en") in connections])
    apb = cells_behind([design.output.get(inst) for inst in design.masters if BROADCAST.match(inst)])
    for title, found in (("scan_en", scan), ("APB request, address and write data", apb)):
        print(f"cells behind {title}: {sum(found.values())}")
        for kind, count in found.most_common():
            print(f"  {count:6d}  {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--hold", action="store_true", help="hold buffers by what they feed, and scan links")
    parser.add_argument("--slew", action="store_true", help="slew repair trees by span")
    parser.add_argument("--broadcasts", action="store_true", help="buffer trees behind scan_en and the APB requests")
    args = parser.parse_args()
    design = Design(args.def_file)
    if args.hold:
        hold_sinks(design)
        scan_links(design)
    if args.slew:
        slew_trees(design)
    if args.broadcasts:
        broadcast_trees(design)
    if not (args.hold or args.slew or args.broadcasts):
        sys.exit("repair_causes: give --hold, --slew or --broadcasts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
