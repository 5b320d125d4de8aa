#!/usr/bin/env python3
"""The threshold-voltage swap's list of cells against the routed tile: no clock cell, one
footprint, and every swap in the layout."""
import argparse
import re
import sys
from pathlib import Path

VT = re.compile(r"^(\S+_ASAP7_75t_)(SL|L|R)$")


class Unreadable(Exception):
    pass


def read_list(path):
    swaps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: not instance, old master, new master and slack")
        swaps.append((fields[0], fields[1], fields[2]))
    if not swaps:
        raise Unreadable(f"{path}: no swapped cell")
    return swaps


def read_def(path):
    """Masters by instance, and the instances on nets that the layout marks as clock."""
    text = path.read_text()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        raise Unreadable(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^    - (\S+) (\S+)", components.group(1), re.M))
    clocked = set()
    for net in re.split(r"\n    - ", nets.group(1)):
        if "+ USE CLOCK" in net:
            clocked.update(name for name, pin in re.findall(r"\( (\S+) (\S+) \)", net) if name != "PIN")
    return masters, clocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swaps", type=Path, help="the swap stage's list")
    parser.add_argument("def_file", type=Path, help="the routed tile's DEF")
    arguments = parser.parse_args()
    try:
        swaps = read_list(arguments.swaps)
        masters, clocked = read_def(arguments.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL check_swap: {error}")
        return 1

    def unescape(name):
        return name.replace("\\", "")

    placed = {unescape(name): master for name, master in masters.items()}
    clock_cells = {unescape(name) for name in clocked}
    missing, footprint, clock, direction = [], [], [], []
    for name, old, new in swaps:
        name = unescape(name)
        old_match, new_match = VT.match(old), VT.match(new)
        if not old_match or not new_match or old_match.group(1) != new_match.group(1):
            footprint.append(f"{name} {old} to {new}")
        elif old_match.group(2) != "SL" or new_match.group(2) == "SL":
            direction.append(f"{name} {old} to {new}")
        if placed.get(name) != new:
            missing.append(f"{name} is {placed.get(name, 'not in the layout')}, not {new}")
        if name in clock_cells or old.startswith("ICG"):
            clock.append(name)

    failures = 0
    for label, faults, text in [
        ("clock cells", clock, "swapped cells on a clock net or clock gates"),
        ("footprints", footprint, "swaps to another cell than the same one at another threshold"),
        ("direction", direction, "swaps from other than SLVT or to SLVT"),
        ("layout", missing, "swaps that the routed layout does not hold"),
    ]:
        failures += bool(faults)
        print(f"{'FAIL' if faults else 'PASS'} check_swap {label}: {len(faults)} {text}"
              + (f": {', '.join(faults[:4])}" if faults else ""))
    print(f"check_swap: {len(swaps)} swapped cells, {len(clock_cells)} cells on clock nets in {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
