#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODULE = "rtl/top_writer.sv"
LINE = re.compile(r"^(\s*assign burst_end = )(.*);\s*$")
EXPECTED = "rec_last || page_beat[2:0] == 3'b111"

# each takes the place of the burst-end expression
# The count term added beside the line end (burst_count == 4'd15) is left out: a burst meets a
# line end within eight beats and both counts restart on a ring packet, so it changes nothing.
MUTANTS = [
    ("line_of_four", "rec_last || page_beat[1:0] == 2'b11"),
    ("line_of_sixteen", "rec_last || page_beat[3:0] == 4'b1111"),
    ("upper_bits", "rec_last || page_beat[3:1] == 3'b111"),
    ("end_at_six", "rec_last || page_beat[2:0] == 3'b110"),
    ("end_at_three", "rec_last || page_beat[2:0] == 3'b011"),
    ("line_not_equal", "rec_last || page_beat[2:0] != 3'b111"),
    ("and_for_or", "rec_last && page_beat[2:0] == 3'b111"),
    ("record_end_dropped", "page_beat[2:0] == 3'b111"),
    ("line_end_dropped", "rec_last"),
    ("record_end_inverted", "!rec_last || page_beat[2:0] == 3'b111"),
    ("count_of_eight", "rec_last || burst_count == 4'd7"),
    ("count_of_sixteen", "rec_last || burst_count == 4'd15"),
    ("release_1_1", "rec_last || burst_count == 4'd15 || page_beat == 8'hff"),
]

PASS = "BENCH PASS"
FAIL = "BENCH FAIL"


class Unbuilt(Exception):
    pass


def copy_source(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in ("rtl", "tb", "model"):
        shutil.copytree(source / name, target / name)
    shutil.copy(source / "design.json", target / "design.json")


# the copy's file list names the copy itself, so each entry is moved to the mutant's folder
def file_list(source, target):
    source = source.resolve()
    lines = []
    for text in (source / "tb" / "files.f").read_text().splitlines():
        if not text.strip() or text.strip().startswith("//"):
            continue
        path = Path(text.strip())
        if not path.is_absolute():
            path = path.resolve()
        try:
            path = target.resolve() / path.relative_to(source)
        except ValueError:
            pass
        if not path.is_file():
            raise Unbuilt(f"file list entry {text.strip()} not found as {path}")
        lines.append(str(path))
    listed = target / "mutant_files.f"
    listed.write_text("\n".join(lines) + "\n")
    return listed


def mutate(target, expression):
    module = target / MODULE
    lines = module.read_text().splitlines(keepends=True)
    found = [index for index, text in enumerate(lines) if LINE.match(text)]
    if len(found) != 1:
        raise Unbuilt(f"{len(found)} burst-end lines in {module}")
    match = LINE.match(lines[found[0]])
    if match.group(2).strip() != EXPECTED:
        raise Unbuilt(f"the burst-end line reads '{match.group(2).strip()}', not '{EXPECTED}'")
    if expression is not None:
        lines[found[0]] = f"{match.group(1)}{expression};\n"
        module.write_text("".join(lines))


def simulate(args, listed, top, run, period, log):
    command = shlex.split(args.simulator.format(files=listed, top=top)) + shlex.split(run) + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {args.timeout} s: {' '.join(command)}\n")
        return "error", f"time-out after {args.timeout} s"
    except OSError as error:
        return "error", str(error)
    log.write_text(" ".join(command) + "\n" + result.stdout)
    lines = result.stdout.splitlines()
    failures = [text for text in lines if text.startswith(FAIL)]
    verdicts = [text for text in lines if text.startswith(PASS) or text.startswith(FAIL)]
    if failures:
        return "fail", failures[0]
    if verdicts and verdicts[-1] == PASS and result.returncode == 0:
        return "pass", ""
    tail = lines[-1] if lines else "no output"
    return "error", f"exit {result.returncode} with no verdict, last line '{tail}'"


def judge(args, name, expression, top, runs, period):
    target = Path(args.build) / name
    try:
        copy_source(Path(args.source), target)
        mutate(target, expression)
        listed = file_list(Path(args.source), target)
    except (OSError, Unbuilt) as error:
        return name, "error", [], f"cannot build: {error}"
    outcomes = []
    for run in runs:
        label = run.replace("+", "").replace(" ", ",")
        verdict, detail = simulate(args, listed, top, run, period, target / f"{label.replace('=', '_')}.log")
        outcomes.append((label, verdict, detail))
    errors = [(label, detail) for label, verdict, detail in outcomes if verdict == "error"]
    caught = [(label, detail) for label, verdict, detail in outcomes if verdict == "fail"]
    if errors:
        return name, "error", caught, f"cannot run {errors[0][0]}: {errors[0][1]}"
    if expression is None:
        return name, "fail" if caught else "pass", caught, ""
    return name, "caught" if caught else "survived", caught, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/eco/src", help="the patched copy of the sources")
    parser.add_argument("--build", default="build/eco/mutants", help="scratch folder")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a bench run (default every run in the copy's design.json)")
    parser.add_argument("--jobs", type=int, default=1, help="mutants simulated at once, at most 4")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_COMMAND"),
                        help="command with {files} and {top}; default $SIMULATE_COMMAND")
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL eco_mutants: cannot run: no simulator command (--simulator or SIMULATE_COMMAND)")
        return 1
    try:
        design = json.loads((Path(args.source) / "design.json").read_text())
        top = design["bench"]["top"]
        runs = args.run or design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL eco_mutants: cannot run: {Path(args.source) / 'design.json'}: {error}")
        return 1
    if not runs:
        print("FAIL eco_mutants: cannot run: no bench runs")
        return 1
    print(f"read {Path(args.source) / 'design.json'}: bench {top}, {len(runs)} runs, period {period} ns")

    # every run passes with no mutant before any mutant is judged
    name, verdict, caught, detail = judge(args, "unchanged", None, top, runs, period)
    if verdict != "pass":
        reason = detail or f"{caught[0][0]} fails: {caught[0][1]}"
        print(f"FAIL eco_mutants: the unchanged copy does not pass every run: {reason}")
        return 1
    print(f"unchanged: every one of {len(runs)} runs passes")

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = list(pool.map(lambda mutant: judge(args, mutant[0], mutant[1], top, runs, period), MUTANTS))

    bad = 0
    for (name, expression), (_, verdict, caught, detail) in zip(MUTANTS, results):
        if verdict == "caught":
            print(f"caught    {name:20} {expression:55} by {len(caught)} of {len(runs)} runs, "
                  f"first {caught[0][0]}: {caught[0][1]}")
        elif verdict == "survived":
            bad += 1
            print(f"SURVIVED  {name:20} {expression:55} every run passes")
        else:
            bad += 1
            print(f"NOT RUN   {name:20} {expression:55} {detail}")
    print(f"{'FAIL' if bad else 'PASS'} eco_mutants: {len(MUTANTS) - bad} of {len(MUTANTS)} mutants caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
