#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/check_views.tcl"
SIDES = ("west", "east", "south", "north")
# a pin farther than this from every edge is on no side
EDGE_DISTANCE = 1.0
# LEF and DEF coordinates are both on the 1 nm database grid
SHAPE_TOLERANCE = 0.0015


class Report:
    def __init__(self, label):
        self.label = label
        self.failed = 0

    def check(self, name, passed, detail):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} views_check {self.label} {name}: {detail}")


class Unreadable(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        raise Unreadable(f"{path}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, content = bare(pin.group(1)), pin.group(2)
        if bare(pin.group(3)) != name:
            raise Unreadable(f"{path}: PIN {name} ends as {pin.group(3)}")
        direction = re.search(r"DIRECTION\s+(\w+)", content)
        use = re.search(r"USE\s+(\w+)", content)
        shapes = []
        layer = None
        for statement in content.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "PORT":
                words = words[1:]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise Unreadable(f"{path}: PIN {name} has a RECT before any LAYER")
                numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
                shapes.append((layer, *numbers))
        if not shapes:
            raise Unreadable(f"{path}: PIN {name} has no shapes")
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA (a rectangle) or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: PINS entry does not start with '-': {' '.join(words[:6])}")
        name = bare(words[1])
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION" or word == "USE":
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                x1, y1 = int(words[start + 1]), int(words[start + 2])
                x2, y2 = int(words[start + 5]), int(words[start + 6])
                pending.append((layer, x1, y1, x2, y2))
                index = start + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
                for layer, x1, y1, x2, y2 in pending:
                    ax, ay = orient(x1, y1, orientation)
                    bx, by = orient(x2, y2, orientation)
                    pin["shapes"].append((layer, (min(ax, bx) + x) / scale, (min(ay, by) + y) / scale,
                                          (max(ax, bx) + x) / scale, (max(ay, by) + y) / scale))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            raise Unreadable(f"{path}: pin {name} has shapes but no placement")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS says {section.group(1)} but lists {len(pins)}")
    supplies = {}
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (special.group(1).split(";") if special else []):
        words = entry.split()
        if words[:1] == ["-"]:
            supplies[bare(words[1])] = {word for before, word in zip(words, words[1:])
                                        if before in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON")}
    return box, pins, supplies


def read_liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no cell {cell}")
    pins = {}
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text[start.end():], re.M):
        pins[bare(pin.group(1))] = pin.group(2).upper()
    if not pins:
        raise Unreadable(f"{path}: cell {cell} has no pins")
    return pins


def side_of(box, die):
    layer, x1, y1, x2, y2 = box
    gaps = (x1 - die[0], die[2] - x2, y1 - die[1], die[3] - y2)
    nearest = min(range(4), key=lambda index: gaps[index])
    return SIDES[nearest] if gaps[nearest] <= EDGE_DISTANCE else "inside"


def first(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_pins(report, args):
    size, abstract = read_lef(args.lef, args.level)
    die, routed, supplies = read_def(args.def_file)
    report.check("outline", abs(size[0] - (die[2] - die[0])) < SHAPE_TOLERANCE and abs(size[1] - (die[3] - die[1])) < SHAPE_TOLERANCE,
                 f"LEF {size[0]:.3f} x {size[1]:.3f} um, routed die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # A level fed from above, like the top from its bumps, has its supply nets as
    # special nets alone, and its abstract gives their grid as pins.
    fed = {name for name in set(abstract) - set(routed)
           if abstract[name]["use"] in ("POWER", "GROUND") and name in supplies}
    for name in sorted(fed):
        layers = {shape[0] for shape in abstract[name]["shapes"]}
        report.check(f"supply pin {name}", layers <= supplies[name],
                     f"LEF layers {'/'.join(sorted(layers))}, routed special net on {'/'.join(sorted(supplies[name]))}")
    missing = set(routed) - set(abstract)
    extra = set(abstract) - set(routed) - fed
    report.check("pin names", not missing and not extra,
                 f"{len(routed)} ports in the routed DEF, {len(abstract)} pins in the LEF"
                 + (f" ({len(fed)} of them supply nets without a port)" if fed else "")
                 + (f"; missing from the LEF: {first(missing)}" if missing else "")
                 + (f"; not in the routed DEF: {first(extra)}" if extra else ""))

    wrong = {"direction": [], "layer": [], "side": [], "shape": []}
    sides = {}
    for name in sorted(set(routed) & set(abstract)):
        pin, view = routed[name], abstract[name]
        if pin["direction"] != view["direction"]:
            wrong["direction"].append(f"{name} ({view['direction']}, routed {pin['direction']})")
        moved = [(shape[0], shape[1] + die[0], shape[2] + die[1], shape[3] + die[0], shape[4] + die[1])
                 for shape in view["shapes"]]
        if {shape[0] for shape in moved} != {shape[0] for shape in pin["shapes"]}:
            wrong["layer"].append(f"{name} ({'/'.join(sorted({s[0] for s in moved}))}, "
                                  f"routed {'/'.join(sorted({s[0] for s in pin['shapes']}))})")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        routed_sides = {side_of(shape, die) for shape in pin["shapes"]}
        view_sides = {side_of(shape, die) for shape in moved}
        for side in routed_sides:
            sides[side] = sides.get(side, 0) + 1
        if routed_sides != view_sides:
            wrong["side"].append(f"{name} ({'/'.join(sorted(view_sides))}, routed {'/'.join(sorted(routed_sides))})")
        elif sorted(moved) != sorted(pin["shapes"]) and not all(
                any(a[0] == b[0] and all(abs(p - q) < SHAPE_TOLERANCE for p, q in zip(a[1:], b[1:])) for b in pin["shapes"])
                for a in moved):
            wrong["shape"].append(name)
    placed = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    for what in ("direction", "layer", "side", "shape"):
        report.check(f"pin {what}s", not wrong[what],
                     f"{len(wrong[what])} of {len(set(routed) & set(abstract))} pins differ from the routed DEF"
                     + (f": {first(wrong[what])}" if wrong[what] else "")
                     + (f" (signal pins by side: {placed})" if what == "side" else ""))

    signals = {name: pin["direction"] for name, pin in routed.items() if pin["use"] not in ("POWER", "GROUND")}
    for corner in args.corners.split():
        path = args.liberty.format(corner=corner)
        timing = read_liberty_pins(path, args.level)
        missing = set(signals) - set(timing)
        extra = set(timing) - set(signals)
        turned = [name for name in set(signals) & set(timing) if signals[name] != timing[name]]
        report.check(f"{corner} liberty pins", not missing and not extra and not turned,
                     f"{len(timing)} pins in {path}"
                     + (f"; missing: {first(missing)}" if missing else "")
                     + (f"; not in the routed DEF: {first(extra)}" if extra else "")
                     + (f"; other direction: {first(turned)}" if turned else ""))


def session(args, role, corner, arcs, build):
    environment = dict(os.environ)
    environment.update({
        "ROLE": role,
        "CORNER": corner,
        "ARCS": " ".join(" ".join(arc) for arc in arcs),
        "LOAD": str(args.load),
    })
    if role == "routed":
        environment.update({
            "DESIGN": args.level,
            "NETLIST": args.netlist,
            "SPEF": args.spef.format(corner=corner),
            "SDC": args.sdc,
            "LIBRARIES": " ".join(path.format(corner=corner) for path in args.libraries.split()),
        })
        if args.mode:
            environment["VSB_MODE"] = args.mode
    else:
        environment.update({
            "MODEL": args.liberty.format(corner=corner),
            "WRAPPER": str(build / "wrapper.v"),
            "DERATE": args.derate.replace(",", " "),
        })
    command = shlex.split(args.sta) + [SCRIPT]
    log = build / f"{role}_{corner}.log"
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{role} session at {corner}: time-out after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"{role} session at {corner}: {error}")
    log.write_text(result.stdout)
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("FAIL check_views"):
            raise Unreadable(f"{role} session at {corner}: {line.split(': ', 2)[-1]} (see {log})")
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 6:
            figures[tuple(words[1:4])] = (float(words[4]), words[5])
    wanted = [(kind, port, figure) for kind, port, clock in arcs
              for figure in (("setup", "hold") if kind == "input" else ("late", "early"))]
    lost = [" ".join(key) for key in wanted if key not in figures]
    if result.returncode != 0 or lost:
        raise Unreadable(f"{role} session at {corner}: exit {result.returncode}, no figure for {', '.join(lost) or '-'} (see {log})")
    return figures


def check_arcs(report, args):
    arcs = []
    for text in args.arc:
        parts = text.split(":")
        if len(parts) != 3 or parts[0] not in ("input", "output"):
            raise Unreadable(f"--arc {text} is not input:PORT:CLOCK or output:PORT:CLOCK")
        arcs.append(tuple(parts))
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    clocks = sorted({clock for kind, port, clock in arcs})
    ports = [(clock, "input") for clock in clocks] + [(port, kind) for kind, port, clock in arcs]
    wrapper = ["module views_check (" + ", ".join(name for name, kind in ports) + ");"]
    wrapper += [f"  {kind} {name};" for name, kind in ports]
    wrapper.append(f"  {args.level} model (" + ", ".join(f".{name}({name})" for name, kind in ports) + ");")
    wrapper.append("endmodule")
    (build / "wrapper.v").write_text("\n".join(wrapper) + "\n")

    for corner in args.corners.split():
        routed = session(args, "routed", corner, arcs, build)
        model = session(args, "model", corner, arcs, build)
        for key in sorted(routed):
            value, endpoint = routed[key]
            difference = model[key][0] - value
            kind, port, figure = key
            report.check(f"{corner} {kind} {port} {figure}", abs(difference) <= args.tolerance,
                         f"routed {value:.1f} ps (at {endpoint}), Liberty {model[key][0]:.1f} ps, "
                         f"difference {difference:+.1f} ps (tolerance {args.tolerance:g} ps)")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's LEF and Liberty views to its routed layout and timing.")
    parser.add_argument("--level", required=True, help="module and cell name")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--liberty", required=True, help="Liberty view; holds {corner}")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", help="routed parasitics; may hold {corner}")
    parser.add_argument("--sdc", help="the constraints that the Liberty views were written from")
    parser.add_argument("--mode", default="", help="VSB_MODE for the constraints, where they do not set it")
    parser.add_argument("--libraries", default="", help="further Liberty files of the routed level; may hold {corner}")
    parser.add_argument("--arc", action="append", default=[], help="input:PORT:CLOCK or output:PORT:CLOCK")
    parser.add_argument("--load", type=float, default=4.0, help="fF on each output port of an arc")
    parser.add_argument("--derate", default="0.95,1.05", help="early and late cell delay derate of the parent level")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between the Liberty and the routed timing")
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer command that runs a Tcl script")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--build", default="build/checks/views_check")
    parser.add_argument("--label", help="name in the messages; default the level")
    args = parser.parse_args()

    report = Report(args.label or args.level)
    try:
        check_pins(report, args)
        if not args.arc:
            raise Unreadable("no --arc given, so no timing was compared")
        if not (args.netlist and args.spef and args.sdc):
            raise Unreadable("arcs need --netlist, --spef and --sdc")
        check_arcs(report, args)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL views_check {report.label}: cannot run: {error}")
        return 1
    print(f"{'FAIL' if report.failed else 'PASS'} views_check {report.label}: {report.failed} failed checks")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
