#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL grade_sources: {message}", file=sys.stderr)
    sys.exit(1)


def grade_period_ns(grade):
    text = Path("constraints/vsb_grade.tcl").read_text()
    match = re.search(r"^set core_periods \{([^}]*)\}", text, re.MULTILINE)
    if not match:
        fail("constraints/vsb_grade.tcl: no core_periods line")
    words = match.group(1).split()
    periods = dict(zip(words[0::2], words[1::2]))
    if grade not in periods:
        fail(f"grade {grade} is not in constraints/vsb_grade.tcl ({', '.join(periods)})")
    return int(periods[grade]) / 1000.0


def rewrite_design(path, copy, period_ns, runs):
    design = json.loads(path.read_text())
    prefix = f"{copy}/"

    def moved(name):
        if re.match(r"(rtl|tb|model)/", name):
            return prefix + name
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if "model" in design:
        design["model"] = moved(design["model"])
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        fail(f"{path}: no single core_clk clock")
    core[0]["period_ns"] = period_ns
    core[0]["target_ns"] = period_ns
    plusargs = design["bench"]["plusargs"]
    for run in runs:
        if run in plusargs:
            fail(f"{path}: {run} is already a bench run")
        plusargs.append(run)
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--run", action="append", default=[], help="plusargs of an added bench run")
    args = parser.parse_args()

    period_ns = grade_period_ns(args.grade)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb", "model", "designs"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", "-d", str(out), "-p1"],
                                    stdin=stream)
        if result.returncode != 0:
            fail(f"{patch} does not apply")

    rewrite_design(out / "design.json", out, period_ns, args.run)
    rewrite_design(out / "designs" / "vsb_tile.json", out, period_ns, args.run)
    files = out / "tb" / "files.f"
    files.write_text(re.sub(r"^(rtl|tb|model)/", f"{out}/\\1/", files.read_text(), flags=re.MULTILINE))
    print(f"grade {args.grade}: {out}, core period {period_ns} ns, {len(args.patch)} patches, "
          f"{len(args.run)} added runs")


if __name__ == "__main__":
    main()
