#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import Unreadable, write_png
from spare_picture import components

KIT_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
SCALE = 32.0
MARGIN = 3.0
COLOURS = {
    "background": (236, 236, 236),
    "cell": (170, 170, 170),
    "spare": (240, 170, 60),
    "used": (32, 64, 224),
    "count": (40, 150, 60),
    "M1": (120, 120, 120),
    "M2": (210, 40, 40),
    "M3": (0, 150, 150),
    "M4": (150, 60, 190),
}


def cell_sizes():
    sizes = {}
    for lef in sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")):
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable(f"no cell LEF in {KIT_LEF}")
    return sizes


# every routed net's segments, each as its layer and points in microns
def routes(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        raise Unreadable(f"{path}: no units or no complete NETS section")
    units = int(units.group(1))
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);(?=\n)", text[start:end], re.S):
        segments = set()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            segments.add(" ".join(segment.split()))
        nets[match.group(1)] = segments
    return nets, units


def points(segment, units):
    tokens = segment.split()
    layer = tokens[0]
    found = []
    x = y = None
    for point in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment.split(" RECT ")[0]):
        x = x if point[0] == "*" else int(point[0]) / units
        y = y if point[1] == "*" else int(point[1]) / units
        found.append((x, y))
    return layer, found


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and wires that a fix in metal changed.")
    parser.add_argument("--start-def", type=Path, required=True)
    parser.add_argument("--def", dest="final_def", type=Path, required=True)
    parser.add_argument("--used", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        sizes = cell_sizes()
        used = set()
        for line in args.used.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[0])
        if not used:
            raise Unreadable(f"{args.used}: no spare cell listed")
        cells = components(args.final_def, r"\S+ \S+_ASAP7_75t_\w+$")
        before, units = routes(args.start_def)
        after, _ = routes(args.final_def)
    except (Unreadable, OSError) as error:
        sys.exit(f"FAIL eco_picture: cannot run: {error}")

    changed = {name: after.get(name, set()) - before.get(name, set()) for name in set(before) | set(after)}
    changed = {name: segments for name, segments in changed.items() if segments}
    lines = []
    for name, segments in sorted(changed.items()):
        for segment in segments:
            layer, found = points(segment, units)
            if layer in COLOURS:
                lines.append((layer, found))
    placed = {name: (master, x, y) for name, master, x, y in cells}
    marked = [name for name in used if name in placed]
    marked += [name for name in placed if name.startswith("u_axi_master.outstanding")]
    if len(marked) < len(used) + 4:
        sys.exit(f"FAIL eco_picture: {len(marked)} of the listed spares and the count's registers placed in {args.final_def}")

    xs = [placed[name][1] for name in marked] + [x for layer, found in lines for x, y in found]
    ys = [placed[name][2] for name in marked] + [y for layer, found in lines for x, y in found]
    x0, x1 = min(xs) - MARGIN, max(xs) + MARGIN
    y0, y1 = min(ys) - MARGIN, max(ys) + MARGIN
    width = int((x1 - x0) * SCALE)
    height = int((y1 - y0) * SCALE)
    pixels = [[COLOURS["background"]] * width for row in range(height)]

    def box(left, bottom, right, top, colour, filled):
        rows = range(max(0, int((y1 - top) * SCALE)), min(height, int((y1 - bottom) * SCALE)))
        columns = range(max(0, int((left - x0) * SCALE)), min(width, int((right - x0) * SCALE)))
        for row in rows:
            for column in columns:
                edge = row in (rows.start, rows.stop - 1) or column in (columns.start, columns.stop - 1)
                if filled or edge:
                    pixels[row][column] = colour

    def line(start, end, colour):
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * SCALE) + 1
        for step in range(steps + 1):
            x = start[0] + (end[0] - start[0]) * step / steps
            y = start[1] + (end[1] - start[1]) * step / steps
            for row in range(int((y1 - y) * SCALE) - 1, int((y1 - y) * SCALE) + 2):
                for column in range(int((x - x0) * SCALE) - 1, int((x - x0) * SCALE) + 2):
                    if 0 <= row < height and 0 <= column < width:
                        pixels[row][column] = colour

    for name, (master, x, y) in placed.items():
        if x + 1 < x0 or x > x1 or y > y1 or y + 1 < y0 or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if name in used:
            box(x, y, x + cell_width, y + cell_height, COLOURS["used"], True)
        elif name.startswith("u_axi_master.outstanding"):
            box(x, y, x + cell_width, y + cell_height, COLOURS["count"], True)
        elif re.match(r"spare_\d\d_", name):
            box(x, y, x + cell_width, y + cell_height, COLOURS["spare"], True)
        elif not master.startswith(("FILLER", "TAPCELL")):
            box(x, y, x + cell_width, y + cell_height, COLOURS["cell"], False)
    for layer in ("M1", "M2", "M3", "M4"):
        for drawn, found in lines:
            if drawn == layer:
                for start, end in zip(found, found[1:]):
                    line(start, end, COLOURS[layer])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, width, height, pixels, {"Title": "vsb_top fix in metal", "Source": f"{args.run}, generated by scripts/eco_picture.py"})
    print(f"eco_picture: {len(changed)} changed nets, {len(lines)} new wire segments, {len(used)} spare cells used, "
          f"{x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f} um, written to {args.out}")


if __name__ == "__main__":
    main()
