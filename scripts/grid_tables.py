#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")

# bumps of the package drawing, from the die's southwest corner
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 16.0

TOLERANCE = 1e-6


class Unreadable(Exception):
    pass


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def histogram(values, limit=3):
    # the most frequent values with their counts; rare ones only as a count
    counts = Counter(round(value, 4) for value in values)
    if not counts:
        return "none"
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    total = sum(counts.values())
    shown = [item for position, item in enumerate(ranked) if position < limit and (position == 0 or item[1] * 50 >= total)]
    text = ", ".join(f"{number(value)} ({count:,})" for value, count in shown)
    rest = sum(count for _, count in ranked[len(shown):])
    if rest:
        others = len(ranked) - len(shown)
        text += f", {others} other {'value' if others == 1 else 'values'} ({rest:,})"
    return text


def article(name):
    return f"an {name}" if name[:1].upper() in "AEFHILMNORSX" else f"a {name}"


def plain(name):
    return name.replace("\\", "")


def span(values):
    low, high = min(values), max(values)
    return number(low) if abs(high - low) < TOLERANCE else f"{number(low)} to {number(high)}"


# DEF

def statements(lines, first, last, path):
    # Split a section's lines into statements, each a list of (token, line number).
    result = []
    current = []
    for index in range(first, last):
        for token in lines[index].replace(";", " ; ").split():
            if token == ";":
                if current:
                    result.append(current)
                current = []
            else:
                current.append((token, index + 1))
    if current:
        raise Unreadable(f"{path}:{current[0][1]}: statement not ended by ';'")
    return result


def section(lines, name, path, required=True):
    first = last = None
    for index, line in enumerate(lines):
        if first is None and re.match(rf"{name}\s+\d+\s*;", line.strip()):
            first = index + 1
        elif first is not None and line.strip().startswith(f"END {name}"):
            last = index
            break
    if first is None or last is None:
        if required:
            raise Unreadable(f"{path}: no {name} section")
        return None
    return first, last


def point(tokens, position, previous, path):
    # ( x y [extension] ), where '*' repeats the previous point's coordinate
    if tokens[position][0] != "(":
        raise Unreadable(f"{path}:{tokens[position][1]}: point expected, found '{tokens[position][0]}'")
    end = position + 1
    while end < len(tokens) and tokens[end][0] != ")":
        end += 1
    values = [token for token, _ in tokens[position + 1:end]]
    if end >= len(tokens) or len(values) not in (2, 3):
        raise Unreadable(f"{path}:{tokens[position][1]}: cannot read a point")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Unreadable(f"{path}:{tokens[position][1]}: '*' without a previous point")
            coordinates.append(previous[axis])
        else:
            try:
                coordinates.append(int(value))
            except ValueError:
                raise Unreadable(f"{path}:{tokens[position][1]}: cannot read '{value}' as a coordinate")
    return tuple(coordinates), end + 1


class Def:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        lines = path.read_text().splitlines()
        text_head = "\n".join(lines[:400])
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text_head, re.M)
        if not units:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.design = None
        self.die = None
        self.core_origin = None
        self.layers = []
        rows = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS", "SPECIALNETS", "NETS", "PINS")):
                break
            match = re.match(r"DESIGN (\S+) ;", stripped)
            if match:
                self.design = match.group(1)
            if stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"{path}: cannot read the DIEAREA")
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", stripped)
            if match:
                rows.append((int(match.group(1)), int(match.group(2))))
            match = re.match(r"TRACKS [XY] .* LAYER (\S+) ;", stripped)
            if match and match.group(1) not in self.layers:
                self.layers.append(match.group(1))
        if self.die is None:
            raise Unreadable(f"{path}: no DIEAREA")
        if not self.layers:
            raise Unreadable(f"{path}: no TRACKS, so the routing layers are unknown")
        self.core_origin = (min(x for x, _ in rows), min(y for _, y in rows)) if rows else None
        self.vias = self.read_vias(lines)
        self.order_layers()
        self.components = self.read_components(lines)
        self.wires, self.via_shapes, self.fills = self.read_special_nets(lines)

    def um(self, value):
        return value / self.units

    def read_vias(self, lines):
        vias = {}
        bounds = section(lines, "VIAS", self.path, required=False)
        if bounds is None:
            return vias
        for statement in statements(lines, *bounds, self.path):
            tokens = [token for token, _ in statement]
            line = statement[0][1]
            if tokens[0] != "-" or len(tokens) < 2:
                raise Unreadable(f"{self.path}:{line}: cannot read a via")
            name = tokens[1]
            words = tokens[2:]
            if "POLYGON" in words or "PATTERN" in words:
                raise Unreadable(f"{self.path}:{line}: via {name} has polygons or a cut pattern, which are not read")
            if "VIARULE" in words:
                fields = {}
                position = 0
                while position < len(words):
                    if words[position] == "+":
                        key = words[position + 1]
                        size = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2,
                                "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
                        if size is None:
                            raise Unreadable(f"{self.path}:{line}: via {name}: cannot read '+ {key}'")
                        fields[key] = words[position + 2:position + 2 + size]
                        position += 2 + size
                    else:
                        raise Unreadable(f"{self.path}:{line}: via {name}: cannot read '{words[position]}'")
                try:
                    width, height = (int(value) for value in fields["CUTSIZE"])
                    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                    bottom, cut, top = fields["LAYERS"]
                except (KeyError, ValueError):
                    raise Unreadable(f"{self.path}:{line}: via {name}: incomplete via rule parameters")
                cuts = [(column * (width + space_x), row * (height + space_y))
                        for row in range(rows) for column in range(columns)]
                vias[name] = {"cut": cut, "metals": [bottom, top], "bottom": bottom, "top": top,
                              "size": (width, height), "cuts": cuts, "rows": rows, "columns": columns}
            else:
                rects = defaultdict(list)
                position = 0
                while position < len(words):
                    if words[position:position + 2] == ["+", "RECT"]:
                        layer = words[position + 2]
                        position += 3
                        if words[position:position + 1] == ["+"] and words[position + 1] == "MASK":
                            position += 3
                        try:
                            x0, y0 = int(words[position + 1]), int(words[position + 2])
                            x1, y1 = int(words[position + 5]), int(words[position + 6])
                        except (IndexError, ValueError):
                            raise Unreadable(f"{self.path}:{line}: via {name}: cannot read a RECT")
                        rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        position += 8
                    else:
                        raise Unreadable(f"{self.path}:{line}: via {name}: cannot read '{words[position]}'")
                metals = [layer for layer in rects if layer in self.layers]
                cuts_layers = [layer for layer in rects if layer not in self.layers]
                if len(metals) != 2 or len(cuts_layers) != 1:
                    raise Unreadable(f"{self.path}:{line}: via {name}: not two routing layers and one cut layer")
                cut = cuts_layers[0]
                boxes = rects[cut]
                sizes = {(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes}
                if len(sizes) != 1:
                    raise Unreadable(f"{self.path}:{line}: via {name}: cuts of more than one size")
                centres = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in boxes]
                vias[name] = {"cut": cut, "metals": metals, "size": sizes.pop(), "cuts": centres,
                              "rows": len({y for _, y in centres}), "columns": len({x for x, _ in centres})}
        return vias

    def order_layers(self):
        # TRACKS may list the layers from either end; a via rule's LAYERS gives the way up.
        for via in self.vias.values():
            if "bottom" in via and via["bottom"] in self.layers and via["top"] in self.layers:
                if self.layers.index(via["bottom"]) > self.layers.index(via["top"]):
                    self.layers.reverse()
                break
        else:
            if self.vias:
                raise Unreadable(f"{self.path}: no via rule gives the order of the routing layers")
        for via in self.vias.values():
            via["bottom"], via["top"] = sorted(via["metals"], key=self.layers.index)

    def read_components(self, lines):
        components = []
        bounds = section(lines, "COMPONENTS", self.path, required=False)
        if bounds is None:
            return components
        for statement in statements(lines, *bounds, self.path):
            tokens = [token for token, _ in statement]
            if tokens[0] != "-" or len(tokens) < 3:
                raise Unreadable(f"{self.path}:{statement[0][1]}: cannot read a component")
            placed = None
            for position, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                    try:
                        placed = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{self.path}:{statement[0][1]}: cannot read the placement of {tokens[1]}")
            components.append({"name": tokens[1], "master": tokens[2], "placement": placed})
        return components

    def read_special_nets(self, lines):
        wires = []
        via_shapes = []
        fills = Counter()
        bounds = section(lines, "SPECIALNETS", self.path)
        for statement in statements(lines, *bounds, self.path):
            if statement[0][0] != "-" or len(statement) < 2:
                raise Unreadable(f"{self.path}:{statement[0][1]}: cannot read a special net")
            net = statement[1][0]
            if net not in NETS:
                continue
            position = 2
            while position < len(statement) and statement[position][0] not in ("+", "NEW"):
                position += 1
            while position < len(statement):
                token, line = statement[position]
                if token == "+" and statement[position + 1][0] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 2
                    if statement[position - 1][0] == "SHIELD":
                        position += 1
                    position = self.read_path(statement, position, net, wires, via_shapes, fills)
                elif token == "NEW":
                    position = self.read_path(statement, position + 1, net, wires, via_shapes, fills)
                elif token == "+" and statement[position + 1][0] == "RECT":
                    position += 2
                    layer = statement[position][0]
                    position += 1
                    if statement[position][0] == "+":
                        position += 3
                    first, position = point(statement, position, None, self.path)
                    second, position = point(statement, position, first, self.path)
                    box = (min(first[0], second[0]), min(first[1], second[1]),
                           max(first[0], second[0]), max(first[1], second[1]))
                    wires.append({"net": net, "layer": layer, "shape": "RECT", "box": box,
                                  "width": min(box[2] - box[0], box[3] - box[1]),
                                  "horizontal": box[2] - box[0] >= box[3] - box[1]})
                elif token == "+" and statement[position + 1][0] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "FIXEDBUMP"):
                    position += 3
                elif token == "+" and statement[position + 1][0] == "VOLTAGE":
                    position += 3
                elif token == "+" and statement[position + 1][0] == "PROPERTY":
                    position += 4
                else:
                    raise Unreadable(f"{self.path}:{line}: special net {net}: cannot read '{token}'")
        return wires, via_shapes, fills

    def read_path(self, tokens, position, net, wires, via_shapes, fills):
        path = self.path
        layer, line = tokens[position]
        try:
            width = int(tokens[position + 1][0])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{line}: special net {net}: cannot read the width of a path on {layer}")
        position += 2
        shape = "NONE"
        while position < len(tokens) and tokens[position][0] == "+" and tokens[position + 1][0] in ("SHAPE", "STYLE", "MASK"):
            if tokens[position + 1][0] == "SHAPE":
                shape = tokens[position + 2][0]
            position += 3
        previous = None
        while position < len(tokens):
            token, line = tokens[position]
            if token == "(":
                current, position = point(tokens, position, previous, path)
                if previous is not None:
                    if previous[0] != current[0] and previous[1] != current[1]:
                        raise Unreadable(f"{path}:{line}: special net {net}: diagonal wire on {layer}")
                    half = width // 2
                    x0, x1 = sorted((previous[0], current[0]))
                    y0, y1 = sorted((previous[1], current[1]))
                    if y0 == y1:
                        box = (x0, y0 - half, x1, y1 + (width - half))
                    else:
                        box = (x0 - half, y0, x1 + (width - half), y1)
                    if shape == "DRCFILL":
                        fills[layer] += 1
                    else:
                        wires.append({"net": net, "layer": layer, "shape": shape, "width": width, "box": box,
                                      "horizontal": y0 == y1 and x0 != x1})
                previous = current
            elif token in ("NEW", "+"):
                break
            elif token == "MASK":
                position += 2
            else:
                if previous is None:
                    raise Unreadable(f"{path}:{line}: special net {net}: via {token} before any point")
                if token not in self.vias:
                    raise Unreadable(f"{path}:{line}: special net {net}: via {token} is not in the VIAS section")
                places = [previous]
                position += 1
                if position < len(tokens) and tokens[position][0] == "DO":
                    try:
                        count_x, count_y = int(tokens[position + 1][0]), int(tokens[position + 3][0])
                        step_x, step_y = int(tokens[position + 5][0]), int(tokens[position + 6][0])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{line}: special net {net}: cannot read the array of via {token}")
                    places = [(previous[0] + i * step_x, previous[1] + j * step_y)
                              for i in range(count_x) for j in range(count_y)]
                    position += 7
                for x, y in places:
                    via_shapes.append({"net": net, "via": token, "x": x, "y": y, "shape": shape})
                continue
        return position


# LEF of the tile

def read_lef(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    text = path.read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Unreadable(f"{path}: {name} has no SIZE")
    scale = int(units.group(1)) if units else 1000
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body, re.M | re.S)
        if not pin:
            raise Unreadable(f"{path}: {name} has no pin {net}")
        boxes = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                try:
                    values = [round(float(value) * scale) for value in words[1:5]]
                except ValueError:
                    raise Unreadable(f"{path}: {name} pin {net}: cannot read '{line.strip()}'")
                boxes.append((layer, tuple(values)))
            elif words[:1] == ["POLYGON"]:
                raise Unreadable(f"{path}: {name} pin {net}: polygons are not read")
        if not boxes:
            raise Unreadable(f"{path}: {name} pin {net} has no shapes")
        pins[net] = boxes
    return name, (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)), pins


def stripes(boxes):
    # Join a pin's touching rectangles on one layer into stripes.
    groups = [[layer, list(box)] for layer, box in boxes]
    joined = True
    while joined:
        joined = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                (layer_a, a), (layer_b, b) = groups[first], groups[second]
                if layer_a == layer_b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    groups[first][1] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del groups[second]
                    joined = True
                    break
            if joined:
                break
    return [{"layer": layer, "horizontal": box[2] - box[0] >= box[3] - box[1], "box": tuple(box)}
            for layer, box in groups]


def transform(box, placement, size):
    x, y, orient = placement
    width, height = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    mapped = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        else:
            raise Unreadable(f"orientation {orient} of a tile is not read")
        mapped.append((x + qx, y + qy))
    (ax, ay), (bx, by) = mapped
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


# layer tables

def strap_rows(layout):
    groups = defaultdict(list)
    for wire in layout.wires:
        kind = "rails" if wire["shape"] == "FOLLOWPIN" else "straps"
        groups[(wire["layer"], kind)].append(wire)
    rows = []
    for (layer, kind), wires in sorted(groups.items(), key=lambda item: (-layout.layers.index(item[0][0]) if item[0][0] in layout.layers else 0, item[0][1])):
        horizontal = {wire.get("horizontal") for wire in wires}
        if horizontal == {True}:
            direction = "horizontal"
        elif horizontal == {False}:
            direction = "vertical"
        else:
            raise Unreadable(f"{layout.path}: {layer} {kind} run in both directions")
        across = (1, 3) if direction == "horizontal" else (0, 2)
        along = (0, 2) if direction == "horizontal" else (1, 3)
        segments = []
        for wire in wires:
            box = wire["box"]
            segments.append({"net": wire["net"], "centre": (box[across[0]] + box[across[1]]) / 2,
                             "width": box[across[1]] - box[across[0]], "low": box[along[0]], "high": box[along[1]]})
        segments.sort(key=lambda segment: (segment["centre"], segment["low"]))
        for index, segment in enumerate(segments):
            segment["index"] = index

        def next_over(index, net=None, other=False, step=1):
            # nearest strap beyond this one (or before it) whose run overlaps it
            segment = segments[index]
            position = index + step
            while 0 <= position < len(segments):
                candidate = segments[position]
                position += step
                if candidate["centre"] == segment["centre"]:
                    continue
                if candidate["low"] >= segment["high"] or candidate["high"] <= segment["low"]:
                    continue
                if net is None and not other:
                    return candidate
                if other and candidate["net"] != segment["net"]:
                    return candidate
                if net is not None and candidate["net"] == net:
                    return candidate
            return None

        pitch = {net: [] for net in NETS}
        pair = []
        spacing = []
        for index, segment in enumerate(segments):
            following = next_over(index, net=segment["net"])
            if following:
                pitch[segment["net"]].append(layout.um(following["centre"] - segment["centre"]))
            opposite = next_over(index, other=True)
            if opposite:
                spacing.append(layout.um(opposite["centre"] - segment["centre"]
                                         - (opposite["width"] + segment["width"]) / 2))
            if segment["net"] == "VDD":
                before = next_over(index, step=-1)
                if before and before["net"] == "VDD":
                    continue
                if opposite and opposite["net"] == "VSS":
                    repeat = next_over(opposite["index"], net="VDD")
                    if repeat:
                        pair.append(layout.um(repeat["centre"] - segment["centre"]))
        origin = layout.core_origin or layout.die[:2]
        axis = 1 if direction == "horizontal" else 0
        first = {}
        for net in NETS:
            centres = [segment["centre"] for segment in segments if segment["net"] == net]
            first[net] = min(centres) if centres else None
        boxes = [wire["box"] for wire in wires]
        rows.append({
            "layer": layer, "kind": kind, "direction": direction,
            "width": sorted({layout.um(segment["width"]) for segment in segments}),
            "count": {net: sum(1 for segment in segments if segment["net"] == net) for net in NETS},
            "pitch": pitch, "pair": pair, "spacing": spacing,
            "first_die": {net: None if first[net] is None else layout.um(first[net] - layout.die[axis]) for net in NETS},
            "first_core": {net: None if first[net] is None else layout.um(first[net] - origin[axis]) for net in NETS},
            "extent": (layout.um(min(box[0] for box in boxes)), layout.um(min(box[1] for box in boxes)),
                       layout.um(max(box[2] for box in boxes)), layout.um(max(box[3] for box in boxes))),
            "length": [layout.um(segment["high"] - segment["low"]) for segment in segments],
        })
    return rows


def via_rows(layout):
    used = defaultdict(Counter)
    crossings = defaultdict(Counter)
    for shape in layout.via_shapes:
        via = layout.vias[shape["via"]]
        used[via["cut"]][shape["via"]] += 1
        crossings[via["cut"]][(shape["net"], shape["x"], shape["y"])] += len(via["cuts"])
    rows = []
    for cut, masters in used.items():
        pairs = {(layout.vias[name]["bottom"], layout.vias[name]["top"]) for name in masters}
        if len(pairs) != 1:
            raise Unreadable(f"{layout.path}: cut layer {cut} joins more than one pair of layers")
        sizes, pitch_x, pitch_y, per_via = Counter(), Counter(), Counter(), Counter()
        for name, count in masters.items():
            via = layout.vias[name]
            xs = sorted({x for x, _ in via["cuts"]})
            ys = sorted({y for _, y in via["cuts"]})
            sizes["{} x {}".format(*(number(layout.um(value)) for value in via["size"]))] += count
            pitch_x[number(layout.um(xs[1] - xs[0])) if len(xs) > 1 else "one column"] += count
            pitch_y[number(layout.um(ys[1] - ys[0])) if len(ys) > 1 else "one row"] += count
            per_via[f"{len(via['cuts'])} as {via['rows']} x {via['columns']}"] += count
        bottom, top = pairs.pop()
        rows.append({"cut": cut, "bottom": bottom, "top": top, "definitions": len(masters),
                     "instances": sum(masters.values()), "size": sizes, "pitch_x": pitch_x, "pitch_y": pitch_y,
                     "per_via": per_via, "per_crossing": list(crossings[cut].values())})
    rows.sort(key=lambda row: -layout.layers.index(row["bottom"]))
    return rows


def tally(counts, limit=3):
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) == 1:
        return ranked[0][0]
    text = ", ".join(f"{value} ({count:,})" for value, count in ranked[:limit])
    if len(ranked) > limit:
        text += f", {len(ranked) - limit} others ({sum(count for _, count in ranked[limit:]):,})"
    return text


# top: bumps, feed points and tiles

def bump_rows(layout, top_layer):
    die_x0, die_y0, die_x1, die_y1 = (layout.um(value) for value in layout.die)
    half = PAD_SIZE / 2
    straps = [wire for wire in layout.wires if wire["layer"] == top_layer and wire["shape"] != "FOLLOWPIN"]
    columns = []
    faults = []
    column = 0
    while die_x0 + BUMP_OFFSET + BUMP_PITCH * column + half <= die_x1 + TOLERANCE:
        x = die_x0 + BUMP_OFFSET + BUMP_PITCH * column
        net = "VDD" if column % 2 == 0 else "VSS"
        rows = []
        under = []
        row = 0
        while die_y0 + BUMP_OFFSET + BUMP_PITCH * row + half <= die_y1 + TOLERANCE:
            y = die_y0 + BUMP_OFFSET + BUMP_PITCH * row
            own = 0
            for wire in straps:
                x0, y0, x1, y1 = (layout.um(value) for value in wire["box"])
                if x0 >= x - half - TOLERANCE and x1 <= x + half + TOLERANCE and y0 <= y - half + TOLERANCE and y1 >= y + half - TOLERANCE:
                    if wire["net"] == net:
                        own += 1
                    else:
                        faults.append(f"{wire['net']} strap on {top_layer} under the {net} pad at ({number(x)}, {number(y)})")
            if own == 0:
                faults.append(f"no {net} strap on {top_layer} under the {net} pad at ({number(x)}, {number(y)})")
            rows.append(y)
            under.append(own)
            row += 1
        columns.append({"index": column, "x": x, "net": net, "rows": rows, "under": under})
        column += 1
    return columns, faults


def read_sources(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    points = defaultdict(list)
    net = None
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        match = re.match(r"sources\.(\w+)\s*=\s*\[$", stripped)
        if match:
            net = match.group(1)
            continue
        if stripped == "]":
            net = None
            continue
        if net is not None:
            match = re.match(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\],?$', stripped)
            if not match:
                raise Unreadable(f"{path}:{number_of_line}: cannot read '{stripped}'")
            points[net].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not all(points.get(net) for net in NETS):
        raise Unreadable(f"{path}: no feed points for {' and '.join(net for net in NETS if not points.get(net))}")
    return points


def source_rows(layout, points, columns):
    rows = []
    faults = []
    half = PAD_SIZE / 2
    pads = [(column["net"], column["x"], y) for column in columns for y in column["rows"]]
    for net in NETS:
        on_strap = 0
        for layer, x, y in points[net]:
            hit = False
            for wire in layout.wires:
                if wire["layer"] != layer or wire["net"] != net:
                    continue
                x0, y0, x1, y1 = (layout.um(value) for value in wire["box"])
                if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                    hit = True
                    break
            under_pad = any(pad_net == net and abs(x - px) <= half and abs(y - py) <= half for pad_net, px, py in pads)
            if hit and under_pad:
                on_strap += 1
            else:
                faults.append(f"{net} feed point ({number(x)}, {number(y)}) on {layer} is not on a {net} strap under a {net} pad")
        rows.append({"net": net, "points": len(points[net]), "good": on_strap})
    return rows, faults


def tile_rows(top, tile_name, tile_size, pins):
    faults = []
    tiles = [component for component in top.components if component["master"] == tile_name]
    if not tiles:
        raise Unreadable(f"{top.path}: no instance of {tile_name}")
    layers = {entry["layer"] for net in NETS for entry in pins[net]}
    if len(layers) != 1:
        raise Unreadable(f"{tile_name}: supply pins on more than one layer ({', '.join(sorted(layers))})")
    pin_layer = layers.pop()
    if pin_layer not in top.layers:
        raise Unreadable(f"{top.path}: {tile_name}'s pin layer {pin_layer} is not a routing layer")
    index = top.layers.index(pin_layer)
    if index + 1 >= len(top.layers):
        raise Unreadable(f"{top.path}: no routing layer above {pin_layer}")
    strap_layer = top.layers[index + 1]
    cut_vias = {name for name, via in top.vias.items() if {via["bottom"], via["top"]} == {pin_layer, strap_layer}}
    straps = [wire for wire in top.wires if wire["layer"] == strap_layer]
    vias = [shape for shape in top.via_shapes if shape["via"] in cut_vias]
    rows = []
    for component in sorted(tiles, key=lambda item: item["name"]):
        if component["placement"] is None:
            raise Unreadable(f"{top.path}: {component['name']} is not placed")
        orient = component["placement"][2]
        row = {"name": component["name"], "orient": ORIENTATIONS.get(orient, orient),
               "origin": (top.um(component["placement"][0]), top.um(component["placement"][1])),
               "stripes": Counter(), "crossed": Counter(), "crossings": Counter(), "connected": Counter(), "missing": []}
        for net in NETS:
            for stripe in pins[net]:
                box = transform(stripe["box"], component["placement"], tile_size)
                row["stripes"][net] += 1
                crossed = 0
                connected = 0
                for strap in straps:
                    if strap["net"] != net:
                        continue
                    sx0, sy0, sx1, sy1 = strap["box"]
                    x0, y0, x1, y1 = max(box[0], sx0), max(box[1], sy0), min(box[2], sx1), min(box[3], sy1)
                    if x0 >= x1 or y0 >= y1:
                        continue
                    crossed += 1
                    if any(shape["net"] == net and x0 <= shape["x"] <= x1 and y0 <= shape["y"] <= y1 for shape in vias):
                        connected += 1
                for shape in vias:
                    if shape["net"] != net and box[0] <= shape["x"] <= box[2] and box[1] <= shape["y"] <= box[3]:
                        faults.append(f"{plain(component['name'])}: a {shape['net']} via on its {net} stripe at "
                                      f"({number(top.um(shape['x']))}, {number(top.um(shape['y'])) })")
                row["crossings"][net] += crossed
                row["connected"][net] += connected
                if crossed:
                    row["crossed"][net] += 1
                if not connected:
                    centre = (box[1] + box[3]) / 2 if stripe["horizontal"] else (box[0] + box[2]) / 2
                    row["missing"].append(net)
                    faults.append(f"{plain(component['name'])} ({row['orient']}): {net} stripe at "
                                  f"{'y' if stripe['horizontal'] else 'x'} {number(top.um(centre))} has no crossing "
                                  f"of a {net} strap on {strap_layer} with vias")
        rows.append(row)
    return pin_layer, strap_layer, rows, faults


def compare_pins(tile, pins):
    # The abstract's supply pins must be the tile layout's own stripes.
    faults = []
    for net in NETS:
        layers = {stripe["layer"] for stripe in pins[net]}
        laid = sorted(wire["box"] for wire in tile.wires if wire["net"] == net and wire["layer"] in layers and wire["shape"] == "STRIPE")
        abstract = sorted(stripe["box"] for stripe in pins[net])
        if laid != abstract:
            faults.append(f"{net}: the abstract's {len(abstract)} pin stripes on {', '.join(sorted(layers))} "
                          f"differ from the layout's {len(laid)} stripes")
    return faults


# reStructuredText

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def layer_table(rows):
    header = ["layer", "direction", "width", "straps, VDD and VSS", "pitch, VDD", "pitch, VSS",
              "pair pitch", "spacing, VDD to VSS", "first VDD and VSS centre from the die origin",
              "the same from the core origin", "extent, x and y", "length"]
    body = []
    for row in rows:
        name = row["layer"] if row["kind"] == "straps" else f"{row['layer']} rails"
        first_die = " and ".join(number(row["first_die"][net]) if row["first_die"][net] is not None else "none" for net in NETS)
        first_core = " and ".join(number(row["first_core"][net]) if row["first_core"][net] is not None else "none" for net in NETS)
        x0, y0, x1, y1 = row["extent"]
        body.append([name, row["direction"], ", ".join(number(value) for value in row["width"]),
                     f"{row['count']['VDD']:,} and {row['count']['VSS']:,}",
                     histogram(row["pitch"]["VDD"]), histogram(row["pitch"]["VSS"]), histogram(row["pair"]),
                     histogram(row["spacing"]), first_die, first_core,
                     f"{number(x0)} to {number(x1)}, {number(y0)} to {number(y1)}", span(row["length"])])
    return table(header, body)


def via_table(rows):
    header = ["cut layer", "joins", "vias (definitions)", "cut size", "cut pitch, x", "cut pitch, y",
              "cuts per via, rows x columns", "cuts per crossing"]
    body = []
    for row in rows:
        body.append([row["cut"], f"{row['bottom']} to {row['top']}", f"{row['instances']:,} ({row['definitions']})",
                     tally(row["size"]), tally(row["pitch_x"]), tally(row["pitch_y"]), tally(row["per_via"]),
                     histogram(row["per_crossing"])])
    return table(header, body)


def fill_note(layout):
    if not layout.fills:
        return []
    parts = ", ".join(f"{count:,} on {layer}" for layer, count in sorted(layout.fills.items()))
    return [f"Patches that fill the via stacks between strap layers ({parts}) are not counted as straps.", ""]


def main():
    parser = argparse.ArgumentParser(description="Tables of the power grid as built, from each level's DEF.")
    parser.add_argument("--tile-def", required=True, type=Path)
    parser.add_argument("--tile-lef", required=True, type=Path)
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--sources", type=Path, help="the top's sign-off feed points")
    parser.add_argument("--run", required=True, help="the run and commit that built the inputs")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    faults = []
    try:
        tile = Def(args.tile_def)
        tile_name, tile_size, lef_pins = read_lef(args.tile_lef)
        pins = {net: stripes(lef_pins[net]) for net in NETS}
        faults += [f"{tile_name} abstract: {fault}" for fault in compare_pins(tile, pins)]
        tile_layers = strap_rows(tile)
        tile_vias = via_rows(tile)
        top = None
        if args.top_def is not None:
            top = Def(args.top_def)
            top_layers = strap_rows(top)
            top_vias = via_rows(top)
            supply_layers = [row["layer"] for row in top_layers if row["kind"] == "straps"]
            if not supply_layers:
                raise Unreadable(f"{args.top_def}: no straps")
            bump_layer = max(supply_layers, key=top.layers.index)
            columns, bump_faults = bump_rows(top, bump_layer)
            if not columns:
                raise Unreadable(f"{args.top_def}: no bump lies wholly on the die")
            faults += bump_faults
            sources = []
            if args.sources is not None:
                sources, source_faults = source_rows(top, read_sources(args.sources), columns)
                faults += source_faults
            pin_layer, strap_layer, tiles, tile_faults = tile_rows(top, tile_name, tile_size, pins)
            faults += tile_faults
    except Unreadable as error:
        print(f"FAIL grid_tables: cannot run: {error}")
        return 1

    inputs = [str(args.tile_def), str(args.tile_lef)] + ([str(args.top_def)] if args.top_def else []) \
        + ([str(args.sources)] if args.sources else [])
    header = textwrap.wrap(f"Generated by scripts/grid_tables.py from {', '.join(inputs[:-1])} and {inputs[-1]} "
                           f"({args.run}). Do not edit.", 76)
    lines = [".. " + header[0]] + ["   " + line for line in header[1:]] + ["", "Power grid as built", "===================", "",
             f"The tables are taken from the special nets VDD and VSS of each level's layout ({args.run}). "
             "Lengths are in um. A pitch is the distance between the centres of neighbouring straps of one net "
             "whose runs overlap, and the pair pitch is the distance from the first VDD strap of a group to the "
             "first VDD strap after the next VSS group. The spacing is the gap between the edges of neighbouring "
             "VDD and VSS straps. Where a figure varies, each value is given with its count, the most frequent first.",
             ""]

    def level(title, layout, layer_rows, via_list):
        core = layout.core_origin
        text = [title, "-" * len(title), "",
                f"The die of ``{layout.design}`` is {number(layout.um(layout.die[2] - layout.die[0]))} x "
                f"{number(layout.um(layout.die[3] - layout.die[1]))} um, read from {layout.path}."]
        if core is not None:
            text[-1] += (f" The core's origin, the first row's, lies at ({number(layout.um(core[0] - layout.die[0]))}, "
                         f"{number(layout.um(core[1] - layout.die[1]))}) um from the die's.")
        text += ["", "Each layer's straps and rails are given below, the top layer first.", ""]
        text += layer_table(layer_rows) + fill_note(layout)
        text += ["Vias between strap layers, one row for each cut layer. Where the via definitions on a layer "
                 "differ, each value is given with the number of vias that have it. A crossing is one place "
                 "where vias of one net stand on one cut layer.", ""] + via_table(via_list)
        return text

    lines += level("Tile", tile, tile_layers, tile_vias)
    lines += [f"The tile's supply pins in its abstract ({args.tile_lef}) are its {', '.join(sorted({s['layer'] for n in NETS for s in pins[n]}))} "
              f"stripes, {len(pins['VDD'])} for VDD and {len(pins['VSS'])} for VSS, "
              + ("the same as in its layout." if not any(f.startswith(f"{tile_name} abstract") for f in faults)
                 else "which differ from its layout."), ""]
    if top is not None:
        lines += level("Top", top, top_layers, top_vias)
        lines += ["Bumps", "~~~~~", "",
                  f"Bumps stand on a {number(BUMP_PITCH)} um grid whose first centre is {number(BUMP_OFFSET)} um from "
                  f"the die's southwest corner in x and y, VDD in the even columns and VSS in the odd ones, each a "
                  f"{number(PAD_SIZE)} um square pad on {bump_layer}. Only pads that lie wholly on the die are counted. "
                  f"The last column gives the number of {bump_layer} straps of the column's net that lie under each pad "
                  "and run across it.", ""]
        body = []
        for column in columns:
            body.append([str(column["index"]), number(column["x"]), column["net"], str(len(column["rows"])),
                         ", ".join(number(y) for y in column["rows"]), span(column["under"])])
        lines += table(["column", "x", "net", "bumps", "y of the rows", f"{bump_layer} straps under a pad"], body)
        counts = Counter()
        for column in columns:
            counts[column["net"]] += len(column["rows"])
        lines += [f"The die holds {counts['VDD']} VDD and {counts['VSS']} VSS bumps.", ""]
        if sources:
            lines += [f"Sign-off feed points, read from {args.sources}. A point counts as placed when it lies on a "
                      "strap of its own net under a pad of its own net.", ""]
            lines += table(["net", "feed points", "on a strap under an own pad"],
                           [[row["net"], f"{row['points']:,}", f"{row['good']:,}"] for row in sources])
        lines += ["Tiles", "~~~~~", "",
                  f"Each placement of ``{tile_name}`` takes its {pin_layer} supply stripes from the abstract and "
                  f"places them as the top's layout places the tile. A crossing is {article(strap_layer)} strap of the "
                  f"top over a stripe of its own net, and it is connected when a via from {pin_layer} to "
                  f"{strap_layer} of that net stands in it.", ""]
        body = []
        for row in tiles:
            body.append([f"``{plain(row['name'])}``", row["orient"], f"{number(row['origin'][0])}, {number(row['origin'][1])}",
                         f"{row['stripes']['VDD']} and {row['stripes']['VSS']}",
                         f"{row['crossed']['VDD']} and {row['crossed']['VSS']}",
                         f"{row['crossings']['VDD']} and {row['crossings']['VSS']}",
                         f"{row['connected']['VDD']} and {row['connected']['VSS']}",
                         "yes" if not row["missing"] else f"no, {len(row['missing'])} stripes"])
        lines += table(["instance", "orientation", "origin", "stripes, VDD and VSS",
                        f"stripes crossed by an own-net {strap_layer} strap", "crossings", "crossings with vias",
                        "every stripe connected"], body)
    lines += ["Checks", "------", ""]
    if faults:
        lines += ["The layout fails these checks:", ""] + [f"* {fault}" for fault in faults] + [""]
    else:
        checked = ["the tile's abstract has the layout's supply stripes"]
        if top is not None:
            checked += ["every pad has a strap of its own net under it and none of the other net",
                        f"every {pin_layer} stripe of every tile placement is crossed by {article(strap_layer)} strap of its own net that carries vias"]
            if sources:
                checked.append("every feed point lies on a strap of its own net under a pad of its own net")
        else:
            checked.append("the top's layout was not read, so its bumps and tile placements are not checked")
        lines += ["Checked on these layouts:", ""] + [f"* {item}" for item in checked] + [""]

    wrapped = []
    for line in lines:
        if len(line) <= 78 or line.startswith((" ", "..")):
            wrapped.append(line)
        elif line.startswith("* "):
            wrapped += textwrap.wrap(line, 78, subsequent_indent="  ", break_on_hyphens=False)
        else:
            wrapped += textwrap.wrap(line, 78, break_on_hyphens=False)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(wrapped).rstrip() + "\n")
    for fault in faults:
        print(f"FAIL grid_tables {fault}")
    if faults:
        return 1
    print(f"PASS grid_tables: {args.out} written from {', '.join(inputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
