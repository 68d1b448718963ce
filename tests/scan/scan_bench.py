#!/usr/bin/env python3
"""Inputs of the scan shift simulation: chain table, cell wrappers and file list for one stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+inversions\s+(\d+)\s*$")
ELEMENT = re.compile(r"^\s+(flop|lockup|gate)\s+(\S+)\s+(clk|pclk|scan_en)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODEL_FILES = "asap7sc7p5t_*_RVT_TT_*.v"
SPARE = re.compile(r"^spare_")
SPARE_CELL = re.compile(r"^spare_(g\d+)_(\w+)$")

# what each element of a chain must be in the netlist, and whether it inverts
ELEMENT_CELLS = {"flop": (re.compile(r"^SDFH"), True), "lockup": (re.compile(r"^DLL"), False),
                 "gate": (re.compile(r"^AND2"), False)}


class Chain:
    def __init__(self, index, flops, lockups, inversions):
        self.index = index
        self.flops = flops
        self.lockups = lockups
        self.inversions = inversions
        self.elements = []


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN.match(line)
        element = ELEMENT.match(line)
        if header:
            index, scan_in, scan_out = (int(header[i]) for i in (1, 2, 3))
            if not index == scan_in == scan_out == len(chains):
                sys.exit(f"scan_bench: {path}:{number}: chain {index} out of order or on other ports")
            chains.append(Chain(index, *(int(header[i]) for i in (4, 5, 6))))
        elif element and chains:
            chains[-1].elements.append((element[1], element[2].replace("\\", ""), element[3]))
        else:
            sys.exit(f"scan_bench: {path}:{number}: unexpected line: {line.strip()}")
    if not chains:
        sys.exit(f"scan_bench: {path} lists no chain")
    return chains


def read_used(path):
    if not path.is_file():
        sys.exit(f"scan_bench: no list of used spares at {path}")
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            sys.exit(f"scan_bench: {path}:{number}: one instance name a line, not '{text}'")
        names.append(text)
    return names


def spare_connections(text):
    """Pin nets of every instance that touches a spare cell's name or net."""
    connections = {}
    for match in STATEMENT.finditer(text):
        if "spare_" in match[3] or match[2].startswith("spare_"):
            connections[match[2].lstrip("\\").strip()] = {pin: net.strip() for pin, net in CONNECTION.findall(match[3])}
    return connections


def untouched(name, connections):
    """A spare cell still as inserted: every pin open or on its group's tie nets, and a tie cell's net within
    its group."""
    group, function = SPARE_CELL.match(name).groups()
    ties = {f"spare_{group}_high", f"spare_{group}_low"}
    if any(net and net not in ties for net in connections.get(name, {}).values()):
        return False
    if function in ("tiehi", "tielo"):
        return not any(set(pins.values()) & ties for inst, pins in connections.items()
                       if not inst.startswith(f"spare_{group}_"))
    return True


def check_used(used, chains, masters, text):
    """Each listed name must be a spare cell of the netlist that the change connected, and a listed flop
    must stand in a chain."""
    connections = spare_connections(text)
    chained = {name for chain in chains for kind, name, _ in chain.elements if kind == "flop"}
    seen = set()
    for name in used:
        if name in seen:
            sys.exit(f"scan_bench: {name} is on the used list twice")
        seen.add(name)
        if not SPARE_CELL.match(name) or name not in masters:
            sys.exit(f"scan_bench: {name} is on the used list but is no spare cell of the netlist")
        if untouched(name, connections):
            sys.exit(f"scan_bench: {name} is on the used list but is still tied and open")
        if ELEMENT_CELLS["flop"][0].match(masters[name]) and name not in chained:
            sys.exit(f"scan_bench: {name} is a used spare flop in no chain")


def check_chains(chains, netlist, used):
    """Check the chains against the netlist; return the count of spare flops left out of the chains. A spare on
    the used list may stand in a chain."""
    text = netlist.read_text()
    masters = {name.lstrip("\\"): master for master, name in INSTANCE.findall(text)}
    if used:
        check_used(used, chains, masters, text)
    used = set(used)
    for chain in chains:
        kinds = [kind for kind, _, _ in chain.elements]
        inversions = 0
        for kind, name, _ in chain.elements:
            if SPARE.match(name) and name not in used:
                sys.exit(f"scan_bench: chain {chain.index}: {kind} {name} is a spare cell")
            master = masters.get(name)
            pattern, inverts = ELEMENT_CELLS[kind]
            if master is None or not pattern.match(master):
                sys.exit(f"scan_bench: chain {chain.index}: {kind} {name} is {master or 'missing'} in {netlist}; "
                         "are the chain list and the netlist of one run?")
            inversions += inverts
        if kinds.count("gate") != 1 or kinds[-1] != "gate":
            sys.exit(f"scan_bench: chain {chain.index} does not end in one AND gate with scan_en")
        if (kinds.count("flop"), kinds.count("lockup"), inversions) != (chain.flops, chain.lockups, chain.inversions):
            sys.exit(f"scan_bench: chain {chain.index}: header gives {chain.flops} flops, {chain.lockups} lockups and "
                     f"{chain.inversions} inversions, its elements {kinds.count('flop')}, {kinds.count('lockup')} and {inversions}")
    return sum(1 for name, master in masters.items()
               if SPARE.match(name) and name not in used and ELEMENT_CELLS["flop"][0].match(master))


def chain_table(chains):
    lengths = ", ".join(str(chain.flops) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    return (f"// generated by tests/scan/scan_bench.py; do not edit\n"
            f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int LONGEST = {max(chain.flops for chain in chains)};\n"
            f"localparam int CHAIN_FLOPS [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def ports(header, body):
    directions = {}
    for direction, names in DIRECTION.findall(body):
        for name in names.split(","):
            directions[name.strip()] = direction
    order = [name.strip() for name in header.split(",")]
    missing = [name for name in order if name not in directions]
    if missing:
        raise ValueError(f"no direction for {', '.join(missing)}")
    return [(name, directions[name]) for name in order]


def wrapper(name, port_list, inner, delay):
    lines = [f"module {name} ({', '.join(port for port, _ in port_list)});"]
    for port, direction in port_list:
        lines.append(f"  {direction} {port};")
    if delay:
        outputs = [port for port, direction in port_list if direction == "output"]
        lines.append(f"  wire {', '.join(port + '_cell' for port in outputs)};")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port, _ in port_list)
        lines.append(f"  {inner} wrapped ({connections});")
        for port in outputs:
            lines.append(f"  assign #{delay} {port} = {port}_cell;")
    else:
        lines.append(f"  {inner} wrapped ({', '.join(f'.{port}({port})' for port, _ in port_list)});")
    lines.append("endmodule")
    return "\n".join(lines)


# The kit models carry RVT names only, so LVT and SLVT names are wrappers. Flop and latch outputs
# are delayed, because without delays a register behind clock buffers or a clock gate sees its edge
# in a later delta cycle than its neighbour on the chain, and could take the new bit. Their models
# are renamed in a run-time copy for that and wrapped under the kit's names. Clock gates keep no delay.
def cell_models(model_dir, out, delay):
    files, wrappers, renamed = [], [], 0
    for path in sorted(model_dir.glob(MODEL_FILES)):
        text = path.read_text()
        sequential = []
        for match in MODULE.finditer(text):
            base, header, body = match.groups()
            port_list = ports(header, body)
            register = "altos_dff" in body or ("altos_latch" in body and not base.startswith("ICG"))
            if register:
                sequential.append(base)
                wrappers.append(wrapper(f"{base}_ASAP7_75t_R", port_list, f"{base}_kit_model", delay))
            for vt in ("L", "SL"):
                wrappers.append(wrapper(f"{base}_ASAP7_75t_{vt}", port_list, f"{base}_ASAP7_75t_R", None))
        if sequential:
            names = re.compile(r"^module\s+(" + "|".join(sequential) + r")_ASAP7_75t_R\b", re.MULTILINE)
            copy = out / path.name
            copy.write_text(f"// run-time copy of {path} with the register models renamed; do not commit\n"
                            + names.sub(lambda m: f"module {m[1]}_kit_model", text))
            files.append(copy)
            renamed += len(sequential)
        else:
            files.append(path)
    if not renamed:
        sys.exit(f"scan_bench: no register model found in {model_dir}")
    cells = out / "cell_wrappers.v"
    cells.write_text("// generated by tests/scan/scan_bench.py; do not edit\n`timescale 1ns/1ps\n\n"
                     + "\n\n".join(wrappers) + "\n")
    return files + [cells], renamed, len(wrappers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=Path, required=True, help="chain list written by the stitch step")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro", type=Path, action="append", default=[], help="model of a memory macro")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="mica_ssc", help="module that the bench instantiates as dut")
    parser.add_argument("--register-delay", default="0.1", help="ns from clock to register output")
    parser.add_argument("--used", type=Path, help="list of the spare cells that a change connected, one name a line")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    used = read_used(args.used) if args.used else []
    spare_flops = check_chains(chains, args.netlist, used)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_chains.svh").write_text(chain_table(chains))
    models, renamed, wrapped = cell_models(args.models, args.out, args.register_delay)

    bench = args.bench
    if args.top != "mica_ssc":
        text = bench.read_text()
        if text.count("  mica_ssc dut (") != 1:
            sys.exit(f"scan_bench: {bench} does not instantiate mica_ssc as dut exactly once")
        bench = args.out / bench.name
        bench.write_text(text.replace("  mica_ssc dut (", f"  {args.top} dut ("))
    files = models + args.macro + [args.netlist, bench]
    (args.out / "files.f").write_text(f"+incdir+{args.out.resolve()}\n" + "\n".join(str(Path(f).resolve()) for f in files) + "\n")
    lengths = sorted({chain.flops for chain in chains})
    lockups = sum(chain.lockups for chain in chains)
    print(f"scan_bench: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {lockups} lockup latches; "
          f"{renamed} register models delayed by {args.register_delay} ns, {wrapped} wrappers")
    if used:
        chained = sum(1 for chain in chains for kind, name, _ in chain.elements if name in used)
        print(f"scan_bench: {len(used)} {'spare' if len(used) == 1 else 'spares'} on the used list {args.used}, "
              f"{chained} in the chains")
    print(f"scan_bench: spare flip-flops left out: {spare_flops}")


if __name__ == "__main__":
    main()
