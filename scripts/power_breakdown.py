#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

TOLERANCE = 0.005
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
CLASSES = ["clock", "sequential", "combinational", "macro"]
TILE_CELL = "vsb_tile"

# names given by the flow's repair and port steps, which carry no hierarchy
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
RESET_SYNC = re.compile(r"^u_\w*reset_sync$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return {name: float(figures[name]) for name in
                ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw"]}
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power figures ({error})")


def read_instances(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path}:1: not the sign-off instance table")
    instances = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{index}: cannot read '{line}'")
        where = f"{path}:{index}"
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Unreadable(f"{where}: parts do not add up to the total")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def read_classes(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    sequential, clock, clocks = set(), set(), []
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if line.startswith("GROUP "):
            if len(fields) != 3 or fields[1] not in ("sequential", "clock"):
                raise Unreadable(f"{path}:{index}: cannot read '{line}'")
            (sequential if fields[1] == "sequential" else clock).add(fields[2])
        elif line.startswith("CLOCK "):
            if len(fields) != 4:
                raise Unreadable(f"{path}:{index}: cannot read '{line}'")
            clocks.append((fields[1], number(fields[2], f"{path}:{index}"), int(fields[3])))
    if not clocks or "SCRIPT FINISHED" not in path.read_text():
        raise Unreadable(f"{path}: no clock or not finished")
    return sequential, clock, max(clocks, key=lambda clock: clock[2])


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    text = strip_comments(path.read_text())
    if text.count("endmodule") != 1:
        raise Unreadable(f"{path}: not a flat netlist of one module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells, inputs, aliases = {}, set(), []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in DECLARATIONS:
            if word == "input":
                declared = re.sub(r"^input\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?", "", statement)
                span = re.match(r"^input\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
                for name in declared.split(","):
                    name = plain(name)
                    if span:
                        low, high = sorted(int(bit) for bit in span.groups())
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        inputs.add(name)
            continue
        if word == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            for net in nets.strip("{} \n").split(","):
                if net.strip() and not re.match(r"^\s*\d+'[bhd]", net):
                    pins.append((pin, plain(net)))
        cells[plain(match.group(2))] = {"cell": match.group(1), "pins": pins}
    if not cells:
        raise Unreadable(f"{path}: no instances")

    # assigns join nets
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)
    for cell in cells.values():
        cell["pins"] = [(pin, find(net)) for pin, net in cell["pins"]]
    inputs = {find(net) for net in inputs}
    return cells, inputs


def hierarchy(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]


def unit_of(name):
    levels = hierarchy(name)
    if not levels:
        return None
    if RESET_SYNC.match(levels[0]):
        return "reset synchronisers"
    if levels[0].startswith("g_") and len(levels) > 1:
        return f"{levels[0]}.{levels[1]}"
    return levels[0]


def connect(cells, inputs):
    drivers, loads = {}, defaultdict(list)
    for name, cell in cells.items():
        standard = KIT_CELL.match(cell["cell"])
        for pin, net in cell["pins"]:
            if standard and pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    # pins of blocks and macros are outputs where no cell or input port drives the net
    for name, cell in cells.items():
        if KIT_CELL.match(cell["cell"]):
            continue
        for _, net in cell["pins"]:
            if net not in drivers and net not in inputs:
                drivers[net] = name
    fanin, fanout = defaultdict(set), defaultdict(set)
    for net, driver in drivers.items():
        for load in loads.get(net, []):
            if load != driver:
                fanout[driver].add(load)
                fanin[load].add(driver)
    return fanin, fanout


def spread(seeds, open_cells, passing, neighbours):
    labels = dict(seeds)
    seen = set(seeds)
    queue = deque(seeds.items())
    while queue:
        name, label = queue.popleft()
        for other in neighbours.get(name, ()):
            if other in seen or (other not in open_cells and other not in passing):
                continue
            seen.add(other)
            if other in open_cells:
                labels[other] = label
            queue.append((other, label))
    return labels


def hold_target(name, fanout, cells, sequential):
    # what a hold buffer's path reaches first through logic: a macro, a block or a register
    seen, level, ends = {name}, [name], set()
    while level and not ends:
        following = []
        for cell in level:
            for other in fanout.get(cell, ()):
                if other in seen:
                    continue
                seen.add(other)
                if not KIT_CELL.match(cells[other]["cell"]):
                    ends.add("blocks" if cells[other]["cell"] == TILE_CELL else "macros")
                elif other in sequential:
                    ends.add("registers")
                else:
                    following.append(other)
        level = following
    for end in ("macros", "blocks", "registers"):
        if end in ends:
            return end
    return "nothing"


def group_instances(instances, cells, sequential, clock, fanin, fanout):
    groups = {}
    kinds = {"macros": "hold buffers to macros", "blocks": "hold buffers to blocks",
             "registers": "hold buffers to registers", "nothing": "hold buffers to ports"}
    for name, row in instances.items():
        cell = row["cell"]
        if PHYSICAL_ONLY.match(cell):
            groups[name] = "physical cells"
        elif not KIT_CELL.match(cell):
            groups[name] = f"blocks {cell}" if cell == TILE_CELL else f"macros {cell}"
        elif HOLD_BUFFER.match(name):
            groups[name] = kinds[hold_target(name, fanout, cells, sequential)]
        elif PORT_BUFFER.match(name):
            groups[name] = "port buffers"
        elif name in clock and unit_of(name) is None:
            groups[name] = "clock tree"

    # unnamed logic and repair buffers go with the registers they feed, else with their source
    seeds = {}
    for name in instances:
        if name in groups:
            if groups[name].startswith("macros ") and name in cells and unit_of(name) is not None:
                seeds[name] = unit_of(name)
            continue
        if unit_of(name) is not None:
            seeds[name] = unit_of(name)
        elif name in sequential:
            seeds[name] = "top-level registers"
    open_cells = {name for name in cells if name not in groups and name not in seeds}
    passing = {name for name in cells if groups.get(name, "").startswith(("hold buffers", "port buffers"))}
    backward = spread(seeds, open_cells, passing, fanin)
    forward = spread(seeds, open_cells - set(backward), passing, fanout)
    for name in instances:
        if name not in groups:
            groups[name] = seeds.get(name) or backward.get(name) or forward.get(name) or "unattributed logic"
    return groups


def kind_of(name, row, sequential, clock):
    if not KIT_CELL.match(row["cell"]) and not PHYSICAL_ONLY.match(row["cell"]):
        return "macro"
    if name in clock:
        return "clock"
    if name in sequential:
        return "sequential"
    return "combinational"


def read_activity(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path}:{index}: cannot read '{line[:80]}'")
        rates[match.group(1).replace("\\", "")] = number(match.group(2), f"{path}:{index}")
    return rates


def read_macro_power(path):
    # power.macro_mw of the configuration and the files it includes
    added, queue, seen = {}, [path], set()
    while queue:
        file = queue.pop()
        if file in seen:
            continue
        seen.add(file)
        if not file.is_file():
            raise Unreadable(f"{file}: missing")
        try:
            config = tomllib.loads(file.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{file}: {error}")
        include = config.get("include", [])
        queue.extend(Path(name) for name in ([include] if isinstance(include, str) else include))
        for cell, value in config.get("power", {}).get("macro_mw", {}).items():
            added[cell] = float(value)
    return added


def main():
    parser = argparse.ArgumentParser(description="power of one sign-off run by class and by group of instances")
    parser.add_argument("run_dir", type=Path, help="output folder of the level's sign-off run")
    parser.add_argument("--label", default=None, help="name of the run in the printed lines")
    parser.add_argument("--config", type=Path, default=None,
                        help="the level's sign-off configuration, whose power.macro_mw the report adds to each macro")
    parser.add_argument("--activity", action="store_true",
                        help="add each group's mean output toggles per cycle of the busiest clock")
    args = parser.parse_args()
    label = args.label or args.run_dir.name

    try:
        report = read_report(args.run_dir / "report.json")
        instances = read_instances(args.run_dir / "power" / "instances.tsv")
        sequential, clock, (clock_name, period, _) = read_classes(args.run_dir / "power" / "clocks.log")
        cells, inputs = read_netlist(args.run_dir / "layout" / "final.v")
        rates = read_activity(args.run_dir / "activity" / "activity.tcl") if args.activity else {}
        added = read_macro_power(args.config) if args.config else {}
    except (Unreadable, OSError, UnicodeDecodeError) as failure:
        print(f"FAIL power_breakdown {label}: cannot run: {failure}")
        return 1

    missing = [name for name, cell in cells.items() if name not in instances]
    if missing:
        print(f"FAIL power_breakdown {label}: cannot run: {len(missing)} netlist instances have no power, "
              f"such as {missing[0]}")
        return 1

    fanin, fanout = connect(cells, inputs)
    groups = group_instances(instances, cells, sequential, clock, fanin, fanout)

    # classes
    total_mw = report["power_mw"]
    by_class, by_part = Counter(), Counter()
    table = defaultdict(Counter)
    counts, toggles, outputs = Counter(), Counter(), Counter()
    for name, row in instances.items():
        kind = kind_of(name, row, sequential, clock)
        watts = row["total"] * 1e3
        by_class[kind] += watts
        for part in ("internal", "switching", "leakage"):
            by_part[part] += row[part] * 1e3
        group = groups[name]
        table[group][kind] += watts
        table[group]["total"] += watts
        counts[group] += 1
        if args.activity and name in cells and KIT_CELL.match(row["cell"]):
            for pin, _ in cells[name]["pins"]:
                if pin in OUTPUT_PINS and f"{name}.{pin}" in rates:
                    toggles[group] += rates[f"{name}.{pin}"] * period
                    outputs[group] += 1

    failures = []

    # The report adds power.macro_mw to each macro, and a hardened block's own run, outside
    # the instance table. The configuration shares it out, and the rest goes to the blocks.
    outside = report["macro_power_mw"] - by_class["macro"]
    blocks = [group for group in table if group.startswith("blocks ")]
    for group in [group for group in table if group.startswith("macros ")]:
        cell = group.split()[1]
        if cell in added:
            table[group]["macro"] += added[cell] * counts[group]
            table[group]["total"] += added[cell] * counts[group]
            outside -= added[cell] * counts[group]
    notes = []
    if abs(outside) > TOLERANCE * total_mw:
        if args.config and len(blocks) == 1 and outside > 0:
            table[blocks[0]]["macro"] += outside
            table[blocks[0]]["total"] += outside
            notes.append(f"{blocks[0]}: {outside:.3f} mW by the report outside the instance table, "
                         f"{outside / counts[blocks[0]]:.3f} mW each")
        else:
            failures.append(f"{outside:.3f} mW of macro power by the report is outside the instance table"
                            + ("" if args.config else " (--config gives power.macro_mw)"))
    for group in blocks:
        if table[group]["total"] <= TOLERANCE * total_mw:
            notes.append(f"{group}: the report counts {table[group]['total']:.3f} mW for {counts[group]} blocks")

    print(f"power of {label}: {total_mw:.3f} mW by the report")
    if args.activity:
        print(f"toggles: mean transitions of the group's cell outputs per cycle of {clock_name}")
    print()
    print(f"{'class':<16}{'instances mW':>14}{'report mW':>12}")
    for kind in CLASSES:
        reported = report[f"{kind}_power_mw"]
        print(f"{kind:<16}{by_class[kind]:>14.3f}{reported:>12.3f}")
        if kind != "macro" and abs(by_class[kind] - reported) > TOLERANCE * total_mw:
            failures.append(f"{kind} power {by_class[kind]:.3f} mW from the instances, {reported:.3f} mW reported")
    for part in ("internal", "switching", "leakage"):
        reported = report[f"{part}_power_mw"]
        print(f"{part:<16}{by_part[part]:>14.3f}{reported:>12.3f}")
        if abs(by_part[part] - reported) > TOLERANCE * total_mw:
            failures.append(f"{part} power {by_part[part]:.3f} mW from the instances, {reported:.3f} mW reported")
    print()

    heading = f"{'group':<40}{'cells':>8}" + "".join(f"{kind:>15}" for kind in CLASSES) + f"{'total mW':>11}{'share':>8}"
    if args.activity:
        heading += f"{'toggles':>9}"
    print(heading)
    summed = 0.0
    for group in sorted(table, key=lambda group: -table[group]["total"]):
        values = table[group]
        summed += values["total"]
        line = f"{group:<40}{counts[group]:>8}" + "".join(f"{values[kind]:>15.3f}" for kind in CLASSES)
        line += f"{values['total']:>11.3f}{100 * values['total'] / total_mw:>7.1f}%"
        if args.activity:
            line += f"{toggles[group] / outputs[group]:>9.3f}" if outputs[group] else f"{'':>9}"
        print(line)
    print(f"{'total':<40}{len(instances):>8}" + "".join(f"{sum(table[group][kind] for group in table):>15.3f}" for kind in CLASSES)
          + f"{summed:>11.3f}")
    if abs(summed - total_mw) > TOLERANCE * total_mw:
        failures.append(f"groups add up to {summed:.3f} mW against {total_mw:.3f} mW reported")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL power_breakdown {label}: {failure}")
    if failures:
        return 1
    print(f"PASS power_breakdown {label}: groups add up to {summed:.3f} mW of {total_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
