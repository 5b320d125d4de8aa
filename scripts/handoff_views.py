#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

READBACK = "scripts/handoff_readback.tcl"


class Unreadable(Exception):
    pass


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True, text=True,
                              stdout=subprocess.PIPE).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], check=True, text=True,
                                stdout=subprocess.PIPE).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"cannot read the commit: {error}")
    return head + ("-dirty" if status.strip() else "")


def source(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing or empty {path}")
    return path


def copy_with_line(origin, target, line, after_first=False):
    with open(origin) as handle:
        lines = handle.readlines()
    at = 1 if after_first else 0
    with open(target, "w") as handle:
        handle.writelines(lines[:at] + [line + "\n"] + lines[at:])


def standalone_sdc(origin, target, line):
    with open(origin) as handle:
        text = handle.read()
    # A driving cell tied to one corner's library would not resolve at the others.
    text = re.sub(r"(set_driving_cell .*?)-library \S+ ", r"\1", text)
    for word in ("/opt/", "sdc.tcl", "at_mean_arrival", "mean_clock_arrival", "source "):
        if word in text:
            raise Unreadable(f"{origin} still holds '{word}'")
    with open(target, "w") as handle:
        handle.write(line + "\n" + text)


def readback(args, level, mode, sdc, netlist, spef, log):
    environment = dict(os.environ)
    environment.update({
        "LEVEL": level,
        "NETLIST": str(netlist),
        "SPEF": str(spef),
        "SDC": str(sdc),
        "LIBRARIES_SS": " ".join(path.format(corner="SS") for path in args.libraries.split()),
        "LIBRARIES_FF": " ".join(path.format(corner="FF") for path in args.libraries.split()),
    })
    command = shlex.split(args.sta) + [READBACK]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"read-back of {sdc}: {error}")
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if "sdc read" not in lines or result.returncode != 0:
        raise Unreadable(f"read-back of {sdc} ended with exit {result.returncode} (see {log})")
    start = lines.index(f"sdc reading {sdc}")
    complaints = [text for text in lines[start:lines.index("sdc read")]
                  if re.search(r"warning|error|not found", text, re.I)]
    if complaints:
        raise Unreadable(f"read-back of {sdc}: {len(complaints)} complaints, first: {complaints[0]} (see {log})")
    figures = [text[len("figure "):] for text in lines if text.startswith("figure ")]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Gather a routed level's hand-off views, each marked with its run and commit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, help="holds {corner}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="one extraction, given to every corner")
    parser.add_argument("--sdc", required=True, help="standalone constraints as written; holds {mode}")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--libraries", default="", help="Liberty files of the level's blocks; may hold {corner}")
    parser.add_argument("--run", default=os.environ.get("RUN") or "local")
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer command that runs a Tcl script")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--extra", action="append", default=[], help="a generated file handed off as it is")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out)
    try:
        made = commit()
        stamp = f"run {args.run}, commit {made}"
        out.mkdir(parents=True, exist_ok=True)
        for old in out.iterdir():
            if old.is_file():
                old.unlink()
        logs = out.parent / "logs"
        logs.mkdir(exist_ok=True)

        shutil.copyfile(source(args.gds), out / f"{level}.gds")
        copy_with_line(source(args.lef), out / f"{level}.lef", f"# {level} abstract, {stamp}")
        for corner in args.corners.split():
            copy_with_line(source(args.liberty.format(corner=corner)), out / f"{level}_{corner}.lib",
                           f"/* {level} timing view at {corner}, {stamp} */")
        copy_with_line(source(args.netlist), out / f"{level}.v", f"// {level} routed netlist, {stamp}")
        # The kit has one set of extraction rules, so every corner gets the same extraction.
        for corner in args.corners.split():
            copy_with_line(source(args.spef), out / f"{level}_{corner}.spef",
                           f"// {level} parasitics for {corner}, one extraction for every corner, {stamp}", after_first=True)
        notes = []
        for mode in args.modes.split():
            sdc = out / f"{level}_{mode}.sdc"
            standalone_sdc(source(args.sdc.format(mode=mode)), sdc, f"# {level} constraints in mode {mode}, {stamp}")
            figures = readback(args, level, mode, sdc, out / f"{level}.v", out / f"{level}_SS.spef",
                               logs / f"{level}_{mode}_readback.log")
            notes.append(f"{sdc.name} reads back alone with no complaint: " + ", ".join(figures))
            print(f"read back {sdc}: " + ", ".join(figures))

        for extra in args.extra:
            shutil.copyfile(source(extra), out / Path(extra).name)

        rows = []
        for path in sorted(out.iterdir()):
            if path.name == "MANIFEST.txt":
                continue
            digest = hashlib.md5(path.read_bytes()).hexdigest()
            rows.append(f"{path.name} {path.stat().st_size} {digest}")
        manifest = [f"level {level}", f"run {args.run}", f"commit {made}", "", "file size md5"] + rows + [""]
        manifest.append("The SPEF files of the corners hold one extraction, because the kit has one set of extraction rules.")
        manifest += notes
        (out / "MANIFEST.txt").write_text("\n".join(manifest) + "\n")
    except (Unreadable, OSError) as error:
        print(f"FAIL handoff {level}: {error}")
        return 1
    print(f"wrote {out / 'MANIFEST.txt'} ({stamp})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
