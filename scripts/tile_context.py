#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/tile_context.tcl"
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
# the layout flow times both corners at once, setup at the first and hold at the second
SLOW, FAST = "SS", "FF"
BOTH = f"{SLOW} {FAST}"
# the four values of a pin, in the order that the timer script writes them
PARTS = ("setup rise", "setup fall", "hold rise", "hold fall")
FIELDS = {"worst": 3, "slack": 8, "slew": 6, "input_slew": 5, "cross": 5, "through": 5, "pin_slew": 6, "mean": 3}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} tile_context {name}: {detail}", flush=True)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def number(text):
    return None if text == "-" else float(text)


def lowest(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def rounded(value, upward):
    # Late values are rounded up and early ones down, so that rounding never widens a budget.
    scaled = value * 10
    return (math.ceil(scaled - 1e-6) if upward else math.floor(scaled + 1e-6)) / 10


def run_timer(args, label, environment):
    build = Path(args.build)
    out = build / f"{label}.tsv"
    log = build / f"{label}.log"
    if out.exists():
        out.unlink()
    settings = dict(os.environ)
    settings.pop("SIGNOFF_ROLE", None)
    settings.update(environment)
    settings.update({"OUT": str(out), "VSB_GRADE": "1150"})
    command = shlex.split(args.sta) + [SCRIPT]
    shown = " ".join(f"{name}={environment[name]}" for name in sorted(environment))
    print(f"run {label}: {shown} {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{label}: time-out after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"{label}: {error}")
    log.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL tile_context"):
            raise Unreadable(f"{label}: {line.split(': ', 2)[-1]} (see {log})")
    if result.returncode != 0 or "DONE tile_context" not in result.stdout or not out.is_file():
        raise Unreadable(f"{label}: exit {result.returncode} without its table (see {log})")
    rows = [line.split("\t") for line in out.read_text().splitlines() if line.strip()]
    for row in rows:
        size = 4 if row[0] == "slew" and environment["ROLE"] == "tile" else FIELDS.get(row[0])
        if len(row) != size:
            raise Unreadable(f"{out}: cannot read '{' '.join(row)}'")
    return rows


def time_flat(args, mode, corner):
    label = f"flat_{mode}_{corner}"
    rows = run_timer(args, label, {
        "ROLE": "flat", "MODE": mode, "CORNERS": corner,
        "TOP_NETLIST": args.top_netlist, "TILE_NETLIST": args.tile_netlist,
        "TOP_SPEF": args.top_spef.format(corner=corner), "TILE_SPEF": args.tile_spef.format(corner=corner),
        "SDC": args.top_sdc,
    })
    flat = {"pins": {}, "slew": {}, "input_slew": {}, "cross": [], "worst": None}
    for row in rows:
        if row[0] == "slack":
            instance, pin, direction = row[1:4]
            entry = flat["pins"].setdefault(pin, {"direction": direction, "instances": {}})
            entry["instances"][instance] = [number(text) for text in row[4:]]
        elif row[0] == "slew":
            flat["slew"][row[1]] = [number(text) for text in row[2:]]
        elif row[0] == "input_slew":
            flat["input_slew"][row[1], row[2]] = [number(text) for text in row[3:]]
        elif row[0] == "cross":
            flat["cross"].append(" ".join(row[1:]))
        elif row[0] == "worst":
            flat["worst"] = row[1:]
    if len(flat["slew"]) != 8 or not flat["pins"]:
        raise Unreadable(f"{label}: {len(flat['slew'])} tile clock pins and {len(flat['pins'])} pins read")

    # the worst of the eight instances, for each part of each pin
    flat["worst_pins"] = {
        pin: (entry["direction"], [lowest(values[index] for values in entry["instances"].values())
                                   for index in range(len(PARTS))])
        for pin, entry in flat["pins"].items()
    }
    return flat


def time_tile(args, label, mode, corners, context, extra=None):
    environment = {
        "ROLE": "tile", "MODE": mode, "CORNERS": corners, "TILE_NETLIST": args.tile_netlist,
        "TILE_SPEF": args.tile_spef.format(corner=corners.split()[0]), "SDC": args.sdc, "CONTEXT": str(context),
    }
    if corners in ROLES:
        environment["SIGNOFF_ROLE"] = ROLES[corners]
    environment.update(extra or {})
    rows = run_timer(args, label, environment)
    tile = {"slack": {}, "slew": None, "input_slew": {}, "through": [], "pin_slew": None, "mean": None}
    for row in rows:
        if row[0] == "slack":
            tile["slack"][row[1], row[2]] = [number(text) for text in row[4:]]
        elif row[0] == "slew":
            tile["slew"] = [number(text) for text in row[2:]]
        elif row[0] == "input_slew":
            tile["input_slew"][row[2]] = [number(text) for text in row[3:]]
        elif row[0] == "through":
            tile["through"].append(" ".join(row[1:]))
        elif row[0] == "pin_slew":
            tile["pin_slew"] = [float(text) for text in row[2:]]
        elif row[0] == "mean":
            tile["mean"] = float(row[2])
    if not tile["slack"] and tile["pin_slew"] is None:
        raise Unreadable(f"{label}: no pin slack read")
    return tile


def derive(flat, alone, corner, margin):
    """Delays that give each pin, in the tile alone, its flat slack less the margin.

    In the timer, a -max input or output delay D takes D off the setup slack that the pin
    has at a zero delay, and a -min delay D adds D to its hold slack. So a late delay is
    the tile's own slack less the flat slack, and an early one the flat slack less the
    tile's own, each moved by the margin toward the tighter side."""
    delays, untimed = {}, []
    for pin, (direction, worst) in flat["worst_pins"].items():
        if all(value is None for value in worst):
            untimed.append(pin)
            continue
        own = alone["slack"].get((corner, pin))
        values = []
        for index, part in enumerate(PARTS):
            if worst[index] is None:
                raise Unreadable(f"{pin} has flat paths at {corner}, but none for {part}")
            if own is None or own[index] is None:
                raise Unreadable(f"{pin} {part} is timed in the flat design at {corner} but not in the tile alone")
            if index < 2:
                values.append(rounded(own[index] - worst[index] + margin, True))
            else:
                values.append(rounded(worst[index] - own[index] - margin, False))
        delays[pin] = (direction, values)
    return delays, sorted(untimed, key=natural)


def write_context(path, header, clock_slews, clock_drivers, latencies, untimed, ports, windows):
    lines = [header, ""]
    lines.append("# the flat design's clock slew (ps) at the tiles' root clock buffers, worst of the eight")
    lines.append("set tile_context_clock_slew {")
    for corner in sorted(clock_slews):
        rise, fall = clock_slews[corner]
        lines.append(f"    {corner} {{rise {rise:.1f} fall {fall:.1f}}}")
    lines.append("}")
    lines.append("")
    lines.append("# input transitions (ps) of the tile's INVx4 clock driver that give its root clock buffer that slew")
    lines.append("set tile_context_clock_driver {")
    for corner in sorted(clock_drivers):
        rise, fall = clock_drivers[corner]
        lines.append(f"    {corner} {{rise {rise:.1f} fall {fall:.1f}}}")
    lines.append("}")
    lines.append("")
    lines.append("# release 1.4's mean clock arrival at its registers (ps), which the delays take before the tree is built")
    lines.append("set tile_context_latency {")
    lines.extend(f"    {corner} {latencies[corner]:.1f}" for corner in sorted(latencies))
    lines.append("}")
    lines.append("")
    lines.append("# pins that no timed path of the flat design crosses, by mode")
    lines.append("set tile_context_untimed {")
    for mode in sorted(untimed):
        lines.append(f"    {mode} {{")
        lines.extend(f"        {{{pin}}}" for pin in untimed[mode])
        lines.append("    }")
    lines.append("}")
    lines.append("")
    lines.append("# the window of each family of pins (ps) against the mean clock arrival at the registers, by mode")
    lines.append("set tile_context_windows {")
    for mode in sorted(windows):
        lines.append(f"    {mode} {{")
        lines.extend(f"        {{{family}}} {windows[mode][family][1]:.1f}" for family in sorted(windows[mode], key=natural))
        lines.append("    }")
    lines.append("}")
    lines.append("")
    lines.append("# pin {direction, -max rise, -max fall, -min rise, -min fall} by mode and corner, ps against the clock pin")
    lines.append("set tile_context_ports {")
    for mode in sorted(ports):
        lines.append(f"    {mode} {{")
        for corner in sorted(ports[mode]):
            lines.append(f"        {corner} {{")
            for pin in sorted(ports[mode][corner], key=natural):
                direction, values = ports[mode][corner][pin]
                lines.append(f"            {{{pin}}} {{{direction} {' '.join(f'{value:.1f}' for value in values)}}}")
            lines.append("        }")
        lines.append("    }")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_windows(path, header, windows, untimed, modes):
    """The windows as the sign-off's port entries, one for each family and mode."""
    lines = [header.replace("; do not edit", "; do not edit, and keep the entries ahead of any catch-all"), ""]
    for mode in modes:
        for family in sorted(windows[mode], key=natural):
            direction, time = windows[mode][family]
            key = "input_ns" if direction == "input" else "output_ns"
            lines += ["[[timing.port]]", f'name = "{family}"', f'modes = ["{mode}"]',
                      f"{key} = [{time / 1000:.4f}, {time / 1000:.4f}]", 'driver = "BUFx4_ASAP7_75t_R"', "load_ff = 4", ""]
    Path(path).write_text("\n".join(lines))


def gaps(measured, expected, corners_by_part, directions):
    """Signed gaps, measured less expected, of every part that has an expected slack."""
    found, missing = [], []
    for pin, values in sorted(expected.items()):
        for index, part in enumerate(PARTS):
            if values[index] is None:
                continue
            corner = corners_by_part[index]
            got = measured["slack"].get((corner, pin), [None] * 4)[index]
            if got is None:
                missing.append(f"{pin} {part}")
            else:
                found.append((got - values[index], f"{pin} {part} at {corner}", directions[pin]))
    return found, missing


def describe(found, missing):
    worst = max(found, key=lambda gap: abs(gap[0]), default=(0.0, "-", "-"))
    return (f"{len(found)} pin values, largest gap {worst[0]:+.2f} ps ({worst[1]})"
            + (f"; no path for {', '.join(missing[:4])}" if missing else ""))


def family_of(pin):
    return re.sub(r"\[\d+\]$", "*", pin)


def port_windows(ports, latencies, modes, corners):
    """One time for each family of pins and mode, against the mean clock arrival. The
    sign-off holds the earliest times at most at it and the latest at least at it, at every
    corner. It stands midway in the span that the family's pins leave at every corner, or,
    where they leave none, in the span that their earliest times at every corner and their
    latest at the slow and typical corners leave, so that only setup at the fast corner,
    which has slack to spare, gives up any of the context."""
    windows, spans = {}, {}
    for mode in modes:
        found = {}
        for corner in corners:
            latency = latencies[corner]
            for pin, (direction, values) in ports[mode][corner].items():
                relative = [value - latency if direction == "input" else value + latency for value in values]
                early, late = max(relative[2:]), min(relative[:2])
                family = found.setdefault(family_of(pin), {"direction": direction, "early": -math.inf,
                                                           "late": math.inf, "late_slow": math.inf})
                family["early"] = max(family["early"], early)
                family["late"] = min(family["late"], late)
                if corner != FAST:
                    family["late_slow"] = min(family["late_slow"], late)
        windows[mode], spans[mode] = {}, {}
        for name, family in found.items():
            high = family["late"] if family["early"] <= family["late"] else family["late_slow"]
            if family["early"] > high:
                high = family["late"]
            windows[mode][name] = (family["direction"], round((family["early"] + high) / 2, 1))
            spans[mode][name] = (family["early"], family["late"], family["direction"])
    return windows, spans


def windowed(windows, late_modes, early_modes, pin, direction, values, late_latency, early_latency):
    """A pin's four delays taken to its family's window where they fall outside it."""
    family = family_of(pin)

    def edge(mode, latency):
        time = windows[mode][family][1]
        return time + latency if direction == "input" else time - latency

    late_edge = max(edge(mode, late_latency) for mode in late_modes)
    early_edge = min(edge(mode, early_latency) for mode in early_modes)
    return [max(value, late_edge) for value in values[:2]] + [min(value, early_edge) for value in values[2:]]


def shifted(expected, delays, clamped):
    """Expected slacks less what the window costs: a later latest time takes setup slack and
    an earlier earliest time takes hold slack."""
    return [None if value is None else value - (clamped[index] - delays[index] if index < 2 else delays[index] - clamped[index])
            for index, value in enumerate(expected)]


def main():
    parser = argparse.ArgumentParser(description="Per-pin constraints of the tile from the flat timing of both levels.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may hold {corner}")
    parser.add_argument("--tile-spef", required=True, help="may hold {corner}")
    parser.add_argument("--top-sdc", default="constraints/vsb_top.sdc")
    parser.add_argument("--sdc", default="constraints/vsb_tile_power.sdc", help="the tile's constraints that read the context")
    parser.add_argument("--out", default="constraints/vsb_tile_1150_context.tcl")
    parser.add_argument("--check", metavar="CONTEXT", help="leave the context file as it is, and hold it to a fresh one")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--margin", type=float, default=3.0, help="ps kept back at each pin")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between the tile's slack and the flat slack less the margin")
    parser.add_argument("--slew-tolerance", type=float, default=3.0,
                        help="ps between the root clock buffer's input slew alone and in the flat design")
    parser.add_argument("--ports-toml", default="signoff/vsb_tile_1150_power.ports.toml",
                        help="the sign-off's port windows, written beside the context")
    parser.add_argument("--hold-watch", type=float, default=10.0, help="flat hold slack (ps) under which a pin is listed")
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer command that runs a Tcl script")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timer run")
    parser.add_argument("--build", default="build/ctx")
    args = parser.parse_args()

    report = Report()
    modes = ["func", "shift"]
    corners = args.corners.split()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        if sorted(corners) != sorted(set(corners)) or not set(corners) <= set(ROLES) or not {SLOW, FAST} <= set(corners):
            raise Unreadable(f"corners '{args.corners}' must be distinct, of {', '.join(ROLES)}, with {SLOW} and {FAST}")

        # flat timing of both levels
        flat = {}
        for mode in modes:
            for corner in corners:
                flat[mode, corner] = time_flat(args, mode, corner)
                setup, hold = flat[mode, corner]["worst"]
                crossings = flat[mode, corner]["cross"]
                print(f"flat {mode} {corner}: worst setup {setup} ps, worst hold {hold} ps")
                report.check(f"{mode} {corner} crossings", not crossings,
                             f"{len(crossings)} paths or nets from one tile pin to another"
                             + (f": {'; '.join(crossings[:3])}" if crossings else ""))

        # clock slew at the tiles' root clock buffers, the worst of the eight and of both modes
        root_slews = {}
        for corner in corners:
            slews = [slew for mode in modes for slew in flat[mode, corner]["slew"].values()]
            root_slews[corner] = (max(slew[0] for slew in slews), max(slew[1] for slew in slews))
            print(f"clock slew {corner}: {root_slews[corner][0]:.2f} ps rising and {root_slews[corner][1]:.2f} ps "
                  f"falling at the tiles' root clock buffers, at most {max(max(slew[2:]) for slew in slews):.2f} ps "
                  f"at the top's last clock stage")

        # every tile pin at a zero delay, for the tile's own slack
        pins = sorted(flat[modes[0], corners[0]]["worst_pins"], key=natural)
        directions = {pin: flat[modes[0], corners[0]]["worst_pins"][pin][0] for pin in pins}
        zero_ports = {mode: {corner: {pin: (directions[pin], [0.0] * 4) for pin in pins} for corner in corners}
                      for mode in modes + ["layout"]}
        no_pins = {mode: [] for mode in modes + ["layout"]}
        zero = build / "zero_context.tcl"
        zero_header = "# every tile pin at a zero delay against the clock pin, for the tile's own slack"
        no_latency = {corner: 0.0 for corner in corners}
        clock_slews = {corner: (rounded(root_slews[corner][0], True), rounded(root_slews[corner][1], True))
                       for corner in corners}
        starting = {corner: (140.0, 140.0) for corner in corners}
        write_context(zero, zero_header, clock_slews, starting, no_latency, no_pins, zero_ports, {})
        clock_drivers = {}
        for corner in corners:
            target = " ".join(f"{slew:.4f}" for slew in root_slews[corner])
            solved = time_tile(args, f"slew_{corner}", modes[0], corner, zero, {"SLEW_TARGET": target})["pin_slew"]
            if solved is None:
                raise Unreadable(f"slew_{corner}: no clock driver transition solved")
            rise, fall, reached_rise, reached_fall = solved
            if max(abs(reached_rise - root_slews[corner][0]), abs(reached_fall - root_slews[corner][1])) > 0.5:
                raise Unreadable(f"slew_{corner}: the clock driver gives the root buffer {reached_rise:.2f} and "
                                 f"{reached_fall:.2f} ps, not the flat design's")
            clock_drivers[corner] = (round(rise, 1), round(fall, 1))
            print(f"clock driver {corner}: input transition {rise:.1f} ps rising and {fall:.1f} ps falling")
        write_context(zero, zero_header, clock_slews, clock_drivers, no_latency, no_pins, zero_ports, {})

        # the tile alone against zero delays
        alone = {}
        for mode in modes:
            for corner in corners:
                alone[mode, corner] = time_tile(args, f"zero_{mode}_{corner}", mode, corner, zero)
                through = alone[mode, corner]["through"]
                report.check(f"{mode} {corner} feedthroughs", not through,
                             f"{len(through)} paths from a tile input straight to an output"
                             + (f": {'; '.join(through[:3])}" if through else ""))
        alone["layout"] = time_tile(args, "zero_layout", "layout", BOTH, zero)

        # slews at the tile's first cells, flat against alone
        for corner in corners:
            tile = alone[modes[0], corner]
            flat_clock = max(max(slew[:2]) for slew in flat[modes[0], corner]["slew"].values())
            gap = max(abs(tile["slew"][index] - root_slews[corner][index]) for index in (0, 1))
            report.check(f"{corner} clock slew", gap <= args.slew_tolerance,
                         f"the root clock buffer's input slew in the tile alone {tile['slew'][0]:.1f} and "
                         f"{tile['slew'][1]:.1f} ps, in the flat design {root_slews[corner][0]:.1f} and "
                         f"{root_slews[corner][1]:.1f} ps (rise and fall), within {args.slew_tolerance:g} ps")
            differences = []
            for (instance, pin), slews in flat[modes[0], corner]["input_slew"].items():
                own = tile["input_slew"].get(pin)
                if own and None not in own and None not in slews:
                    differences.append((max(slews) - max(own), f"{instance}/{pin}"))
            if differences:
                differences.sort()
                middle = differences[len(differences) // 2][0]
                print(f"input slew {corner} at the first cells: the flat design's less the port driver's, "
                      f"{differences[0][0]:+.1f} to {differences[-1][0]:+.1f} ps ({differences[-1][1]}), "
                      f"median {middle:+.1f} ps")

        # the context of each mode and corner
        ports, untimed = {}, {}
        for mode in modes:
            ports[mode] = {}
            for corner in corners:
                ports[mode][corner], without = derive(flat[mode, corner], alone[mode, corner], corner, args.margin)
                if untimed.setdefault(mode, without) != without:
                    raise Unreadable(f"the pins without a flat path in {mode} differ between corners")

        # The layout mode runs at the functional period with the test controls free. Its
        # late delays are the functional ones, since shift's are set against a 10 ns period,
        # and its early delays the earlier of both modes, since hold does not scale with it.
        ports["layout"] = {}
        for corner in corners:
            ports["layout"][corner] = {}
            for pin, (direction, values) in ports["func"][corner].items():
                shift = ports["shift"][corner].get(pin, (direction, values))[1]
                ports["layout"][corner][pin] = (direction, values[:2] + [min(values[2], shift[2]), min(values[3], shift[3])])
        untimed["layout"] = untimed["func"]

        sources = [f"{path} (md5 {md5(path)})" for path in (args.top_netlist, args.tile_netlist)]
        sources += [args.top_spef, args.tile_spef, args.top_sdc, args.sdc]
        header = (f"# generated by scripts/tile_context.py from {', '.join(sources)}, "
                  f"corners {' '.join(corners)}, {args.margin:g} ps kept back at each pin; do not edit")
        fresh = build / "fresh_context.tcl" if args.check else Path(args.out)
        if any(alone[modes[0], corner]["mean"] is None for corner in corners):
            raise Unreadable("no mean clock arrival read from the tile alone")
        latencies = {corner: round(alone[modes[0], corner]["mean"], 1) for corner in corners}
        windows, spans = port_windows(ports, latencies, modes, corners)
        for mode in modes:
            for family in sorted(spans[mode], key=natural):
                low, high, direction = spans[mode][family]
                print(f"window {mode} {family}: {windows[mode][family][1]:.1f} ps against the mean clock arrival, "
                      f"the pins' earliest times end at {low:.1f} ps and their latest begin at {high:.1f} ps"
                      + ("" if low <= high else f", so {low - high:.1f} ps of the context is given up"))
        write_context(fresh, header, clock_slews, clock_drivers, latencies, untimed, ports, windows)
        write_windows(args.ports_toml if not args.check else build / "fresh_ports.toml", header, windows, untimed, modes)
        print(f"wrote {fresh}")
        context = Path(args.check) if args.check else fresh
        if args.check:
            differing = [number + 1 for number, (old, new) in
                         enumerate(zip(context.read_text().split("\n"), fresh.read_text().split("\n"))) if old != new]
            same = context.read_bytes() == fresh.read_bytes()
            report.check("current", same, f"{context} {'equals' if same else 'differs from'} the context made now"
                         + (f", first at line {differing[0]}" if differing else ""))
            windows_same = Path(args.ports_toml).read_bytes() == (build / "fresh_ports.toml").read_bytes()
            report.check("windows current", windows_same,
                         f"{args.ports_toml} {'equals' if windows_same else 'differs from'} the windows made now")

        # ranges and the pins closest in hold
        for mode in modes:
            print(f"untimed {mode}: {len(untimed[mode])} pins keep release 1.4's shares: {', '.join(untimed[mode])}")
            for corner in corners:
                for direction in ("input", "output"):
                    rows = [values for kind, values in ports[mode][corner].values() if kind == direction]
                    late = [value for values in rows for value in values[:2]]
                    early = [value for values in rows for value in values[2:]]
                    print(f"range {mode} {corner} {direction}s: -max {min(late):.1f} to {max(late):.1f} ps, "
                          f"-min {min(early):.1f} to {max(early):.1f} ps over {len(rows)} pins")
                holds = sorted((min(values[2:]), pin) for pin, (kind, values) in flat[mode, corner]["worst_pins"].items()
                               if pin in ports[mode][corner])
                setups = sorted((min(values[:2]), pin) for pin, (kind, values) in flat[mode, corner]["worst_pins"].items()
                                if pin in ports[mode][corner])
                close = [f"{pin} {slack:.1f} ps" for slack, pin in holds if slack < args.hold_watch]
                print(f"flat {mode} {corner} at the tile pins: least setup {setups[0][0]:.1f} ps ({setups[0][1]}), "
                      f"least hold {holds[0][0]:.1f} ps ({holds[0][1]}); {len(close)} pins under "
                      f"{args.hold_watch:g} ps of hold" + (f": {', '.join(close)}" if close else ""))

        # the tile with the context keeps each pin's flat slack less the margin
        expected = {(mode, corner): {pin: [value - args.margin for value in values]
                                     for pin, (kind, values) in flat[mode, corner]["worst_pins"].items()
                                     if pin in ports[mode][corner]}
                    for mode in modes for corner in corners}
        # The sign-off's windows move some pins' delays, which the checks below allow for.
        unwindowed = {key: dict(values) for key, values in expected.items()}
        moved = {}
        for mode in modes:
            for corner in corners:
                for pin, (direction, values) in ports[mode][corner].items():
                    clamped = windowed(windows, [mode], [mode], pin, direction, values, latencies[corner], latencies[corner])
                    if clamped != values:
                        moved[mode, corner, pin] = max(abs(new - old) for new, old in zip(clamped, values))
                    expected[mode, corner][pin] = shifted(expected[mode, corner][pin], values, clamped)
        for mode in modes:
            for corner in corners:
                pins_moved = sorted((gap, pin) for (where, at, pin), gap in moved.items() if (where, at) == (mode, corner))
                print(f"windows {mode} {corner}: {len(pins_moved)} pins taken to their window"
                      + (f", at most {pins_moved[-1][0]:.1f} ps ({pins_moved[-1][1]})" if pins_moved else ""))
        for mode in modes:
            for corner in corners:
                measured = time_tile(args, f"check_{mode}_{corner}", mode, corner, context)
                found, missing = gaps(measured, expected[mode, corner], [corner] * 4, directions)
                passed = not missing and all(abs(gap) <= args.tolerance for gap, where, kind in found)
                report.check(f"{mode} {corner} SIGNOFF_ROLE={ROLES[corner]}", passed,
                             f"{describe(found, missing)}, against the flat slack less {args.margin:g} ps "
                             f"within {args.tolerance:g} ps")

        # Before the tree is built the gaps are the tree's own skew and the clock-to-output
        # that an ideal clock changes, so they are shown and not held to a limit.
        for corner, indices, check in ((SLOW, (0, 1), "setup"), (FAST, (2, 3), "hold")):
            measured = time_tile(args, f"ideal_func_{corner}", "func", corner, context, {"IDEAL": "1"})
            found, missing = gaps(measured, unwindowed["func", corner], [corner] * 4, directions)
            for direction in ("input", "output"):
                spread = sorted(gap for gap, where, kind in found if kind == direction and where.split()[1] == check)
                if spread:
                    print(f"before the tree func {corner} {direction} {check}: {spread[0]:+.1f} to {spread[-1]:+.1f} ps "
                          f"off the flat slack less {args.margin:g} ps, median {spread[len(spread) // 2]:+.1f} ps")

        # The layout flow, which times both corners at once, gives core_clk the slow corner's
        # slew on late paths and the fast corner's on early ones. That is exact at the outputs
        # and leaves the inputs with their capture clock a little early for setup and late for
        # hold, which may only cost slack.
        for mode in modes:
            measured = time_tile(args, f"check_{mode}_both", mode, BOTH, context)
            wanted = {}
            for pin, values in unwindowed[mode, SLOW].items():
                direction = ports[mode][SLOW][pin][0]
                delays = ports[mode][SLOW][pin][1][:2] + ports[mode][FAST][pin][1][2:]
                clamped = windowed(windows, [mode], [mode], pin, direction, delays, latencies[SLOW], latencies[FAST])
                wanted[pin] = shifted(values[:2] + unwindowed[mode, FAST][pin][2:], delays, clamped)
            found, missing = gaps(measured, wanted, [SLOW, SLOW, FAST, FAST], directions)
            outputs = [gap for gap, where, kind in found if kind == "output"]
            inputs = [gap for gap, where, kind in found if kind == "input"]
            passed = (not missing and all(abs(gap) <= args.tolerance for gap in outputs)
                      and all(gap <= args.tolerance for gap in inputs))
            report.check(f"{mode} {BOTH} SIGNOFF_ROLE unset", passed,
                         f"{describe(found, missing)}, setup at {SLOW} and hold at {FAST}; outputs "
                         f"{min(outputs):+.2f} to {max(outputs):+.2f} ps and inputs {min(inputs):+.2f} to "
                         f"{max(inputs):+.2f} ps off the flat slack less {args.margin:g} ps, within {args.tolerance:g} ps "
                         f"and inputs never above it")

        # The layout mode has no flat counterpart, so its slack is held to the tile's own
        # slack at zero delays, moved by the context's delays.
        measured = time_tile(args, "check_layout_both", "layout", BOTH, context)
        wanted = {}
        shift_shares = set(untimed["shift"]) - set(untimed["func"])
        for pin, (direction, late) in ports["layout"][SLOW].items():
            delays = late[:2] + ports["layout"][FAST][pin][1][2:]
            early_modes = [mode for mode in modes if family_of(pin) in windows[mode]]
            delays = windowed(windows, ["func"], early_modes, pin, direction, delays, latencies[SLOW], latencies[FAST])
            own = [alone["layout"]["slack"].get((corner, pin), [None] * 4)[index]
                   for index, corner in enumerate((SLOW, SLOW, FAST, FAST))]
            wanted[pin] = [None if own[index] is None else own[index] - delays[index] if index < 2
                           else own[index] + delays[index] for index in range(len(PARTS))]
            # The layout mode also gives these pins release 1.4's shift share, which binds their hold.
            if pin in shift_shares:
                wanted[pin][2:] = [None, None]
        found, missing = gaps(measured, wanted, [SLOW, SLOW, FAST, FAST], directions)
        passed = not missing and all(abs(gap) <= args.tolerance for gap, where, kind in found)
        report.check(f"layout {BOTH} SIGNOFF_ROLE unset", passed,
                     f"{describe(found, missing)}, against the tile's own slack at zero delays moved by the "
                     f"context, within {args.tolerance:g} ps")
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL tile_context: cannot run: {error}")
        return 1

    print(f"{'FAIL' if report.failed else 'PASS'} tile_context: {report.failed} failed checks")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
