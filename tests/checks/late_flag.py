#!/usr/bin/env python3
"""Copy a patched design with STATUS.level_ready set one edge after the update, and expect the bench to fail
on that copy in the run that reads the flag in the edge after an update, and to pass on the design itself."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SET = re.compile(r"(\n)(\s*)(end else if \()level_update(\) begin\n\s*level_ready <= 1'b1;)")
DELAY = """
  // set one edge late, for the bench to catch
  logic level_update_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_update_late <= 1'b0;
    end else begin
      level_update_late <= level_update;
    end
  end
"""


def late_copy(design_path, out):
    """The design's RTL and bench in out/src, with the flag set late; returns the copy's design JSON."""
    design = json.loads(design_path.read_text())
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)

    def moved(path):
        try:
            target = source / Path(path).relative_to(design_path.parent)
        except ValueError:
            target = source / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    registers = [Path(path) for path in design["files"] if Path(path).name == "ssc_registers.sv"]
    if len(registers) != 1:
        sys.exit(f"late_flag: {design_path} names no single ssc_registers.sv")
    text, count = SET.subn(r"\1\2\3level_update_late\4", registers[0].read_text())
    if count != 1:
        sys.exit(f"late_flag: the set of level_ready was not found in {registers[0]}")
    text, count = re.subn(r"(\n\s*logic\s+level_ready;\n)", lambda match: match.group(1) + DELAY, text)
    if count != 1:
        sys.exit(f"late_flag: {registers[0]} declares no single level_ready")
    registers[0].write_text(text)
    copy_path = out / "design.json"
    copy_path.write_text(json.dumps(design, indent=2) + "\n")
    return copy_path


def bench(config, out, threads):
    """Run the design and bench checks; returns the bench's failed items by name with their text, or exits if it
    could not run."""
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", str(config), "--only", "design,bench", "-j", str(threads), "--out", str(out)],
                       stdout=handle, stderr=subprocess.STDOUT, check=False)
    try:
        checks = json.loads((out / "report.json").read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"late_flag: no report of {config} ({error}); see {log}")
    if checks.get("design", {}).get("status") != "pass":
        sys.exit(f"late_flag: the design check did not pass on {config}; see {log}")
    if "bench" not in checks or not checks["bench"].get("items"):
        sys.exit(f"late_flag: the bench did not run on {config}; see {log}")
    return {item["name"]: item.get("text", "") for item in checks["bench"]["items"] if item["status"] != "pass"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the patched design")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copy and the runs")
    parser.add_argument("--run", default="saturation", help="the run that must fail on the copy")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # the same configuration, with the late copy's design JSON
    text = args.config.read_text()
    found = re.search(r'^design = "([^"]+)"$', text, flags=re.M)
    if not found:
        sys.exit(f"late_flag: {args.config} names no design")
    args.out.mkdir(parents=True, exist_ok=True)
    copy_path = late_copy(Path(found.group(1)), args.out)
    late_config = args.out / "late.toml"
    late_config.write_text(text.replace(found.group(0), f'design = "{copy_path}"'))

    failed = bench(args.config, args.out / "design", args.threads)
    if failed:
        sys.exit(f"late_flag: the bench fails on the design itself: {', '.join(failed)}")
    print(f"late_flag: {args.config} passes the bench")
    failed = bench(late_config, args.out / "late", args.threads)
    text = failed.get(f"run/test={args.run}")
    if text is None:
        sys.exit(f"late_flag: the {args.run} run passed with level_ready set one edge late")
    if "APB read of 0x008" not in text:
        sys.exit(f"late_flag: the {args.run} run failed, but not on a read of STATUS: {text}")
    print(f"late_flag: with level_ready set one edge late the bench fails, as it should: {', '.join(failed)}")
    print(f"late_flag: {text}")


if __name__ == "__main__":
    main()
