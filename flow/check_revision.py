#!/usr/bin/env python3
"""Hold the revision field of ID in a routed DEF to its metal-programmable form.

For every bit k of the field, the cone of local_read_data[k]'s D pin, traced back through
combinational cells to registers, ports and macros, must reach exactly one tie cell, and that tie
must be g_bit[k].u_high or g_bit[k].u_low of the revision module. Its output net must join it to the
A pin of the bit's read gate g_bit[k].u_read and to nothing else. The other tie of the pair (the
twin) must stand beside it, in the same row or the next with centres at most --twin-distance apart,
with its output open: no net, or a net with no other pin. A constant folded into the gates reaches
no tie, and a tie that synthesis made for one pin has no twin, so both fail.
"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, placed_box, read_lef  # noqa: E402

REGISTER = "u_registers.local_read_data[{}]$_DFFE_PP_"
PAIR = "u_registers.u_revision.g_bit[{}]"
BITS = 8


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, lef_paths):
        self.cells = read_lef(lef_paths)
        self.layout = Def(def_path)
        self.names = {plain(name): name for name in self.layout.components}
        unknown = sorted({c["master"] for c in self.layout.components.values()} - set(self.cells))
        if unknown:
            sys.exit(f"check_revision: no LEF cell for {', '.join(unknown[:5])}")

        # one cell output per net; a net without one is driven by a port or by nothing
        self.drivers = {}
        for net, connections in self.layout.nets.items():
            drivers = []
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                master = self.layout.components[instance]["master"]
                if self.direction(master, pin) == "output":
                    drivers.append((instance, pin))
            if len(drivers) > 1:
                sys.exit(f"check_revision: net {net} has {len(drivers)} drivers")
            if drivers:
                self.drivers[net] = drivers[0]

    def direction(self, master, pin):
        if pin not in self.cells[master].pins:
            sys.exit(f"check_revision: {master} has no pin {pin}")
        return self.cells[master].pins[pin][0]

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def kind(self, instance):
        cell = self.cells[self.master(instance)]
        if cell.kind.startswith("BLOCK"):
            return "macro"
        if cell.kind.endswith("TIEHIGH"):
            return "high"
        if cell.kind.endswith("TIELOW"):
            return "low"
        if any(use == "CLOCK" for _, use in cell.pins.values()):
            return "register"
        return "gate"

    def inputs(self, instance):
        cell = self.cells[self.master(instance)]
        for pin, (direction, use) in cell.pins.items():
            if direction == "input" and use == "SIGNAL":
                net = self.layout.pin_nets.get((instance, pin))
                if net is not None:
                    yield pin, net

    def cone(self, net):
        """Ties reached from net through gates, with the gates passed on the way, and the gates seen."""
        towards = {net: None}
        queue = [net]
        ties = []
        gates = set()
        problems = []
        while queue:
            current = queue.pop(0)
            driver = self.drivers.get(current)
            if driver is None:
                if not any(instance == "PIN" for instance, _ in self.layout.nets.get(current, [])):
                    problems.append(f"net {plain(current)} in the cone has no driver")
                continue
            instance, pin = driver
            kind = self.kind(instance)
            if kind in ("high", "low"):
                path = []
                step = current
                while towards[step] is not None:
                    gate, step = towards[step]
                    path.append(gate)
                ties.append((instance, pin, current, path))
                continue
            if kind != "gate":
                continue
            gates.add(instance)
            for _, source in self.inputs(instance):
                if source not in towards:
                    towards[source] = (instance, current)
                    queue.append(source)
        return ties, gates, problems


def check_bit(layout, bit, twin_distance):
    """Returns (value or None, line, passed)."""
    register = layout.names.get(plain(REGISTER.format(bit)))
    if register is None:
        return None, f"register {REGISTER.format(bit)} is not in the DEF", False
    start = layout.layout.pin_nets.get((register, "D"))
    if start is None:
        return None, f"D of {plain(register)} is not connected", False
    ties, gates, problems = layout.cone(start)
    if problems:
        return None, "; ".join(problems), False

    prefix = PAIR.format(bit)
    high = layout.names.get(plain(f"{prefix}.u_high"))
    low = layout.names.get(plain(f"{prefix}.u_low"))
    read = layout.names.get(plain(f"{prefix}.u_read"))
    if not ties:
        return None, "no tie cell in the cone of D, so the constant is folded into the gates", False
    if len(ties) > 1:
        names = ", ".join(f"{plain(t[0])} ({layout.master(t[0])})" for t in ties)
        return None, f"{len(ties)} tie cells feed the cone of D: {names}", False
    tie, tie_pin, value_net, path = ties[0]
    if tie not in (high, low):
        return None, (f"the cone of D reaches {plain(tie)} ({layout.master(tie)}), which is not of the pair "
                      f"{prefix}, so the bit is folded to a tie of its own"), False
    twin = low if tie == high else high
    if twin is None:
        return None, f"the twin of {plain(tie)} is not in the DEF", False
    if layout.kind(high) != "high" or layout.kind(low) != "low":
        return None, f"the pair {prefix} is not one tie-high cell (u_high) and one tie-low cell (u_low)", False

    # read gate
    if read is None:
        return None, f"read gate {prefix}.u_read is not in the DEF", False
    if not path:
        return None, f"{plain(tie)} drives D of {plain(register)} without a gate", False
    if read not in gates or read not in path:
        return None, f"{plain(tie)} reaches D without passing the read gate {prefix}.u_read", False
    if not layout.master(read).startswith("AND2"):
        return None, f"read gate {prefix}.u_read is {layout.master(read)}, not an AND2 cell", False
    loads = [c for c in layout.layout.nets[value_net] if c != (tie, tie_pin)]
    if loads != [(read, "A")]:
        names = ", ".join(f"{plain(i)}/{p}" for i, p in loads)
        return None, f"the output of {plain(tie)} drives {names or 'nothing'}, not the read gate's A pin alone", False

    # twin beside the tie, its output open
    twin_pin = next(p for p, (d, _) in layout.cells[layout.master(twin)].pins.items() if d == "output")
    twin_net = layout.layout.pin_nets.get((twin, twin_pin))
    if twin_net is not None and len(layout.layout.nets[twin_net]) > 1:
        others = ", ".join(f"{plain(i)}/{p}" for i, p in layout.layout.nets[twin_net] if i != twin)
        return None, f"the twin {plain(twin)} is not open: its net {plain(twin_net)} joins {others}", False
    tie_place = layout.layout.components[tie]
    twin_place = layout.layout.components[twin]
    if tie_place["x"] is None or twin_place["x"] is None:
        return None, f"{plain(tie)} or its twin is not placed", False
    tie_box = placed_box(tie_place, layout.cells[layout.master(tie)])
    twin_box = placed_box(twin_place, layout.cells[layout.master(twin)])
    row_height = layout.cells[layout.master(tie)].height
    rows_apart = round(abs(tie_box[1] - twin_box[1]) / row_height)
    distance = math.dist(((tie_box[0] + tie_box[2]) / 2, (tie_box[1] + tie_box[3]) / 2),
                         ((twin_box[0] + twin_box[2]) / 2, (twin_box[1] + twin_box[3]) / 2))
    value = 1 if tie == high else 0
    line = (f"bit {bit}: tie {plain(tie)}/{tie_pin}, twin {plain(twin).rsplit('.', 1)[1]} open, "
            f"distance {distance:.3f} um, read gate {plain(read).rsplit('.', 1)[1]} ({layout.master(read)}, "
            f"{len(path)} gates to D), value {value}")
    if rows_apart > 1 or distance > twin_distance:
        return value, f"{line}; the twin is {rows_apart} rows and {distance:.3f} um away", False
    return value, line, True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--revision", type=int, help="the revision that the layout must read")
    parser.add_argument("--twin-distance", type=float, default=3.0, help="um between the centres of a tie and its twin")
    args = parser.parse_args()

    missing = [path for path in [args.def_file] + args.lef if not Path(path).is_file()]
    if missing:
        sys.exit(f"check_revision: no file {', '.join(missing)}")
    layout = Layout(args.def_file, args.lef)
    failures = 0
    revision = 0
    for bit in range(BITS):
        value, line, passed = check_bit(layout, bit, args.twin_distance)
        if not passed:
            failures += 1
            print(f"FAIL bit {bit}: {line}" if not line.startswith("bit ") else f"FAIL {line}")
        else:
            print(f"ok   {line}")
        if value is None or revision is None:
            revision = None
        else:
            revision |= value << bit

    if revision is not None:
        print(f"revision {revision} (0x{revision:02X}) from the ties of {args.def_file}")
    if failures:
        print(f"FAILED: {failures} of {BITS} revision bits are not metal-programmable in {args.def_file}")
        return 1
    if args.revision is not None and revision != args.revision:
        print(f"FAIL the layout reads revision {revision}, expected {args.revision}")
        print("FAILED: the revision differs from the expected one")
        return 1
    print(f"PASSED: {BITS} revision bits, each from one tie with its open twin beside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
