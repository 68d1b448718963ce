#!/usr/bin/env python3
"""Hold a derived bench to the locked bench with the releases' bench patches applied, apart from the DUT's
module name and the case folder."""

import argparse
import difflib
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bad_input import run_check  # noqa: E402

DUT = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+dut\s*\()", re.M)
FOLDER = re.compile(r'^(\s*folder\s*=\s*\{")([^"]*)(",\s*test\};)', re.M)

def reference(bench, cases, patches, work):
    """The locked bench with the patches applied whole, beside a copy of the locked cases that they also
    change, as the releases' patched copies are made."""
    if work.exists():
        shutil.rmtree(work)
    target = work / "tb" / bench.name
    target.parent.mkdir(parents=True)
    shutil.copyfile(bench, target)
    shutil.copytree(cases, work / "tests" / "cases")
    relative = f"tb/{bench.name}"
    for patch in patches:
        if f"+++ b/{relative}" not in patch.read_text():
            sys.exit(f"bench_copy: {patch} holds no hunk for {relative}")
        with open(patch) as source:
            result = subprocess.run(["patch", "-d", str(work), "-p1", "--forward", "--no-backup-if-mismatch",
                                     "--reject-file=-", "-s"], stdin=source, capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"bench_copy: {patch} does not apply to the locked bench and cases\n{result.stdout}{result.stderr}")
    return target.read_text()


def substitute(text, top, cases):
    for pattern, what in ((DUT, "instance dut"), (FOLDER, "case folder")):
        count = len(pattern.findall(text))
        if count != 1:
            sys.exit(f"bench_copy: the reference holds {count} lines of the {what}, not one")
    text = DUT.sub(lambda match: match[1] + top + match[3], text)
    return FOLDER.sub(lambda match: match[1] + cases.rstrip("/") + "/" + match[3], text)


def differences(copy, expected, copy_name):
    found = []
    have, want = copy.splitlines(), expected.splitlines()
    matcher = difflib.SequenceMatcher(None, want, have, autojunk=False)
    for tag, first, last, other_first, other_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        found.append(f"FAIL {copy_name} line {other_first + 1}: {tag} against the patched bench line {first + 1}")
        found += [f"     - {line}" for line in want[first:last][:5]]
        found += [f"     + {line}" for line in have[other_first:other_last][:5]]
    if not found and copy != expected:
        found.append(f"FAIL {copy_name}: line ends differ from the patched bench")
    return found


def change(text):
    # a relaxed gain apply bound, neither the name nor the folder
    changed, count = re.subn(r"if \(index > 16\)", "if (index > 32)", text)
    if count != 1:
        sys.exit("bench_copy: the gain apply bound was not found once in the copy")
    return changed, changed[:changed.index("if (index > 32)")].count("\n") + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True, help="the locked bench")
    parser.add_argument("--locked-cases", type=Path, default=Path("tests/cases"), help="the locked cases")
    parser.add_argument("--patch", type=Path, action="append", required=True, help="a bench patch, in release order")
    parser.add_argument("--top", required=True, help="module name of the derived DUT")
    parser.add_argument("--cases", required=True, help="case folder of the derived bench")
    parser.add_argument("--work", type=Path, required=True, help="folder for the patched reference")
    parser.add_argument("--copy", type=Path, required=True, help="the derived bench")
    parser.add_argument("--changed", type=Path, help="write a changed copy here, and expect the check to fail on it")
    args = parser.parse_args()

    expected = substitute(reference(args.bench, args.locked_cases, args.patch, args.work), args.top, args.cases)
    (args.work / "expected.sv").write_text(expected)
    if not args.copy.is_file():
        sys.exit(f"bench_copy: no bench at {args.copy}")
    copy = args.copy.read_text()

    if args.changed:
        if differences(copy, expected, args.copy):
            sys.exit(f"bench_copy: {args.copy} fails already, so a changed copy shows nothing")
        args.changed.parent.mkdir(parents=True, exist_ok=True)
        changed, line = change(copy)
        args.changed.write_text(changed)
        check = [sys.executable, __file__, "--bench", str(args.bench), "--locked-cases", str(args.locked_cases),
                 "--top", args.top, "--cases", args.cases, "--work", str(args.work)] + [item for patch in args.patch for item in ("--patch", str(patch))]
        result, lines = run_check(check, ["--copy", str(args.changed)])
        if result.returncode == 0:
            sys.exit(f"bench_copy: the check passed the changed copy {args.changed}")
        if len(lines) != 1 or f"line {line}:" not in lines[0] or "index > 32" not in result.stdout:
            sys.exit("bench_copy: the check failed the changed copy, but not on the changed line alone")
        print("bench_copy: the copy with the gain apply bound relaxed fails, as it should")
        return 0

    found = differences(copy, expected, args.copy)
    substituted = f"module {args.top} and folder {args.cases.rstrip('/')}/"
    if found:
        print("\n".join(found))
        print(f"bench_copy: {args.copy} is not the patched bench with {substituted}")
        return 1
    print(f"bench_copy: {args.copy} is the patched bench with {substituted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
