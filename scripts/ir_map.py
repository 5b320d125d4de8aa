#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import struct
import sys
import textwrap
import zlib
from pathlib import Path

SUPPLY = 0.63
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# share of the 3% limit at 1.25 times peak power, and bin edge in um
LEVELS = {
    "tile": {"design": "vsb_tile", "share_pct": 0.75, "bin": 1.0},
    "top": {"design": "vsb_top", "share_pct": 2.25, "bin": 4.0},
}
# the 1.15 GHz grade splits the limit as 0.6% for the tile and 2.4% for the top
GRADE_SHARES = {
    "1050": {"tile": 0.75, "top": 2.25},
    "1150": {"tile": 0.6, "top": 2.4},
}
LIMIT_PCT = 3.0
TILES = 8
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PIXELS_PER_BIN = 6
GAP = 12
BAR_HEIGHT = 14
BACKGROUND = (96, 96, 96)
EMPTY = (160, 160, 160)
OVER = (220, 30, 30)
FRAME = (255, 255, 255)

# dark blue to yellow
SCALE = [
    (0.00, (48, 18, 59)),
    (0.25, (50, 100, 200)),
    (0.50, (30, 170, 150)),
    (0.75, (140, 210, 70)),
    (1.00, (250, 230, 40)),
]


class Unreadable(Exception):
    pass


def read_die(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    units = None
    with path.open() as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
            if match:
                if units is None:
                    raise Unreadable(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{path}: no rectangular DIEAREA")


def read_tiles(path, master):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    units = None
    tiles = {}
    section = False
    statement = ""
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            if not section:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                section = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                raise Unreadable(f"{path}:{number}: cannot read component '{' '.join(tokens)[:80]}'")
            if tokens[2] != master:
                continue
            name = tokens[1].replace("\\", "")
            for place in ("FIXED", "PLACED"):
                if place in tokens:
                    index = tokens.index(place)
                    break
            else:
                raise Unreadable(f"{path}:{number}: {name} is not placed")
            try:
                x = int(tokens[index + 2]) / units
                y = int(tokens[index + 3]) / units
                orientation = tokens[index + 5]
            except (IndexError, ValueError, TypeError):
                raise Unreadable(f"{path}:{number}: cannot read the placement of {name}")
            tiles[name] = (x, y, orientation)
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if len(tiles) != TILES:
        raise Unreadable(f"{path}: {len(tiles)} instances of {master}, not {TILES}")
    return tiles


# A hardened tile's power is not in the top's instance table: the top's power check adds
# the tile's own run's figure to each placement and says so in a note of its report.
TILE_POWER_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")


def read_tile_power(report, names, design):
    try:
        notes = json.loads(report.read_text())["checks"]["power"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report}: no notes of the power check ({error})")
    for note in notes:
        match = TILE_POWER_NOTE.match(str(note))
        if match and match.group(1) == design:
            return {name: float(match.group(2)) for name in names}
    return {name: 0.0 for name in names}


def check_tile_report(top_report, tile_report, design):
    try:
        inputs = json.loads(top_report.read_text())["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{top_report}: no inputs ({error})")
    read = [digest for name, digest in inputs.items() if name.endswith(f"{tile_report.parent.name}/report.json")]
    if not read:
        raise Unreadable(f"{top_report}: names no report of {design} in {tile_report.parent.name} among its inputs, "
                         f"so the tile run it read is unknown")
    if not tile_report.is_file():
        raise Unreadable(f"{tile_report}: missing")
    if hashlib.sha256(tile_report.read_bytes()).hexdigest() not in read:
        raise Unreadable(f"{tile_report}: not the tile report that the top's run read")


def read_power(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    try:
        power = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power figure ({error})")
    if not isinstance(power, (int, float)) or power <= 0:
        raise Unreadable(f"{path}: power figure {power!r} is not a positive number")
    return float(power)


def read_rail(path, rail, die):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    x0, y0, x1, y1 = die
    nodes = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise Unreadable(f"{path}:1: header is not {','.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6 or not fields[0]:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            instance, terminal, layer, x, y, voltage = fields
            if terminal != rail:
                raise Unreadable(f"{path}:{number}: terminal {terminal} on the {rail} rail")
            try:
                x = float(x)
                y = float(y)
                voltage = float(voltage)
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                raise Unreadable(f"{path}:{number}: node ({x}, {y}) outside the die")
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            nodes.append((drop, x, y, instance))
    if not nodes:
        raise Unreadable(f"{path}: no node")
    return nodes


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def bin_worst(nodes, die, edge):
    x0, y0, x1, y1 = die
    columns = max(1, int((x1 - x0) / edge + 0.999999))
    rows = max(1, int((y1 - y0) / edge + 0.999999))
    worst = [[None] * columns for _ in range(rows)]
    for drop, x, y, _ in nodes:
        column = min(int((x - x0) / edge), columns - 1)
        row = min(int((y - y0) / edge), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return worst


def write_png(path, width, height, pixels, notes):
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")) for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def draw_map(path, grids, full_scale, notes):
    rows = len(grids[0])
    columns = len(grids[0][0])
    panel_width = columns * PIXELS_PER_BIN
    panel_height = rows * PIXELS_PER_BIN
    width = len(grids) * panel_width + (len(grids) + 1) * GAP
    height = panel_height + BAR_HEIGHT + 3 * GAP
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # one panel a rail, north up
    for index, grid in enumerate(grids):
        left = GAP + index * (panel_width + GAP)
        worst = max(((value, row, column) for row, line in enumerate(grid) for column, value in enumerate(line) if value is not None))
        for row, line in enumerate(grid):
            top = GAP + (rows - 1 - row) * PIXELS_PER_BIN
            for column, value in enumerate(line):
                fill = EMPTY if value is None else colour(value * PEAK_SCALE / full_scale)
                for y in range(top, top + PIXELS_PER_BIN):
                    pixels[y][left + column * PIXELS_PER_BIN:left + (column + 1) * PIXELS_PER_BIN] = [fill] * PIXELS_PER_BIN

        # frame the worst bin
        _, row, column = worst
        top = GAP + (rows - 1 - row) * PIXELS_PER_BIN
        start = left + column * PIXELS_PER_BIN
        for offset in range(-1, PIXELS_PER_BIN + 1):
            for y, x in ((top - 1, start + offset), (top + PIXELS_PER_BIN, start + offset),
                         (top + offset, start - 1), (top + offset, start + PIXELS_PER_BIN)):
                if 0 <= y < height and 0 <= x < width:
                    pixels[y][x] = FRAME

    # colour bar from no drop to the level's share
    bar_top = panel_height + 2 * GAP
    bar_width = width - 2 * GAP
    over_width = bar_width // 20
    for x in range(bar_width):
        fill = OVER if x >= bar_width - over_width else colour(x / (bar_width - over_width - 1))
        for y in range(bar_top, bar_top + BAR_HEIGHT):
            pixels[y][GAP + x] = fill

    write_png(path, width, height, pixels, notes)


def tile_positions(tiles, tile_die, die):
    width = tile_die[2] - tile_die[0]
    height = tile_die[3] - tile_die[1]
    middle = (die[1] + die[3]) / 2
    positions = {}
    for name, (x, y, orientation) in tiles.items():
        across, up = (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)
        row = "south" if y + up / 2 < middle else "north"
        positions[name] = {"row": row, "orientation": ORIENTATIONS.get(orientation, orientation),
                           "box": (x, y, x + across, y + up)}
    for row in ("south", "north"):
        names = sorted((place["box"][0], name) for name, place in positions.items() if place["row"] == row)
        for column, (_, name) in enumerate(names, start=1):
            positions[name]["column"] = column
    return positions


def drop_at_tiles(path, nodes, positions):
    drops = {}
    for drop, x, y, instance in nodes:
        # the top's tie cells take the tile's name as a prefix, so only the exact name counts
        name = instance.replace("\\", "")
        if name not in positions:
            continue
        x0, y0, x1, y1 = positions[name]["box"]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            raise Unreadable(f"{path}: node of {name} at ({x}, {y}) lies outside the tile")
        drops[name] = max(drops.get(name, drop), drop)
    missing = [name for name in sorted(positions) if name not in drops]
    if missing:
        raise Unreadable(f"{path}: no row for {', '.join(missing)}")
    return drops


def position_order(positions):
    return sorted(positions, key=lambda name: (positions[name]["row"] == "north", positions[name]["column"]))


def combined_verdict(total, power):
    if power <= 0:
        return "not valid"
    return "met" if total * PEAK_SCALE <= LIMIT_PCT / 100 * SUPPLY else "missed"


def combined_lines(combined, positions, top_power, tile_power):
    limit = LIMIT_PCT / 100 * SUPPLY
    low = min(top_power.values())
    high = max(top_power.values())
    counted = f"{low:.2f} mW" if high - low < 0.005 else f"between {low:.2f} and {high:.2f} mW"
    title = "Drop at the tile positions"
    lines = [title, "-" * len(title), ""]
    lines += paragraph(
        f"The requirements allow a static drop of {LIMIT_PCT:g}% per rail at 1.25 times peak power "
        f"to both levels together, which is {limit * 1000:.3f} mV of {SUPPLY} V. The combined drop at "
        f"a tile position is the top's drop at that tile's supply terminal plus the tile's own worst "
        f"drop on the rail, both at 1.25 times peak power. The tile's figure comes from the tile's "
        f"sign-off run whose report the top's run read, which analyses the tile at {tile_power:.2f} mW "
        f"with ideal supplies at its pins, so it is the same at every position. The top's run counted "
        f"each tile at {counted}.")
    lines += paragraph(
        "The top's voltage file holds one node for each supply terminal of a tile, near the middle "
        "of the tile, and none for its separate pin shapes. The top's figure is the drop at that "
        "node, so a larger drop along the tile's stripes away from it is not shown.")
    if low <= 0:
        lines += paragraph(
            "A tile that the top's run counted at no power leaves its own current out of the top's "
            "drop at its terminal, so its position is marked not valid.")
    for rail, (tile_worst, drops) in combined.items():
        tile_drop = tile_worst[0] * PEAK_SCALE
        lines += [
            f".. list-table:: {rail} at 1.25 times peak power",
            "   :header-rows: 1",
            "",
            "   * - instance",
            "     - row",
            "     - column",
            "     - orientation",
            "     - top at its terminal",
            "     - tile's own worst",
            "     - sum",
            f"     - within {LIMIT_PCT:g}%",
        ]
        for name in position_order(positions):
            place = positions[name]
            top_drop = drops[name] * PEAK_SCALE
            total = drops[name] + tile_worst[0]
            lines += [
                f"   * - ``{name}``",
                f"     - {place['row']}",
                f"     - {place['column']}",
                f"     - {place['orientation']}",
                f"     - {top_drop * 1000:.2f} mV, {top_drop / SUPPLY * 100:.3f}%",
                f"     - {tile_drop * 1000:.2f} mV, {tile_drop / SUPPLY * 100:.3f}%",
                f"     - {total * PEAK_SCALE * 1000:.2f} mV, {total * PEAK_SCALE / SUPPLY * 100:.3f}%",
                f"     - {combined_verdict(total, top_power[name])}",
            ]
        lines += [""]
    return lines


def summary(nodes):
    worst = max(nodes)
    mean = sum(node[0] for node in nodes) / len(nodes)
    return worst, mean


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False).split("\n") + [""]


def write_table(path, level, run, power, die, edge, results, picture, extra=()):
    share = LEVELS[level]["share_pct"]
    full_scale = share / 100 * SUPPLY
    design = LEVELS[level]["design"]
    x0, y0, x1, y1 = die
    title = f"IR map of the {level}"
    lines = textwrap.wrap(f".. Generated by scripts/ir_map.py from the node voltages of {run}. Do not edit.",
                          width=78, subsequent_indent="   ", break_on_hyphens=False) + [""]
    lines += [title, "=" * len(title), ""]
    lines += paragraph(
        f"Static drop of ``{design}`` on each rail, from {run}, which analyses the workload's "
        f"activity at {power:.2f} mW. Static drop scales with current, and at a fixed supply the "
        f"current scales with power, so the drops at 1.25 times peak power are the run's drops "
        f"times 1.25. The level's share of the limit is {share}% at 1.25 times peak power, which "
        f"is {full_scale * 1000:.3f} mV of {SUPPLY} V. The nodes are the supply pins of the cells, "
        f"and the mean is taken over them.")
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - rail",
        "     - nodes",
        "     - worst at the workload's power",
        "     - mean at the workload's power",
        "     - worst at 1.25 x",
        "     - mean at 1.25 x",
        "     - share at 1.25 x",
        "     - worst node",
    ]
    for rail, (count, (worst, mean)) in results.items():
        drop, x, y, instance = worst
        verdict = "met" if drop * PEAK_SCALE <= full_scale else "missed"
        lines += [
            f"   * - {rail}",
            f"     - {count:,}",
            f"     - {drop * 1000:.2f} mV, {drop / SUPPLY * 100:.3f}%",
            f"     - {mean * 1000:.3f} mV, {mean / SUPPLY * 100:.4f}%",
            f"     - {drop * PEAK_SCALE * 1000:.2f} mV, {drop * PEAK_SCALE / SUPPLY * 100:.3f}%",
            f"     - {mean * PEAK_SCALE * 1000:.3f} mV, {mean * PEAK_SCALE / SUPPLY * 100:.4f}%",
            f"     - {share}%, {verdict}",
            f"     - ``{instance}`` at ({x:.2f}, {y:.2f}) um",
        ]
    lines += [
        "",
        f".. image:: {picture.name}",
        "   :alt: worst static drop per bin at 1.25 times peak power, VDD left and VSS right",
        "",
    ]
    lines += paragraph(
        f"The map shows the worst drop at 1.25 times peak power in each bin of {edge:g} x {edge:g} um "
        f"over the die of {x1 - x0:.3f} x {y1 - y0:.3f} um, VDD on the left and VSS on the right, "
        f"north up. The colour runs from dark blue at no drop to yellow at the level's share of "
        f"{full_scale * 1000:.3f} mV, as the bar below the panels shows. Red marks a bin above the "
        f"share, grey a bin without a supply node, and a white frame the worst bin of each rail.")
    lines += extra
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="IR map of one level at 1.25 times peak power")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("run_dir", type=Path, help="output folder of the level's sign-off run")
    parser.add_argument("--run", required=True, help="the run as the table names it")
    parser.add_argument("--out", type=Path, default=Path("doc/ir"))
    parser.add_argument("--tile-run", type=Path, help="output folder of the tile's sign-off run, for the top")
    parser.add_argument("--grade", choices=sorted(GRADE_SHARES), default="1050", help="speed grade, for the shares")
    arguments = parser.parse_args()
    for name, share in GRADE_SHARES[arguments.grade].items():
        LEVELS[name]["share_pct"] = share

    level = arguments.level
    run_dir = arguments.run_dir
    failures = []
    die = None
    power = None
    try:
        die = read_die(run_dir / "layout" / "final.def")
    except Unreadable as error:
        failures.append(str(error))
    try:
        power = read_power(run_dir / "report.json")
    except Unreadable as error:
        failures.append(str(error))

    rails = {}
    for rail in RAILS:
        path = run_dir / "ir" / f"{rail}.voltage.csv"
        if die is None:
            if not path.is_file():
                failures.append(f"{path}: missing")
            continue
        try:
            rails[rail] = read_rail(path, rail, die)
        except Unreadable as error:
            failures.append(str(error))

    # tile positions of the top
    tile_run = arguments.tile_run
    tile_design = LEVELS["tile"]["design"]
    combined = {}
    positions = None
    top_power = None
    if level == "tile" and tile_run is not None:
        failures.append("--tile-run is for the top only")
    if level == "top" and tile_run is None:
        failures.append("no tile run (--tile-run), so the combined drop at the tile positions cannot be given")
    if level == "top" and tile_run is not None:
        tile_die = None
        tile_power = None
        tile_rails = {}
        try:
            check_tile_report(run_dir / "report.json", tile_run / "report.json", tile_design)
        except Unreadable as error:
            failures.append(str(error))
        try:
            tile_die = read_die(tile_run / "layout" / "final.def")
        except Unreadable as error:
            failures.append(str(error))
        try:
            tile_power = read_power(tile_run / "report.json")
        except Unreadable as error:
            failures.append(str(error))
        for rail in RAILS:
            path = tile_run / "ir" / f"{rail}.voltage.csv"
            if tile_die is None:
                if not path.is_file():
                    failures.append(f"{path}: missing")
                continue
            try:
                tile_rails[rail] = read_rail(path, rail, tile_die)
            except Unreadable as error:
                failures.append(str(error))
        try:
            tiles = read_tiles(run_dir / "layout" / "final.def", tile_design)
            if tile_die is not None and die is not None:
                positions = tile_positions(tiles, tile_die, die)
        except Unreadable as error:
            failures.append(str(error))
        if positions is not None:
            try:
                top_power = read_tile_power(run_dir / "report.json", positions, tile_design)
            except Unreadable as error:
                failures.append(str(error))
            for rail in RAILS:
                if rail not in rails or rail not in tile_rails:
                    continue
                try:
                    drops = drop_at_tiles(run_dir / "ir" / f"{rail}.voltage.csv", rails[rail], positions)
                    combined[rail] = (max(tile_rails[rail]), drops)
                except Unreadable as error:
                    failures.append(str(error))

    if failures:
        for failure in dict.fromkeys(failures):
            print(f"FAIL ir_map {level}: cannot run: {failure}")
        return 1

    edge = LEVELS[level]["bin"]
    full_scale = LEVELS[level]["share_pct"] / 100 * SUPPLY
    arguments.out.mkdir(parents=True, exist_ok=True)
    picture = arguments.out / f"{level}_ir.png"
    table = arguments.out / f"{level}_ir.rst"
    notes = {
        "Software": "scripts/ir_map.py",
        "Description": f"Generated by scripts/ir_map.py from the node voltages of {arguments.run}: "
                       f"worst static drop per bin at 1.25 times peak power, VDD left and VSS right.",
    }
    draw_map(picture, [bin_worst(rails[rail], die, edge) for rail in RAILS], full_scale, notes)
    results = {rail: (len(rails[rail]), summary(rails[rail])) for rail in RAILS}
    extra = combined_lines(combined, positions, top_power, tile_power) if combined else []
    write_table(table, level, arguments.run, power, die, edge, results, picture, extra)

    status = 0
    for rail, (_, ((drop, x, y, instance), mean)) in results.items():
        scaled = drop * PEAK_SCALE / SUPPLY * 100
        verdict = "PASS" if drop * PEAK_SCALE <= full_scale else "FAIL"
        print(f"{verdict} ir_map {level} {rail}: worst {scaled:.3f}% at 1.25 x (share {LEVELS[level]['share_pct']}%), "
              f"mean {mean * PEAK_SCALE / SUPPLY * 100:.4f}%, at {instance} ({x:.2f}, {y:.2f})")
        if verdict == "FAIL":
            status = 1
    for rail, (tile_worst, drops) in combined.items():
        name = max(drops, key=lambda name: (drops[name], name))
        place = positions[name]
        total = (drops[name] + tile_worst[0]) * PEAK_SCALE / SUPPLY * 100
        verdicts = [combined_verdict(drops[name] + tile_worst[0], top_power[name]) for name in drops]
        verdict = "PASS" if all(verdict == "met" for verdict in verdicts) else "FAIL"
        print(f"{verdict} ir_map top {rail} tile positions: worst {total:.3f}% at 1.25 x (limit {LIMIT_PCT:g}%) "
              f"at {name} ({place['row']} row, column {place['column']}, {place['orientation']}), "
              f"top {drops[name] * PEAK_SCALE / SUPPLY * 100:.3f}% and tile {tile_worst[0] * PEAK_SCALE / SUPPLY * 100:.3f}%, "
              f"{verdicts.count('missed')} of {len(drops)} over, {verdicts.count('not valid')} not valid")
        if verdict == "FAIL":
            status = 1
    unpowered = [name for name in position_order(positions) if top_power[name] <= 0] if combined else []
    if unpowered:
        print(f"FAIL ir_map top tile positions: the top's run counted {', '.join(unpowered)} at 0 mW, "
              f"so the top's drop at their terminals leaves out their current")
        status = 1
    print(f"wrote {picture} and {table}")
    return status


if __name__ == "__main__":
    sys.exit(main())
