#!/usr/bin/env python3
"""Release 1.6's top against release 1.5's ECO'd top: the DEF, netlist and parasitics byte for
byte, and the GDS equal outside the tile's cell, whose layout is the new tile's."""
import argparse
import filecmp
import sys
from pathlib import Path

import klayout.db as db

TOP = "vsb_top"
TILE = "vsb_tile"


class Unreadable(Exception):
    pass


def read_gds(path):
    if not Path(path).is_file():
        raise Unreadable(f"missing {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def own_shapes(layout, cell):
    """{(layer, datatype): region} of a cell's own shapes, its instances left out."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def instances(layout, cell):
    return sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans)) for instance in cell.each_inst())


def flat_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region.merged()
    return shapes


def differing_layers(first, second):
    layers = sorted(set(first) | set(second))
    found = []
    for layer in layers:
        empty = db.Region()
        if not (first.get(layer, empty) ^ second.get(layer, empty)).is_empty():
            found.append(f"{layer[0]}/{layer[1]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, type=Path, help="release 1.5's build of the ECO'd top")
    parser.add_argument("--top", required=True, type=Path, help="release 1.6's build of the top")
    parser.add_argument("--tile-gds", required=True, type=Path, help="the new tile's GDS")
    arguments = parser.parse_args()

    failures = 0

    def check(name, ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} same_top {name}: {text}")

    try:
        for name in ("final.def", "final.v", "final.spef"):
            start, top = arguments.start / name, arguments.top / name
            for path in (start, top):
                if not path.is_file():
                    raise Unreadable(f"missing {path}")
            same = filecmp.cmp(start, top, shallow=False)
            check(name, same, f"{top} {'equals' if same else 'differs from'} {start} byte for byte")

        old, new, tile = (read_gds(path) for path in (arguments.start / "final.gds", arguments.top / "final.gds",
                                                       arguments.tile_gds))
        for layout, path in ((old, arguments.start), (new, arguments.top)):
            if not layout.has_cell(TOP) or not layout.has_cell(TILE):
                raise Unreadable(f"{path}/final.gds has no {TOP} or {TILE} cell")
        old_top, new_top = old.cell(TOP), new.cell(TOP)
        layers = differing_layers(own_shapes(old, old_top), own_shapes(new, new_top))
        check("top shapes", not layers, f"the top cell's own shapes differ on {layers}" if layers
              else "the top cell's own shapes are equal on every layer")
        same = instances(old, old_top) == instances(new, new_top)
        check("top instances", same, f"{len(instances(new, new_top))} instances, "
              + ("each with release 1.5's cell and place" if same else "not those of release 1.5"))

        outside = sorted({name for name, _ in instances(new, new_top)} - {TILE})
        changed = []
        for name in outside:
            if not old.has_cell(name):
                changed.append(f"{name} new")
            elif differing_layers(flat_shapes(old, old.cell(name)), flat_shapes(new, new.cell(name))):
                changed.append(name)
        check("top cells", not changed, f"{len(outside)} cells that the top places besides the tile, changed {changed[:4]}")

        if not tile.has_cell(TILE):
            raise Unreadable(f"{arguments.tile_gds} has no {TILE} cell")
        layers = differing_layers(flat_shapes(new, new.cell(TILE)), flat_shapes(tile, tile.cell(TILE)))
        check("tile", not layers, f"the top's {TILE} differs from {arguments.tile_gds} on {layers}" if layers
              else f"the top's {TILE} equals {arguments.tile_gds} on every layer")
        layers = differing_layers(flat_shapes(old, old.cell(TILE)), flat_shapes(new, new.cell(TILE)))
        print(f"same_top: the tile's layout differs from release 1.5's on {len(layers)} layers")
    except (OSError, RuntimeError, Unreadable) as error:
        print(f"FAIL same_top: cannot run: {error}")
        return 1
    print(f"{'FAIL' if failures else 'PASS'} same_top: {failures} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
