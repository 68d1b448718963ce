#!/usr/bin/env python3
"""Name patterns of the synchronizer instances and of the registers with asynchronous controls.

Their flops stay out of the scan chains: a synchronizer must not shift, and the kit has no scan flop
with an asynchronous set or clear."""

import argparse
import re
import sys
from pathlib import Path


def statement(text, start):
    """The statement that begins at text[start:]: up to its matching end, or its semicolon."""
    depth = 0
    for token in re.finditer(r"\b(?:begin|end)\b|;", text[start:]):
        if token.group() == "begin":
            depth += 1
        elif token.group() == "end":
            depth -= 1
        if depth == 0:
            return text[start:start + token.end()]
    return text[start:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modules", nargs="+", default=["ssc_sync", "ssc_reset_sync"])
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    bodies = {}
    for source in args.sources:
        text = Path(source).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)

    # registers of an always_ff block with a second edge in its event list
    asynchronous = {}
    header = re.compile(r"\balways_ff\s*@\s*\(\s*(?:pos|neg)edge\s+\w+\s+or\s+(?:pos|neg)edge\s+\w+\s*\)")
    for module, body in bodies.items():
        if module in args.modules:
            continue
        for block in header.finditer(body):
            for name in re.findall(r"(\w+)\s*<=", statement(body, block.end())):
                asynchronous.setdefault(module, []).append(name)

    def instances(names):
        return re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                          r"(\w+)\s*(\[[^\]]*\])?\s*\(")

    patterns = []
    wrappers = instances(args.modules)
    holders = instances(list(asynchronous)) if asynchronous else None
    for module, body in bodies.items():
        if module in args.modules:
            continue
        found = [(name, array, ["*"]) for _, name, array in wrappers.findall(body)]
        if holders:
            found += [(name, array, [f"{register}$*" for register in asynchronous[kind]])
                      for kind, name, array in holders.findall(body)]
        for name, array, tails in found:
            name = name + (r"\[*\]" if array else "")
            for tail in tails:
                pattern = f"{name}.{tail}" if module == args.top else f"*.{name}.{tail}"
                if pattern not in patterns:
                    patterns.append(pattern)
    if not patterns:
        sys.exit(f"synchronizers: no instance of {', '.join(args.modules)} in the sources")
    Path(args.output).write_text("\n".join(patterns) + "\n")
    print(f"synchronizers: {len(patterns)} instance patterns: {' '.join(patterns)}")


if __name__ == "__main__":
    main()
