#!/usr/bin/env python3
"""Maps a written change list onto the spare cells of a routed DEF, in metal alone: spare pins leave their tie
nets for the nets that the list names, existing pins move between nets, and every net whose pins change loses
its wiring, so that the ECO route can wire it again. No cell is added, moved or removed.

Each line of the change list is one of

    cell CLUSTER FUNCTION PIN=NET ...   a spare cell of the cluster's group and the nets of its pins
    move INSTANCE PIN NET               a pin of the layout moves to another net
    revision BIT high|low               a revision bit's value net moves to that tie

A cluster's group is the one nearest the pins of the existing nets that the cluster joins, among the groups
whose cells are all unused. A net may be written as

    @reset              the core reset net nearest the cell (the tree under the reset synchronizer)
    @scan_enable        the scan enable net nearest the cell (the tree under the scan_en port)
    @clock(A,B,...)     the nearest of the clock nets at the CLK pins of registers A, B, ...
    @chain              the flop joins the scan chain link nearest it (between two flops of one clock)
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, read_lef  # noqa: E402

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
SPARE = re.compile(r"^spare_(g\d+)_(\w+)$")
BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    sys.exit(f"spare_map: {message}")


def read_change(path):
    cells, moves, revisions = [], [], []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cell" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            cells.append({"cluster": words[1], "function": words[2], "pins": pins})
        elif words[0] == "move" and len(words) == 4:
            moves.append(tuple(words[1:]))
        elif words[0] == "revision" and len(words) == 3 and words[2] in ("high", "low"):
            revisions.append((int(words[1]), words[2]))
        else:
            fail(f"{path}:{number}: cannot read: {raw.strip()}")
    return cells, moves, revisions


class Layout:
    def __init__(self, path, lef):
        self.design = Def(path)
        self.lef = lef
        self.drivers = {}
        for net, members in self.design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if self.design.pins.get(pin, {}).get("net") == net:
                        self.drivers.setdefault(net, ("PIN", pin))
                    continue
                master = self.design.components.get(inst, {}).get("master")
                if master in lef and lef[master].pins.get(pin, ("input",))[0] == "output":
                    self.drivers[net] = (inst, pin)

    def place(self, inst, pin=None):
        if inst == "PIN":
            box = self.design.pins[pin]["box"]
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        component = self.design.components[inst]
        cell = self.lef[component["master"]]
        return (component["x"] + cell.width / 2, component["y"] + cell.height / 2)

    def net_points(self, net):
        return [self.place(inst, pin) for inst, pin in self.design.nets.get(net, [])]

    def tree(self, root):
        """Nets reached from root through buffers, root included."""
        nets, todo = [], [root]
        while todo:
            net = todo.pop()
            nets.append(net)
            for inst, pin in self.design.nets.get(net, []):
                master = self.design.components.get(inst, {}).get("master", "")
                if BUFFER.match(master) and pin == "A":
                    out = self.design.pin_nets.get((inst, "Y"))
                    if out and out not in nets:
                        todo.append(out)
        return nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_net(layout, nets, point):
    def gap(net):
        points = layout.net_points(net)
        return min(distance(p, point) for p in points) if points else math.inf
    best = min(nets, key=gap)
    return best, gap(best)


def groups_of(design):
    groups = {}
    for name in design.components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    return groups


def untouched(layout, group, cells):
    """A group whose every cell input is on one of the group's tie nets and whose outputs stay open."""
    ties = {f"spare_{group}_high", f"spare_{group}_low"}
    for function, name in cells.items():
        if function in ("tiehi", "tielo"):
            continue
        master = layout.lef[layout.design.components[name]["master"]]
        for pin, (direction, use) in master.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            net = layout.design.pin_nets.get((name, pin))
            if direction == "output" and net is not None:
                return False
            if direction == "input" and net not in ties:
                return False
    return True


def chain_links(path):
    """Consecutive flop pairs of one clock in each chain of a chain list, with the chain's lines."""
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"header": line, "elements": []})
        elif words and chains:
            chains[-1]["elements"].append(words)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", required=True, help="the change list")
    parser.add_argument("--chains", required=True, help="chain list of the layout")
    parser.add_argument("--reset", required=True, help="net at the output of the core reset synchronizer")
    parser.add_argument("--prefix", default="eco3_", help="prefix of every new net")
    parser.add_argument("--out", required=True, help="the changed DEF, its changed nets without wiring")
    parser.add_argument("--nets", required=True, help="the nets to route, as the DEF names them")
    parser.add_argument("--cells", required=True, help="the spare cells used, one a line")
    parser.add_argument("--chains-out", required=True, help="chain list after the change")
    parser.add_argument("--used", required=True, help="the used spare list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, moves, revisions = read_change(args.change)
    layout = Layout(args.def_file, read_lef(args.lef))
    design = layout.design
    groups = groups_of(design)
    report = [f"change of {args.def_file} from {args.change}", ""]

    # a group for each cluster, nearest the existing nets that it joins
    clusters = {}
    for cell in cells:
        clusters.setdefault(cell["cluster"], []).append(cell)
    chosen = {}
    taken = set()
    for cluster, members in clusters.items():
        points = []
        for cell in members:
            for net in cell["pins"].values():
                if not net.startswith(("@", args.prefix)):
                    if net not in design.nets:
                        fail(f"cluster {cluster}: net {net} is not in the layout")
                    points += layout.net_points(net)
        if not points:
            fail(f"cluster {cluster} joins no existing net")
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        needed = [cell["function"] for cell in members]
        candidates = []
        for group, group_cells in groups.items():
            if group in taken or any(function not in group_cells for function in needed):
                continue
            if not untouched(layout, group, group_cells):
                continue
            centre = layout.place(group_cells[needed[0]])
            candidates.append((distance(centre, anchor), group))
        if not candidates:
            fail(f"cluster {cluster}: no unused group has {', '.join(needed)}")
        gap, group = min(candidates)
        chosen[cluster] = group
        taken.add(group)
        report.append(f"cluster {cluster}: group spare_{group}, {gap:.2f} um from the centre of the pins that it joins "
                      f"({anchor[0]:.2f}, {anchor[1]:.2f})")

    # connections as (instance, pin) -> net, placeholders resolved
    assign = {}
    reset_tree = layout.tree(args.reset)
    enable_tree = layout.tree(design.pins["scan_en"]["net"])
    chain_insert = None
    for cell in cells:
        name = groups[chosen[cell["cluster"]]][cell["function"]]
        cell["name"] = name
        here = layout.place(name)
        for pin, net in cell["pins"].items():
            if net == "@reset":
                net, gap = nearest_net(layout, reset_tree, here)
                report.append(f"{name}/{pin}: core reset net {net}, {gap:.2f} um away")
            elif net == "@scan_enable":
                net, gap = nearest_net(layout, enable_tree, here)
                report.append(f"{name}/{pin}: scan enable net {net}, {gap:.2f} um away")
            elif net.startswith("@clock(") and net.endswith(")"):
                registers = net[len("@clock("):-1].split(",")
                nets = []
                for register in registers:
                    clock = design.pin_nets.get((register, "CLK"))
                    if clock is None:
                        fail(f"{register} has no clock net")
                    nets.append(clock)
                net, gap = nearest_net(layout, nets, here)
                report.append(f"{name}/{pin}: leaf clock net {net} of {', '.join(registers)}, {gap:.2f} um away")
            elif net == "@chain":
                if chain_insert is not None:
                    fail("only one flop may join a chain")
                chain_insert = (name, pin, here)
                continue
            assign[(name, pin)] = net
    for inst, pin, net in moves:
        if (inst, pin) not in design.pin_nets:
            fail(f"move: {inst}/{pin} is on no net")
        assign[(inst, pin)] = net

    # the chain link nearest the flop: the flop takes the link's source, and the link's sink takes the flop
    chains = chain_links(args.chains)
    if chain_insert is not None:
        name, pin, here = chain_insert
        best = None
        for index, chain in enumerate(chains):
            flops = chain["elements"]
            for position in range(len(flops) - 1):
                first, second = flops[position], flops[position + 1]
                if first[0] != "flop" or second[0] != "flop" or first[2] != second[2]:
                    continue
                source = design.pin_nets.get((first[1], "QN"))
                if source is None or design.pin_nets.get((second[1], "SI")) != source:
                    continue
                added = distance(layout.place(first[1]), here) + distance(here, layout.place(second[1])) \
                    - distance(layout.place(first[1]), layout.place(second[1]))
                if best is None or added < best[0]:
                    best = (added, index, position, source)
        if best is None:
            fail("no chain link of two flops of one clock joined directly")
        added, index, position, source = best
        first, second = chains[index]["elements"][position], chains[index]["elements"][position + 1]
        output = next(net for (inst, p), net in assign.items() if inst == name and p == "QN")
        assign[(name, "SI")] = source
        assign[(second[1], "SI")] = output
        clock = first[2]
        chains[index]["elements"].insert(position + 1, ["flop", name, clock])
        header = chains[index]["header"].split()
        for key in ("flops", "inversions"):
            header[header.index(key) + 1] = str(int(header[header.index(key) + 1]) + 1)
        chains[index]["header"] = " ".join(header)
        report.append(f"{name}/SI: chain {index} between {first[1]} and {second[1]} ({clock}), "
                      f"{added:.2f} um more wire than the link")

    # the revision bits: the value net leaves one tie for its twin, whose old net takes the first tie
    swaps = []
    for bit, level in revisions:
        prefix = f"u_registers.u_revision.g_bit\\[{bit}\\]"
        ties = {"high": (f"{prefix}.u_high", "H"), "low": (f"{prefix}.u_low", "L")}
        value = design.pin_nets.get((f"{prefix}.u_read", "A"))
        target = ties[level]
        other = ties["low" if level == "high" else "high"]
        if value is None or design.pin_nets.get(other) != value:
            fail(f"revision bit {bit}: its value net is not on the {'low' if level == 'high' else 'high'} tie")
        if design.pin_nets.get(target) is not None and len(design.nets[design.pin_nets[target]]) > 1:
            fail(f"revision bit {bit}: the {level} tie is not open")
        assign[target] = value
        assign[other] = design.pin_nets.get(target) or f"{args.prefix}revision_{bit}_open"
        swaps.append((bit, level, value))
        report.append(f"revision bit {bit}: value net {value} moved to {target[0]}/{target[1]}, "
                      f"{other[0]}/{other[1]} open on {assign[other]}")

    # new membership of every changed net
    members = {net: list(pins) for net, pins in design.nets.items()}
    changed = set()
    for (inst, pin), net in assign.items():
        old = design.pin_nets.get((inst, pin))
        if old == net:
            continue
        if old is not None:
            members[old].remove((inst, pin))
            changed.add(old)
        if net not in members:
            if not net.startswith(args.prefix):
                fail(f"{inst}/{pin}: net {net} is neither in the layout nor new ({args.prefix}*)")
            members[net] = []
        members[net].append((inst, pin))
        changed.add(net)
    for net in sorted(changed):
        pins = members[net]
        outputs = [(i, p) for i, p in pins if i == "PIN" or layout.lef[design.components[i]["master"]].pins[p][0] == "output"]
        if len(outputs) != 1:
            fail(f"net {net} would have {len(outputs)} drivers")
        if len(pins) < 2 and not net.startswith(args.prefix) and not net.startswith("spare_"):
            fail(f"net {net} would be left with {len(pins)} pin")

    # the DEF: changed entries rewritten without wiring, new nets added before END NETS
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    out = lines[:start + 1]
    index = start + 1
    seen = set()
    while index < end:
        line = lines[index]
        stripped = line.strip()
        if not stripped.startswith("- "):
            out.append(line)
            index += 1
            continue
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        net = stripped.split()[1]
        if net in changed:
            text = "".join(lines[index:last + 1])
            head = WIRING.split(text, maxsplit=1)[0]
            properties = re.findall(r"\+\s*(\w+(?:\s+[^+;\s]+)?)", head.split(")")[-1] if ")" in head else head)
            out.append(entry(net, members[net], properties))
            seen.add(net)
        else:
            out.extend(lines[index:last + 1])
        index = last + 1
    for net in sorted(changed - seen):
        out.append(entry(net, members[net], ["USE SIGNAL"]))
    out.extend(lines[end:])
    out[start] = re.sub(r"\d+", str(len(members)), out[start], count=1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(out))

    routed = sorted(net for net in changed if len(members[net]) > 1)
    Path(args.nets).write_text("".join(net + "\n" for net in routed))
    used = sorted(cell["name"] for cell in cells)
    Path(args.cells).write_text("".join(f"added {name}\n" for name in used))
    Path(args.used).write_text(f"# generated by flow/spare_map.py from {args.change}; do not edit\n"
                               + "".join(name + "\n" for name in used))
    text = []
    for chain in chains:
        text.append(chain["header"] + "\n")
        text += ["  " + " ".join(words) + "\n" for words in chain["elements"]]
    comments = [line for line in Path(args.chains).read_text().splitlines(keepends=True) if line.startswith("#")]
    Path(args.chains_out).write_text(
        "# generated by flow/spare_map.py from the chain list of the layout before the change\n"
        + "".join(comments[1:]) + "".join(text))

    report.append("")
    report.append(f"{'cell':<22} {'function':<9} {'master':<22} pins")
    for cell in cells:
        name = cell["name"]
        pins = " ".join(f"{pin}={assign.get((name, pin), '?')}" for pin in sorted(cell["pins"]))
        if cell["pins"].get("SI") == "@chain":
            pins = pins.replace("SI=?", f"SI={assign[(name, 'SI')]}")
        report.append(f"{name:<22} {cell['function']:<9} {design.components[name]['master']:<22} {pins}")
    report.append("")
    report.append(f"nets changed: {len(changed)}, routed: {len(routed)}, new: {len(changed - set(design.nets))}")
    for net in sorted(changed):
        points = [layout.place(i, p) for i, p in members[net]]
        span = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points)
                - min(p[1] for p in points)) if len(points) > 1 else 0.0
        state = "new" if net not in design.nets else "changed"
        report.append(f"  {net:<48} {state:<8} pins {len(members[net]):>3}  span {span:7.2f} um")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:2 + len(clusters)]))
    print(f"spare_map: {len(used)} spare cells used, {len(changed)} nets changed, {len(routed)} to route")
    return 0


def entry(net, pins, properties):
    """A DEF NETS entry without wiring, wrapped as the router writes it: seven connections on the first line,
    eight on each after."""
    words = [f"( {inst} {pin} )" for inst, pin in pins]
    rows = [words[:7]] + [words[index:index + 8] for index in range(7, len(words), 8)]
    body = "\n      ".join(" ".join(row) for row in rows if row)
    tail = "".join(f" + {p.strip()}" for p in properties)
    return f"    - {net} {body}{tail} ;\n"


if __name__ == "__main__":
    sys.exit(main())
