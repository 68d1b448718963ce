#!/usr/bin/env python3
"""Move one revision bit of a routed DEF to its twin tie in metal alone, on a copy: the bit's value
net leaves the output of its tie and joins the twin's, and loses its wiring, so that the ECO route
can wire it again. No cell is added, moved or removed."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def  # noqa: E402

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_entry(lines, name):
    """First and last line index of a net's entry in the NETS section."""
    inside = False
    for index, line in enumerate(lines):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.strip().startswith("- ") and line.split()[1] == name:
            last = index
            while not lines[last].rstrip().endswith(";"):
                last += 1
            return index, last
    sys.exit(f"revision_trial: net {name} is not in the NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--out", required=True, help="the changed copy, its value net without wiring")
    parser.add_argument("--nets", required=True, help="the net to route, as the DEF names it")
    args = parser.parse_args()

    layout = Def(args.def_file)
    prefix = escaped(f"u_registers.u_revision.g_bit[{args.bit}]")
    outputs = {f"{prefix}.u_high": "H", f"{prefix}.u_low": "L"}
    read = f"{prefix}.u_read"
    for name in list(outputs) + [read]:
        if name not in layout.components:
            sys.exit(f"revision_trial: {name} is not in {args.def_file}")
    value_net = layout.pin_nets.get((read, "A"))
    driving = [name for name, pin in outputs.items() if layout.pin_nets.get((name, pin)) == value_net]
    if value_net is None or len(driving) != 1 or len(layout.nets[value_net]) != 2:
        sys.exit(f"revision_trial: bit {args.bit}'s value net does not join one tie to the read gate alone")
    tie = driving[0]
    twin = next(name for name in outputs if name != tie)
    twin_net = layout.pin_nets.get((twin, outputs[twin]))
    if twin_net is not None and len(layout.nets[twin_net]) > 1:
        sys.exit(f"revision_trial: the twin {twin} is not open")

    lines = Path(args.def_file).read_text().splitlines(keepends=True)

    # the value net on the twin's output, without wiring
    first, last = net_entry(lines, value_net)
    entry = []
    for line in lines[first:last + 1]:
        if line.strip().startswith(WIRING):
            break
        entry.append(line)
    old = f"( {tie} {outputs[tie]} )"
    new = f"( {twin} {outputs[twin]} )"
    if sum(line.count(old) for line in entry) != 1:
        sys.exit(f"revision_trial: {old} is not written once in the entry of {value_net}")
    entry = [line.replace(old, new) for line in entry]
    entry[-1] = entry[-1].rstrip().rstrip(";").rstrip() + " ;\n"
    lines[first:last + 1] = entry

    # The twin's net of its pin alone takes the tie's output in exchange, or a new net of that pin
    # alone is made, so that no cell is left without a connection.
    if twin_net is not None:
        first, last = net_entry(lines, twin_net)
        if sum(line.count(new) for line in lines[first:last + 1]) != 1:
            sys.exit(f"revision_trial: {new} is not written once in the entry of {twin_net}")
        lines[first:last + 1] = [line.replace(new, old) for line in lines[first:last + 1]]
    else:
        twin_net = f"{tie}_open"
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
        lines.insert(end, f"    - {twin_net} {old} + USE SIGNAL ;\n")
        header = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        lines[header] = re.sub(r"\d+", lambda m: str(int(m.group(0)) + 1), lines[header], count=1)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    Path(args.nets).write_text(value_net + "\n")
    value = "1" if twin.endswith("u_high") else "0"
    print(f"revision_trial: bit {args.bit} moved from {tie.replace(chr(92), '')} to {twin.replace(chr(92), '')} "
          f"(value {value}) on net {value_net.replace(chr(92), '')}, its wiring taken off; "
          f"the tie's output now on net {twin_net.replace(chr(92), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
