#!/usr/bin/env python3
"""Take the spare group that serves the farthest cell out of a DEF, with its tie nets, and expect the spare list's
reach check to fail with a reach above its limit. A group inside the grid leaves the reach at its pitch, so the
group at the farthest cell is the one that shows the check working. Where a neighbour still serves that cell within
the limit, the group that serves the new farthest cell goes too, up to MAX_GROUPS groups."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402

SUMMARY = re.compile(r"^spare list: .*reach ([\d.]+) um \(cell (\S+), group (spare_g\d+)\)")
FAILED_REACH = re.compile(r"^FAIL reach ([\d.]+) um above the ([\d.]+) um limit")
MAX_GROUPS = 4


def without(text, section, keep):
    """The DEF text with the statements of one section that keep() refuses left out, and its count set."""
    match = re.search(r"^" + section + r"\s+(\d+)\s*;(.*?)^END\s+" + section, text, re.S | re.M)
    if not match:
        sys.exit(f"drop_spare_group: no {section} section")
    statements = [s for s in match.group(2).split(";") if s.strip()]
    kept = [keep(s) for s in statements]
    kept = [s for s in kept if s is not None]
    body = ";".join(kept) + ";\n"
    return (text[:match.start()] + f"{section} {len(kept)} ;" + body + text[match.start(2) + len(match.group(2)):],
            len(statements) - len(kept))


def drop_group(text, group, source):
    """The DEF text without the group's cells, its tie nets and its pins on other nets."""
    prefix = group + "_"

    def component(statement):
        name = re.match(r"\s*-\s+(\S+)", statement)
        return None if name and name.group(1).startswith(prefix) else statement

    def net(statement):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name and name.group(1).startswith(prefix):
            return None
        return re.sub(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*", "", statement)

    text, cells = without(text, "COMPONENTS", component)
    text, _ = without(text, "NETS", net)
    if not cells:
        sys.exit(f"drop_spare_group: no cells of {group} in {source}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with spare groups that passes the check")
    parser.add_argument("--out", required=True, help="where the DEF without the group is written")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the spare list's command line, without --def")
    args = parser.parse_args()

    result, _ = run_check(args.check, ["--def", args.def_file])
    summary = [SUMMARY.match(line) for line in result.stdout.splitlines() if SUMMARY.match(line)]
    if result.returncode != 0 or not summary:
        sys.exit(f"drop_spare_group: the check does not pass {args.def_file}:\n{result.stdout}{result.stderr}")
    text = Path(args.def_file).read_text()
    taken = []
    for _ in range(MAX_GROUPS):
        reach, cell, group = summary[0].groups()
        text = drop_group(text, group, args.def_file)
        taken.append(group)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"drop_spare_group: {group} serves {cell} at {reach} um; taken out")
        result, lines = run_check(args.check, ["--def", args.out])
        if result.returncode != 0:
            break
        summary = [SUMMARY.match(line) for line in result.stdout.splitlines() if SUMMARY.match(line)]
        if not summary:
            sys.exit("drop_spare_group: the check passed without a summary line")
    else:
        sys.exit(f"drop_spare_group: the check passed the layout without {', '.join(taken)}")
    failed = [FAILED_REACH.match(line) for line in lines if FAILED_REACH.match(line)]
    if not failed:
        sys.exit("drop_spare_group: the check failed, but not on the reach")
    reach, limit = (float(value) for value in failed[0].groups())
    if reach <= limit:
        sys.exit(f"drop_spare_group: the reported reach {reach:.2f} um is not above the {limit:g} um limit")
    print(f"drop_spare_group: the check failed on a reach of {reach:.2f} um without {', '.join(taken)}, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
