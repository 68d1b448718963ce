#!/usr/bin/env python3
"""Put a spare flip-flop that is not on the used list into a scan chain, in copies of a layout's DEF, netlist and
chain list, and expect the floorplan check, the scan bench and the spare list each to fail on it."""

import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from bad_input import run_check  # noqa: E402
from spare_list import read_used  # noqa: E402

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+inversions\s+(\d+)\s*$")
ELEMENT = re.compile(r"^\s+(flop|lockup|gate)\s+(\S+)\s+(\S+)\s*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_chains(text):
    """Chains as (line number of the header, [(line number, kind, name, clock)])."""
    chains = []
    for number, line in enumerate(text.splitlines()):
        if CHAIN.match(line):
            chains.append((number, []))
        elif ELEMENT.match(line) and chains:
            kind, name, clock = ELEMENT.match(line).groups()
            chains[-1][1].append((number, kind, name, clock))
    return chains


def choose_link(chains, places, spare):
    """The chain flop nearest to the spare whose chain predecessor is a flop too: the spare goes in ahead of it."""
    x, y = places[spare][1:]
    best = None
    for header, elements in chains:
        for (_, previous_kind, _, _), (number, kind, name, clock) in zip(elements, elements[1:]):
            if kind != "flop" or previous_kind != "flop" or name not in places:
                continue
            distance = abs(places[name][1] - x) + abs(places[name][2] - y)
            if best is None or distance < best[0]:
                best = (distance, header, number, name, clock)
    if best is None:
        sys.exit("connect_spare: no two flops in a row on any chain")
    return best


def splice_chains(text, header, number, spare, clock):
    lines = text.splitlines()
    match = CHAIN.match(lines[header])
    index, scan_in, scan_out, flops, lockups, inversions = match.groups()
    lines[header] = (f"chain {index} {scan_in} {scan_out} flops {int(flops) + 1} lockups {lockups} "
                     f"inversions {int(inversions) + 1}")
    lines.insert(number, f"  flop {spare} {clock}")
    return "\n".join(lines) + "\n", int(index)


def pin(name, pin_name):
    return r"\(\s*" + re.escape(name) + r"\s+" + pin_name + r"\s*\)"


def link_net(spare):
    return f"connect_{spare}"


def splice_def(text, spare, successor):
    """The spare's SI takes the net that fed the flop after it, its QN feeds that flop on a new net, and its clock
    and scan enable join the flop's nets; D stays on the tie net."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[start:end]
    if re.search(r"^\s*-\s+" + link_net(spare) + r"\s", nets, re.M):
        sys.exit(f"connect_spare: the layout has a net {link_net(spare)} already")
    for name in ("CLK", "SE", "SI"):
        nets, count = re.subn(pin(spare, name) + r"\s*", "", nets)
        if count != 1:
            sys.exit(f"connect_spare: {spare}/{name} is not on exactly one net")
    for name, replace in (("SI", f"( {spare} SI )"), ("CLK", f"( {successor} CLK ) ( {spare} CLK )"),
                          ("SE", f"( {successor} SE ) ( {spare} SE )")):
        nets, count = re.subn(pin(successor, name), lambda _: replace, nets)
        if count != 1:
            sys.exit(f"connect_spare: {successor}/{name} is not on exactly one net")
    count = int(re.match(r"\nNETS\s+(\d+)\s*;", nets).group(1))
    nets = re.sub(r"^\nNETS\s+\d+\s*;", f"\nNETS {count + 1} ;", nets)
    nets += f"\n    - {link_net(spare)} ( {spare} QN ) ( {successor} SI ) + USE SIGNAL ;"
    return text[:start] + nets + text[end:]


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else f"\\{plain} "


def connection(pin_name, net):
    # an escaped name ends at a space
    return f".{pin_name}({net} )" if net.startswith("\\") else f".{pin_name}({net})"


def splice_netlist(text, spare, successor):
    def statement(name):
        match = re.search(r"^(\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\()(.*?)(\);)", text, re.M | re.S)
        if not match:
            sys.exit(f"connect_spare: no instance {name} in the netlist")
        return match

    flop = statement(successor)
    nets = dict(CONNECTION.findall(flop.group(2)))
    missing = [p for p in ("CLK", "SE", "SI") if not nets.get(p)]
    if missing:
        sys.exit(f"connect_spare: {successor} has no {', '.join(missing)} in the netlist")
    body = re.sub(r"\.SI\([^()]*\)", f".SI({link_net(spare)})", flop.group(2))
    text = text[:flop.start(2)] + body + text[flop.end(2):]

    cell = statement(spare)
    pins = dict(CONNECTION.findall(cell.group(2)))
    pins.update(CLK=nets["CLK"], SE=nets["SE"], SI=nets["SI"], QN=link_net(spare))
    body = ",\n    ".join(connection(name, net) for name, net in sorted(pins.items()))
    text = text[:cell.start(2)] + body + text[cell.end(2):]

    wire = text.index("\n wire ")
    return text[:wire] + f"\n wire {link_net(spare)};" + text[wire:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF that the three checks pass")
    parser.add_argument("--netlist", required=True, help="its netlist")
    parser.add_argument("--chains", required=True, help="its chain list")
    parser.add_argument("--used", required=True, help="the list of used spares, which may be empty")
    parser.add_argument("--spare", help="the spare flop to connect; by default the first one not on the list")
    parser.add_argument("--out", required=True, help="folder of the copies and of the checks' outputs")
    parser.add_argument("--floorplan-check", required=True, help="the floorplan check's command line; --def and --chains are added")
    parser.add_argument("--scan-check", required=True, help="the scan bench's command line; --chains, --netlist and --out are added")
    parser.add_argument("--spare-check", required=True, help="the spare list's command line; --def and --out are added")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    used = set(read_used(args.used))
    text = Path(args.def_file).read_text()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {m[0]: (m[1], int(m[2]), int(m[3])) for m in COMPONENT.findall(components)}
    spares = sorted(n for n, (master, _, _) in places.items() if n.startswith("spare_") and master.startswith("SDFH")
                    and n not in used)
    spare = args.spare or (spares[0] if spares else None)
    if spare not in spares:
        sys.exit(f"connect_spare: {spare or 'no spare flop'} is not a spare flop of {args.def_file} off the used list")

    checks = {
        "floorplan check": (shlex.split(args.floorplan_check), ["--def", args.def_file, "--chains", args.chains]),
        "scan bench": (shlex.split(args.scan_check), ["--chains", args.chains, "--netlist", args.netlist,
                                                      "--out", str(out / "scan_original")]),
        "spare list": (shlex.split(args.spare_check), ["--def", args.def_file, "--out", str(out / "spares_original.txt")]),
    }

    # the layout as it is must pass
    for name, (command, inputs) in checks.items():
        result, _ = run_check(command, inputs + ["--used", args.used])
        if result.returncode != 0:
            sys.exit(f"connect_spare: the {name} does not pass {args.def_file}:\n{result.stdout}{result.stderr}")

    # the copies
    chain_text = Path(args.chains).read_text()
    _, header, number, successor, clock = choose_link(read_chains(chain_text), places, spare)
    chain_text, chain = splice_chains(chain_text, header, number, spare, clock)
    copies = {"def": out / "connect_spare.def", "netlist": out / "connect_spare.v", "chains": out / "scan_chains.txt"}
    copies["chains"].write_text(chain_text)
    copies["def"].write_text(splice_def(text, spare, successor))
    copies["netlist"].write_text(splice_netlist(Path(args.netlist).read_text(), spare, successor))
    print(f"connect_spare: {spare} put into chain {chain} ahead of {successor}, with its clock and scan enable "
          f"({len(used)} {'spare' if len(used) == 1 else 'spares'} on the used list)")

    inputs = {
        "floorplan check": ["--def", str(copies["def"]), "--chains", str(copies["chains"])],
        "scan bench": ["--chains", str(copies["chains"]), "--netlist", str(copies["netlist"]), "--out", str(out / "scan")],
        "spare list": ["--def", str(copies["def"]), "--out", str(out / "spares.txt")],
    }
    missed = []
    for name, (command, _) in checks.items():
        result, lines = run_check(command, inputs[name] + ["--used", args.used])
        reasons = [line for line in lines + result.stderr.splitlines() if spare in line]
        if result.returncode == 0:
            missed.append(f"the {name} passed {spare} in chain {chain}")
        elif not reasons:
            missed.append(f"the {name} failed, but not on {spare}:\n{result.stdout}{result.stderr}")
        else:
            if name == "scan bench":
                print(reasons[-1])
            print(f"connect_spare: the {name} failed on {spare}, as it should")
    if missed:
        sys.exit("connect_spare: " + "\nconnect_spare: ".join(missed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
