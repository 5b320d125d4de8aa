#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import Unreadable, read_die, read_tiles, write_png

KIT_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
BANKS = ("fakeregfile_64x64", "fakeregfile_128x64")
SCALE = 4.0
COLOURS = {
    "die": (64, 64, 64),
    "core": (150, 150, 150),
    "tile": (168, 196, 224),
    "bank": (176, 214, 140),
    "core_clk": (224, 32, 32),
    "fabric_clk": (32, 64, 224),
    "tile_island": (240, 150, 0),
}


def lef_size(path, macro):
    text = path.read_text()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % macro, text, re.S)
    if not match:
        raise Unreadable(f"{path}: no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def components(path, pattern):
    units = None
    found = []
    statement = ""
    section = False
    for line in path.open():
        if not section:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            section = line.startswith("COMPONENTS")
            continue
        if line.startswith("END COMPONENTS"):
            return found
        statement += line
        if ";" not in line:
            continue
        tokens = statement.split()
        statement = ""
        if len(tokens) > 2 and re.match(pattern, tokens[1] + " " + tokens[2]):
            for place in ("FIXED", "PLACED"):
                if place in tokens:
                    index = tokens.index(place)
                    found.append((tokens[1], tokens[2], int(tokens[index + 2]) / units, int(tokens[index + 3]) / units))
                    break
            else:
                raise Unreadable(f"{path}: {tokens[1]} is not placed")
    raise Unreadable(f"{path}: no complete COMPONENTS section")


def islands(path, plan):
    clocks = {}
    for line in plan.read_text().splitlines():
        if line and not line.startswith("#"):
            fields = line.split()
            clocks[fields[0]] = fields[3]
    places = {}
    for name, master, x, y in components(path, r"spare_\d\d_"):
        places.setdefault(name[:8], []).append((x, y))
    if set(places) != set(clocks):
        raise Unreadable(f"{path}: islands {sorted(places)} against {sorted(clocks)} in {plan}")
    return {name: (sum(x for x, y in cells) / len(cells) + 1.5, sum(y for x, y in cells) / len(cells) + 0.27, clocks[name])
            for name, cells in places.items()}


def main():
    parser = argparse.ArgumentParser(description="Draw the top with its tiles, banks and spare islands.")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--top-plan", type=Path, required=True)
    parser.add_argument("--tile-def", type=Path, required=True)
    parser.add_argument("--tile-plan", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        x0, y0, x1, y1 = read_die(args.top_def)
        tile_width, tile_height = read_die(args.tile_def)[2:]
        tiles = read_tiles(args.top_def, "vsb_tile")
        banks = components(args.top_def, r"\S+ (%s)$" % "|".join(BANKS))
        sizes = {bank: lef_size(KIT_LEF / f"{bank}.lef", bank) for bank in BANKS}
        top_islands = islands(args.top_def, args.top_plan)
        tile_islands = islands(args.tile_def, args.tile_plan)
    except (Unreadable, OSError) as error:
        sys.exit(f"FAIL spare_picture: cannot run: {error}")

    width = int((x1 - x0) * SCALE)
    height = int((y1 - y0) * SCALE)
    pixels = [[COLOURS["core"]] * width for row in range(height)]

    def box(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * SCALE)), min(height, int((y1 - bottom) * SCALE))):
            line = pixels[row]
            for column in range(max(0, int((left - x0) * SCALE)), min(width, int((right - x0) * SCALE))):
                line[column] = colour

    for name, (tx, ty, orientation) in tiles.items():
        box(tx, ty, tx + tile_width, ty + tile_height, COLOURS["tile"])
        for island, (ix, iy, clock) in tile_islands.items():
            iy = tile_height - iy if orientation in ("FS", "S") else iy
            ix = tile_width - ix if orientation in ("FN", "S") else ix
            box(tx + ix - 2, ty + iy - 2, tx + ix + 2, ty + iy + 2, COLOURS["tile_island"])
    for name, master, bx, by in banks:
        bank_width, bank_height = sizes[master]
        box(bx, by, bx + bank_width, by + bank_height, COLOURS["bank"])
    for name, (ix, iy, clock) in top_islands.items():
        box(ix - 3, iy - 3, ix + 3, iy + 3, COLOURS[clock])
    for row in (0, 1, height - 2, height - 1):
        pixels[row] = [COLOURS["die"]] * width
    for line in pixels:
        line[0] = line[1] = line[-1] = line[-2] = COLOURS["die"]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, width, height, pixels, {"Title": "vsb_top spare islands", "Source": f"{args.run}, generated by scripts/spare_picture.py"})
    print(f"spare_picture: {len(top_islands)} top islands and {len(tile_islands)} in each of {len(tiles)} tiles, written to {args.out}")


if __name__ == "__main__":
    main()
