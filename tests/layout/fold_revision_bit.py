#!/usr/bin/env python3
"""Fold one revision bit of a routed DEF as synthesis would if it did not keep the revision module,
and expect the revision check to fail on that bit.

The fold is the one that a cone copy makes: the read gate's A pin is driven by a new tie cell of its
own, of the same value, and the bit's tie pair, which then drives nothing, is swept. The new tie
takes the place of the pair's driving tie. The read value is unchanged, so equivalence cannot see it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from bad_input import run_check  # noqa: E402
from netlist import Def  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF that passes the check")
    parser.add_argument("--out", required=True, help="where the DEF with the folded bit is written")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, without --def")
    args = parser.parse_args()

    layout = Def(args.def_file)
    prefix = escaped(f"u_registers.u_revision.g_bit[{args.bit}]")
    pair = {f"{prefix}.u_high": "H", f"{prefix}.u_low": "L"}
    read = f"{prefix}.u_read"
    missing = [name for name in list(pair) + [read] if name not in layout.components]
    if missing:
        sys.exit(f"fold_revision_bit: {', '.join(missing)} not in {args.def_file}")
    value_net = layout.pin_nets.get((read, "A"))
    driving = [name for name, pin in pair.items() if layout.pin_nets.get((name, pin)) == value_net]
    if value_net is None or len(driving) != 1:
        sys.exit(f"fold_revision_bit: the read gate of bit {args.bit} is not driven by one tie of its pair")
    tie = driving[0]
    twin = next(name for name in pair if name != tie)
    twin_net = layout.pin_nets.get((twin, pair[twin]))
    folded = f"u_registers.folded_tie_{args.bit}"

    text = Path(args.def_file).read_text()

    # the pair swept, a tie of the bit's own in the driving tie's place
    placement = re.search(r"^(\s*)-\s+" + re.escape(tie) + r"\s+(\S+)\s+(\+.*?;)\s*$", text, re.M)
    master, place = placement.group(2), placement.group(3)
    for name in pair:
        text, count = re.subn(r"^\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+.*?;\s*\n", "", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"fold_revision_bit: component {name} not found in the text of {args.def_file}")
    end = text.index("END COMPONENTS")
    text = text[:end] + f"{placement.group(1)}- {folded} {master} {place}\n" + text[end:]
    text = re.sub(r"^COMPONENTS\s+(\d+)\s*;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)

    # the read gate's net moves to the new tie; the twin's own net goes with its cell
    connection = re.compile(r"\(\s*" + re.escape(tie) + r"\s+" + pair[tie] + r"\s*\)")
    text, count = connection.subn(f"( {folded} {pair[tie]} )", text, count=1)
    if count != 1:
        sys.exit(f"fold_revision_bit: no connection of {tie} in the nets of {args.def_file}")
    if twin_net is not None:
        text, count = re.subn(r"^\s*-\s+" + re.escape(twin_net) + r"\s+\(\s*" + re.escape(twin) + r"\s+\w+\s*\)[^;]*;\s*\n",
                              "", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"fold_revision_bit: the twin's net {twin_net} is not a net of its pin alone")
        text = re.sub(r"^NETS\s+(\d+)\s*;", lambda m: f"NETS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)

    result, lines = run_check(args.check, ["--def", args.out])
    if result.returncode == 0:
        sys.exit(f"fold_revision_bit: the check passed bit {args.bit} folded to {folded}")
    if not any(line.startswith(f"FAIL bit {args.bit}:") and folded in line for line in lines):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit(f"fold_revision_bit: the check failed, but not on bit {args.bit}'s tie of its own")
    print(f"fold_revision_bit: the check failed on bit {args.bit} folded to {folded}, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
