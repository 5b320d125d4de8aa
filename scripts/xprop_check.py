#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HARNESS = "tb/xprop/vsb_xprop_tb.sv"
HARNESS_TOP = "vsb_xprop_tb"
MACRO_MODELS = [
    "model/macros/vsb_macro_fault_pkg.sv",
    "model/macros/fakeregfile_64x64.sv",
    "model/macros/fakeregfile_128x64.sv",
]
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"
# kit cells that the RTL instantiates, for runs on the RTL
RTL_CELL_MODELS = ["tb/cells/AO22x1_ASAP7_75t_R.sv", "tb/cells/INVx1_ASAP7_75t_R.sv"]
CHECKED = [
    "prim_ready", "mbist_done", "mbist_fail",
    "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
    "status_axi_error", "status_axi_bresp", "axi_awid", "axi_awsize", "axi_awburst", "axi_wstrb",
]

# mbist runs past mbist_done, which rises 2,695 core cycles after the release
RUNS = [("func", [], 256), ("mbist", ["+mbist"], 2800)]

LINE = re.compile(r"^XPROP (\w+) (core|fabric) (\d+) (\d+) ([\d.]+)$")
HEADER = re.compile(r"^XPROP mode (\w+), reset released at ([\d.]+) ns, window (\d+) core cycles$")
END = re.compile(r"^XPROP END (\d+)$")


# Taps and fillers have no pins and no model. A routed netlist holds some 900,000 of them,
# so they are left out of the copy that is simulated.
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def without_physical_cells(netlist, build):
    copy = Path(build) / ("logic_" + Path(netlist).name)
    copy.parent.mkdir(parents=True, exist_ok=True)
    dropped = 0
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
            else:
                target.write(line)
    print(f"read {netlist}: {dropped} tap and filler instances left out of {copy}")
    return str(copy)


def sources(args):
    if args.netlist:
        if not args.cell_models:
            raise FileNotFoundError("--cell-models is needed with --netlist")
        netlists = [without_physical_cells(name, Path(args.build) / f"netlist{index}")
                    for index, name in enumerate(args.netlist)]
        return MACRO_MODELS + [CLOCK_GATE_MODEL, args.cell_models] + netlists + [HARNESS]
    design = json.loads(Path("design.json").read_text())
    return MACRO_MODELS + [CLOCK_GATE_MODEL] + RTL_CELL_MODELS + design["files"] + [HARNESS]


def run(args, files, mode, plusargs, window):
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    command = shlex.split(args.simulator.format(files=file_list, top=HARNESS_TOP))
    command += plusargs + [f"+window={window}"]
    print(f"run ({mode}): {' '.join(command)}")
    log = build / f"{mode}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL xprop {args.label} {mode}: cannot run: time-out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL xprop {args.label} {mode}: cannot run: {error}")
        return 1
    log.write_text(result.stdout)
    print(f"read {log} (exit {result.returncode})")

    seen = {}
    header = None
    end = None
    for text in result.stdout.splitlines():
        if not text.startswith("XPROP"):
            continue
        if HEADER.match(text):
            header = HEADER.match(text)
        elif END.match(text):
            end = int(END.match(text).group(1))
        elif LINE.match(text):
            name, domain, samples, misses, first = LINE.match(text).groups()
            seen[name] = (domain, int(samples), int(misses), float(first))
        else:
            print(f"FAIL xprop {args.label} {mode}: cannot read '{text}'")
            return 1
    if header is None or end is None or header.group(1) != mode or int(header.group(3)) != window:
        print(f"FAIL xprop {args.label} {mode}: cannot run: the harness did not finish its window; see {log}")
        return 1
    print(f"  reset released at {header.group(2)} ns; outputs sampled at mid-cycle from 4 cycles of their clock "
          f"after reset assertion to {window} core cycles after the release")

    failed = 0
    for name in CHECKED:
        if name not in seen:
            print(f"FAIL xprop {args.label} {mode} {name}: no result")
            failed += 1
            continue
        domain, samples, misses, first = seen[name]
        if samples == 0:
            print(f"FAIL xprop {args.label} {mode} {name}: never sampled")
            failed += 1
        elif misses:
            print(f"FAIL xprop {args.label} {mode} {name}: unknown in {misses} of {samples} {domain} samples, "
                  f"first at {first:.3f} ns")
            failed += 1
        else:
            print(f"PASS xprop {args.label} {mode} {name}: known in all {samples} {domain} samples")
    if failed == 0 and (result.returncode != 0 or end != 0):
        print(f"FAIL xprop {args.label} {mode}: simulator exit {result.returncode} with every output known; "
              f"see {log}")
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="a netlist of the top or of the tile")
    parser.add_argument("--cell-models", help="delay-free models of the kit's cells")
    parser.add_argument("--label", help="name in the verdict lines (default rtl or netlist)")
    parser.add_argument("--build", help="scratch folder (default build/checks/xprop_LABEL)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_COMMAND"),
                        help="command with {files} and {top}; default $SIMULATE_COMMAND")
    args = parser.parse_args()
    args.label = args.label or ("netlist" if args.netlist else "rtl")
    args.build = args.build or f"build/checks/xprop_{args.label}"

    if not args.simulator:
        print(f"FAIL xprop {args.label}: cannot run: no simulator command (--simulator or SIMULATE_COMMAND)")
        return 1
    try:
        files = sources(args)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL xprop {args.label}: cannot run: {error}")
        return 1
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"FAIL xprop {args.label}: cannot run: missing {', '.join(missing)}")
        return 1
    print(f"read {len(files)} source files: {', '.join(files)}")

    failed = 0
    for mode, plusargs, window in RUNS:
        failed += run(args, files, mode, plusargs, window)
    print(f"{'FAIL' if failed else 'PASS'} xprop {args.label}: {failed} failed checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
