#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MASTER = "rtl/top_axi_master.sv"

# release 1.5's changed lines in the AXI master, as eco/bursts16_rtl.patch leaves them
QUEUE_BITS = "localparam int QUEUE_BITS = $clog2(FIFO_BURSTS) + 1;"
COUNT = "logic [COUNT_BITS-1:0] outstanding;"
QUEUE = "logic [3:0]            burst_len [FIFO_BURSTS];"
TAKE = ("assign hdr_take = hdr_valid && outstanding < COUNT_BITS'(MAX_OUTSTANDING) && "
        "(!address_valid || axi_awready);")
UPDATE = "outstanding <= outstanding + COUNT_BITS'(hdr_take) - COUNT_BITS'(response_fire);"
QUEUE_WRITE = "burst_len[queue_write[QUEUE_BITS-2:0]] <= hdr_len;"
QUEUE_READ = "assign fetch_length = burst_len[queue_read[QUEUE_BITS-2:0]];"


def take_with(limit="COUNT_BITS'(MAX_OUTSTANDING)", count="outstanding"):
    return f"assign hdr_take = hdr_valid && {count} < {limit} && (!address_valid || axi_awready);"


# the count's fifth bit stuck, as every reader of the register sees it
def stuck(value):
    return [
        (COUNT, [COUNT, "logic [COUNT_BITS-1:0] outstanding_seen;",
                 f"assign outstanding_seen = {{1'b{value}, outstanding[COUNT_BITS-2:0]}};"]),
        (TAKE, [take_with(count="outstanding_seen")]),
        (UPDATE, ["outstanding <= outstanding_seen + COUNT_BITS'(hdr_take) - COUNT_BITS'(response_fire);"]),
    ]


# each is a list of (line, replacement lines) in the AXI master; every line must stand there once
MUTANTS = [
    ("limit_15", "outstanding < 15", [(TAKE, [take_with("COUNT_BITS'(15)")])]),
    ("limit_17", "outstanding < 17", [(TAKE, [take_with("COUNT_BITS'(17)")])]),
    ("count_bit4_stuck_0", "the count's fifth bit read as 0", stuck(0)),
    ("count_bit4_stuck_1", "the count's fifth bit read as 1", stuck(1)),
    ("count_four_bits", "the fifth bit never toggles, the count kept at four bits",
     [(UPDATE, ["outstanding[COUNT_BITS-2:0] <= outstanding[COUNT_BITS-2:0] + 4'(hdr_take) - 4'(response_fire);"])]),
    ("queue_pointers_by_limit", "the queue's pointers sized by the limit, its array by FIFO_BURSTS",
     [(QUEUE_BITS, ["localparam int QUEUE_BITS = $clog2(MAX_OUTSTANDING) + 1;"])]),
    ("queue_by_limit", "the queue's array and pointers sized by the limit",
     [(QUEUE_BITS, ["localparam int QUEUE_BITS = $clog2(MAX_OUTSTANDING) + 1;"]),
      (QUEUE, ["logic [3:0]            burst_len [MAX_OUTSTANDING];"])]),
    # added beside the changed lines: only the axi run's queue fill reaches 8 entries, where it looks empty
    ("queue_without_wrap_bit", "the queue's pointers without the bit that tells 8 entries from none",
     [(QUEUE_BITS, ["localparam int QUEUE_BITS = $clog2(FIFO_BURSTS);"]),
      (QUEUE_WRITE, ["burst_len[queue_write] <= hdr_len;"]),
      (QUEUE_READ, ["assign fetch_length = burst_len[queue_read];"])]),
]

# No run can catch this one: the queue holds only bursts whose header is taken and whose last beat is not
# fetched, each of them a header that the FIFO has not freed, since it frees one only once its burst is complete on AXI,
# and the FIFO has 8 header slots. With at most 8 entries live, 16 entries and five-bit pointers give each the same
# length, and the same empty test, as 8 entries and four-bit pointers, and a fabric reset clears both pointers.
EQUIVALENT = {
    "queue_by_limit": "behaviourally equivalent: the FIFO's 8 header slots hold the queue to 8 live entries, "
                      "so no run can tell 16 entries from 8",
}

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


# every changed line is checked, also for the unchanged copy, so that a changed patch stops the script
def mutate(target, edits):
    module = target / MASTER
    lines = module.read_text().splitlines(keepends=True)
    for line in (QUEUE_BITS, COUNT, QUEUE, TAKE, UPDATE, QUEUE_WRITE, QUEUE_READ):
        found = [index for index, text in enumerate(lines) if text.strip() == line]
        if len(found) != 1:
            raise Unbuilt(f"{len(found)} lines '{line}' in {module}")
    for line, replacement in edits:
        index = next(index for index, text in enumerate(lines) if text.strip() == line)
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index:index + 1] = [f"{indent}{text}\n" for text in replacement]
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


def judge(args, name, edits, top, runs, period):
    target = Path(args.build) / name
    try:
        copy_source(Path(args.source), target)
        mutate(target, edits)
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
    if not edits:
        return name, "fail" if caught else "pass", caught, ""
    return name, "caught" if caught else "survived", caught, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/1150/top_src", help="the patched copy of the sources")
    parser.add_argument("--build", default="build/1150/eco/mutants", help="scratch folder")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a bench run (default every run in the copy's design.json)")
    parser.add_argument("--only", action="append", default=[], help="a mutant's name (default every mutant)")
    parser.add_argument("--jobs", type=int, default=1, help="mutants simulated at once, at most 8")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_COMMAND"),
                        help="command with {files} and {top}; default $SIMULATE_COMMAND")
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL grade_eco_mutants: cannot run: no simulator command (--simulator or SIMULATE_COMMAND)")
        return 1
    try:
        design = json.loads((Path(args.source) / "design.json").read_text())
        top = design["bench"]["top"]
        runs = args.run or design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL grade_eco_mutants: cannot run: {Path(args.source) / 'design.json'}: {error}")
        return 1
    if not runs:
        print("FAIL grade_eco_mutants: cannot run: no bench runs")
        return 1
    mutants = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    unknown = sorted(set(args.only) - {mutant[0] for mutant in MUTANTS})
    if unknown:
        print(f"FAIL grade_eco_mutants: cannot run: no mutant {', '.join(unknown)}")
        return 1
    print(f"read {Path(args.source) / 'design.json'}: bench {top}, {len(runs)} runs, period {period} ns")

    # every run passes with no mutant before any mutant is judged
    name, verdict, caught, detail = judge(args, "unchanged", [], top, runs, period)
    if verdict != "pass":
        reason = detail or f"{caught[0][0]} fails: {caught[0][1]}"
        print(f"FAIL grade_eco_mutants: the unchanged copy does not pass every run: {reason}")
        return 1
    print(f"unchanged: every one of {len(runs)} runs passes")

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 8))) as pool:
        results = list(pool.map(lambda mutant: judge(args, mutant[0], mutant[2], top, runs, period), mutants))

    survivors = []
    unrun = []
    for (name, description, _), (_, verdict, caught, detail) in zip(mutants, results):
        if verdict == "caught":
            print(f"caught    {name:24} {description:68} by {len(caught)} of {len(runs)} runs "
                  f"({', '.join(label for label, _ in caught)}), first {caught[0][0]}: {caught[0][1]}")
        elif verdict == "survived":
            survivors.append(name)
            note = f" ({EQUIVALENT[name]})" if name in EQUIVALENT else ""
            print(f"SURVIVED  {name:24} {description:68} every run passes{note}")
        else:
            unrun.append(name)
            print(f"NOT RUN   {name:24} {description:68} {detail}")
    bad = len(survivors) + len(unrun)
    verdict = f"{'FAIL' if bad else 'PASS'} grade_eco_mutants: {len(mutants) - bad} of {len(mutants)} mutants caught"
    equivalent = [name for name in survivors if name in EQUIVALENT]
    others = [name for name in survivors if name not in EQUIVALENT]
    if others:
        verdict += f"; survivors that need a better test: {', '.join(others)}"
    if equivalent:
        verdict += (f"; survivors that no run can catch, left for a decision on how to list them: "
                    + "; ".join(f"{name}, {EQUIVALENT[name]}" for name in equivalent))
    if unrun:
        verdict += f"; not run: {', '.join(unrun)}"
    print(verdict)
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
