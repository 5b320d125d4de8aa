#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/flat_timing.tcl"
CHECKS = ("parasitics", "setup", "hold")


def session(args, mode, corner):
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "MODE": mode,
        "CORNER": corner,
        "TOP_NETLIST": args.top_netlist,
        "TILE_NETLIST": args.tile_netlist,
        "TOP_SPEF": args.top_spef.format(corner=corner),
        "TILE_SPEF": args.tile_spef.format(corner=corner),
        "SDC": args.sdc,
        "REPORT": str(build / f"{mode}_{corner}.rpt"),
    })
    command = shlex.split(args.sta) + [SCRIPT]
    log = build / f"{mode}_{corner}.log"
    print(f"run ({mode}, {corner}): " + " ".join(f"{name}={environment[name]}" for name in
                                                ("TOP_SPEF", "TILE_SPEF")) + " " + " ".join(command))
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL flat_timing {mode} {corner}: cannot run: time-out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL flat_timing {mode} {corner}: cannot run: {error}")
        return 1
    log.write_text(result.stdout)
    print(f"read {log} (exit {result.returncode})")

    verdicts = {}
    for text in result.stdout.splitlines():
        line = re.match(rf"^(PASS|FAIL) flat_timing {mode} {corner}( (\w+))?:", text)
        if line:
            print(text)
            verdicts[line.group(3) or "session"] = line.group(1)
    missing = [check for check in CHECKS if check not in verdicts]
    if missing and "session" in verdicts:
        return 1
    if missing or "session" not in verdicts:
        print(f"FAIL flat_timing {mode} {corner}: cannot run: no verdict for {', '.join(missing) or 'the session'}; "
              f"see {log}")
        return 1
    failed = sum(verdict == "FAIL" for check, verdict in verdicts.items() if check != "session")
    if failed == 0 and result.returncode != 0:
        print(f"FAIL flat_timing {mode} {corner}: exit {result.returncode} with every check passed")
        return 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may hold {corner}")
    parser.add_argument("--tile-spef", required=True, help="may hold {corner}")
    parser.add_argument("--sdc", default="constraints/vsb_top.sdc")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer command that runs a Tcl script")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--build", default="build/checks/flat_timing")
    args = parser.parse_args()

    failed = 0
    for corner in args.corners.split():
        for mode in args.modes.split():
            failed += session(args, mode, corner)
    print(f"{'FAIL' if failed else 'PASS'} flat_timing: {failed} failed checks in "
          f"{len(args.modes.split()) * len(args.corners.split())} sessions")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
