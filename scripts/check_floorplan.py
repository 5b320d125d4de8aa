#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets
TILE_UTILIZATION = 58.0
TILE_UTILIZATION_TOLERANCE = 3.0
TILE_SQUARE = 0.10
TOP_ASPECT = 1.6
TOP_ASPECT_TOLERANCE = 0.05
MAX_CHANNEL = 12.0
CHAIN_SPREAD = 0.10
# banks snap to the 0.048 um grid, so a gap may come out up to one step short
BANK_GAP = 12.0
BANK_SNAP = 0.048
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LEVELS = {
    "vsb_tile": {"chains": 8, "top_layer": "M6", "settings": "flow/tile/settings.tcl", "islands": 8},
    "vsb_top": {"chains": 12, "top_layer": "M7", "settings": "flow/top/settings.tcl", "islands": 16},
}

# spare islands of the 1.15 GHz grade
SPARE_CELLS = {
    "sdfh_0": "SDFHx1_ASAP7_75t_R",
    "sdfh_1": "SDFHx1_ASAP7_75t_R",
    "nand2_0": "NAND2xp5_ASAP7_75t_R",
    "nand2_1": "NAND2xp5_ASAP7_75t_R",
    "nor2_0": "NOR2xp33_ASAP7_75t_R",
    "nor2_1": "NOR2xp33_ASAP7_75t_R",
    "aoi22_0": "AOI22xp5_ASAP7_75t_R",
    "oai22_0": "OAI22xp5_ASAP7_75t_R",
    "xor2_0": "XOR2xp5_ASAP7_75t_R",
    "xnor2_0": "XNOR2xp5_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
# the tie on each kind's inputs
SPARE_TIES = {"nand2": "tiehi", "aoi22": "tiehi", "xnor2": "tiehi",
              "nor2": "tielo", "oai22": "tielo", "xor2": "tielo", "inv": "tielo", "sdfh": "tielo"}
SPARE_DISTANCE = 5.0


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(count) * int(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        self.name = design.group(1) if design else ""
        components = self.section(text, "COMPONENTS")
        self.components = {}
        self.status = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            self.status[name] = status
        self.spares = dict(re.findall(r"^\s*- (spare_\S*) (\S+)", components, re.M))
        self.unplaced = len(re.findall(r"^\s*- \S+ \S+(?: \+ SOURCE \w+)? ;", components, re.M))
        self.pins = {}
        self.pin_directions = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            self.pin_directions[name] = direction.group(1) if direction else ""
            layer = re.search(r"LAYER (\S+)", block)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            if layer and place and not special:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.regions = {}
        for name, body, _ in re.findall(r"^\s*- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)(.*?);", self.section(text, "REGIONS"), re.M):
            boxes = [[int(value) / self.units for value in box]
                     for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
            self.regions[name] = boxes
        self.members = {}
        for members, region in re.findall(r"^\s*- \S+((?:\s+[^+\s;]+)*)\s+\+ REGION (\S+)", self.section(text, "GROUPS"), re.M):
            self.members.setdefault(region, []).extend(members.split())
        self.nets = {}
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0].split(";")[0])
            self.nets[name] = connections
        self.net_of = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
        self.special_layers = {}
        for block in re.split(r"\n\s*- ", self.section(text, "SPECIALNETS"))[1:]:
            name = block.split()[0]
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", block))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_pins(paths):
    """Signal pin directions of every macro, as {macro: {pin: direction}}."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return pins


def read_plan(path):
    """Islands of a spare plan in file order, {island: (x, y, clock, group)}, and its unreadable lines."""
    islands = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"(spare_\d+) (-?\d+\.?\d*) (-?\d+\.?\d*) (\w+) (\S+)", " ".join(line.split()))
            if not match:
                faults.append(f"line {number} unparsed: {line.strip()!r}")
                continue
            island, x, y, clock, group = match.groups()
            if island in islands:
                faults.append(f"line {number} repeats {island}")
            islands[island] = (float(x), float(y), clock, group)
    return islands, faults


def read_used(path):
    """Spare cells that a fix took, {instance: (cell, use)} in file order, and the list's faults."""
    used = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) < 3:
                faults.append(f"line {number} unparsed: {line.strip()!r}")
            elif words[0] in used:
                faults.append(f"line {number} repeats {words[0]}")
            else:
                used[words[0]] = (words[1], " ".join(words[2].split()))
    return used, faults


def same_cell(listed, master):
    """Whether a cell as a list names it, with or without the library's suffix, is the layout's master."""
    return listed == master or master.startswith(listed + "_")


def used_faults(spares, used):
    """Lines of a used list that name no spare cell, or a spare of another cell."""
    faults = []
    for name, (cell, _) in used.items():
        if name not in spares:
            faults.append(f"{name} is not a spare cell")
        elif not same_cell(cell, spares[name]):
            faults.append(f"{name} is {spares[name]}, listed as {cell}")
    return faults


def spare_cells(design):
    """Spare cells by island and suffix, {island: {suffix: instance}}, and those named after no island."""
    islands = {}
    strays = []
    for name in design.spares:
        match = re.fullmatch(r"(spare_\d+)_(\w+)", name)
        if match:
            islands.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            strays.append(name)
    return islands, strays


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def edge_of(design, pin):
    _, x, y = design.pins[pin]
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def next_link(design, net):
    """The SI pin or lockup latch that a net reaches through buffers and inverters, else the output ports it reaches."""
    nets = [net]
    ports = []
    for _ in range(64):
        following = []
        for current in nets:
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                    continue
                master = design.components.get(component, ("",))[0]
                if pin == "SI":
                    return "flop", component
                if pin == "D" and master.startswith("DLL"):
                    return "latch", component
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (component, "Y") in design.net_of:
                    following.append(design.net_of[(component, "Y")])
        nets = following
    return "ports", ports


def trace_chain(design, port):
    """Flops of the chain from a scan input port, and the output ports that its last flop reaches."""
    net = design.net_of.get(("PIN", port))
    flops = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        kind, item = next_link(design, net)
        if kind == "flop":
            flops.append(item)
            net = design.net_of.get((item, "QN"))
        elif kind == "latch":
            net = design.net_of.get((item, "Q"))
        else:
            return flops, [pin for pin in item if pin != port]
    return flops, []


def master_of(design, name):
    return design.spares.get(name) or design.components.get(name, ("",))[0]


def drivers(design, pins, net):
    found = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pin_directions.get(pin) == "INPUT":
                found.append((component, pin))
        elif pins.get(master_of(design, component), {}).get(pin) == "OUTPUT":
            found.append((component, pin))
    return found


def trace_source(design, pins, net):
    """The input port that drives a net through buffers and inverters and the cells passed, else None and where the trace stops."""
    passed = []
    for _ in range(64):
        if net is None:
            return None, passed, "an unconnected pin"
        found = drivers(design, pins, net)
        if len(found) != 1:
            return None, passed, f"{net} with {len(found)} drivers"
        component, pin = found[0]
        if component == "PIN":
            return pin, passed, None
        master = master_of(design, component)
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            return None, passed, f"{component} ({master})"
        passed.append(master)
        net = design.net_of.get((component, "A"))
    return None, passed, "a path of 64 cells"


def inverted(passed):
    return sum(master.startswith(("INV", "CKINV")) for master in passed) % 2 == 1


def check_settings(report, level):
    settings = LEVELS[level]["settings"]
    top = LEVELS[level]["top_layer"]
    if not os.path.exists(settings):
        report.check("routing layers", False, f"{settings} is missing")
        return
    with open(settings) as handle:
        match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", handle.read())
    if not match:
        report.check("routing layers", False, f"{settings} sets no signal layers")
        return
    report.check("routing layers", LAYERS.index(match.group(2)) <= LAYERS.index(top),
                 f"signals on {match.group(1)} to {match.group(2)} in {settings}, limit {top}")


def check_common(report, design, level):
    top = LEVELS[level]["top_layer"]
    report.check("placement", design.unplaced == 0 and len(design.components) > 0,
                 f"{len(design.components)} placed, {design.unplaced} unplaced")
    high = sorted(name for name, (layer, _, _) in design.pins.items()
                  if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top))
    report.check("pin layers", not high, f"{len(design.pins)} signal pins, {len(high)} above {top} {high[:4]}")
    signal_special = sorted(net for net, layers in design.special_layers.items()
                            if net not in ("VDD", "VSS") and layers)
    report.check("supply-only special nets", not signal_special, f"special wiring on {signal_special[:4] or 'supplies only'}")


def check_chains(report, design, level, prefix, avoid):
    expected = LEVELS[level]["chains"]
    lengths = []
    broken = []
    bad_ends = []
    for index in range(expected):
        flops, endings = trace_chain(design, f"{prefix}scan_in[{index}]")
        lengths.append(len(flops))
        if f"{prefix}scan_out[{index}]" not in endings:
            broken.append(index)
        if flops and re.search(avoid, flops[-1]):
            bad_ends.append(index)
    report.check("scan chain count", not broken and all(lengths),
                 f"{expected} expected, {sum(1 for length in lengths if length)} traced, broken {broken}")
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check("scan chain balance", spread <= CHAIN_SPREAD,
                 f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% (limit {100 * CHAIN_SPREAD:.0f}%)")
    report.check("scan chain ends", not bad_ends, f"chains ending on a synchroniser's first stage: {bad_ends}")


def check_tile(report, design, sizes):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    report.check("tile shape", abs(width - height) / max(width, height) <= TILE_SQUARE,
                 f"{width:.3f} x {height:.3f} um, square within {100 * TILE_SQUARE:.0f}%")
    core = sum(length * 0.27 for _, _, length in design.rows)
    cells = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design.components.values())
    utilization = 100 * cells / core if core else 0.0
    report.check("utilization", abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the rows, target {TILE_UTILIZATION:.0f} +/- {TILE_UTILIZATION_TOLERANCE:.0f}")
    wrong = sorted(pin for pin in design.pins
                   if edge_of(design, pin) != ("south" if pin.startswith(("scan_in", "scan_out")) else "north"))
    report.check("pin sides", not wrong, f"scan ports south, all others on the spine edge (north); misplaced {wrong[:4]}")
    check_chains(report, design, "vsb_tile", "", r"sync\.sample")


def check_top(report, design, sizes):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    report.check("outline", abs(aspect - TOP_ASPECT) <= TOP_ASPECT * TOP_ASPECT_TOLERANCE,
                 f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.3f}:1, target {TOP_ASPECT}:1 within {100 * TOP_ASPECT_TOLERANCE:.0f}%")

    # tiles
    tiles = {}
    for name, (master, _, _, orient) in design.components.items():
        if master == "vsb_tile":
            _, ports = next_link(design, design.net_of.get((name, "scan_out[0]")))
            match = re.match(r"tile_scan_out\[(\d+)\]", ports[0]) if ports else None
            tiles[int(match.group(1)) // 8 if match else name] = name
    report.check("tile count", sorted(tiles) == list(range(8)), f"{len(tiles)} tiles, numbered {sorted(map(str, tiles))}")
    if sorted(tiles) != list(range(8)):
        return
    boxes = {tile: box_of(design, sizes, name) for tile, name in tiles.items()}
    wrong = [tile for tile, name in tiles.items() if design.components[name][3] != ("N" if tile < 4 else "FS")]
    report.check("tile orientation", not wrong, f"south row R0, north row MX; wrong {wrong}")
    order = all(boxes[tile][2] <= boxes[tile + 1][0] + 1e-6 for tile in (0, 1, 2, 4, 5, 6))
    rows = all(boxes[tile][3] <= boxes[tile + 4][1] for tile in range(4))
    report.check("tile rows", order and rows, "tiles 0 to 3 south and 4 to 7 north, west to east")
    channels = [boxes[tile + 1][0] - boxes[tile][2] for tile in (0, 1, 2, 4, 5, 6)]
    report.check("channels", max(channels) <= MAX_CHANNEL + 1e-6,
                 f"{min(channels):.3f} to {max(channels):.3f} um, limit {MAX_CHANNEL:.0f}")
    spine_bottom = max(boxes[tile][3] for tile in range(4))
    spine_top = min(boxes[tile][1] for tile in range(4, 8))

    # banks
    banks = {name: box_of(design, sizes, name) for name, (master, _, _, _) in design.components.items()
             if master.startswith("fakeregfile_")}
    report.check("bank count", len(banks) == 16, f"{len(banks)} banks")
    outside = [name for name, box in banks.items() if box[1] < spine_bottom - 1e-6 or box[3] > spine_top + 1e-6]
    report.check("banks in the spine", not outside, f"spine y {spine_bottom:.3f} to {spine_top:.3f}; outside {outside[:3]}")
    facing = []
    for name, box in banks.items():
        middle = (box[0] + box[2]) / 2
        column = min(range(4), key=lambda tile: abs((boxes[tile][0] + boxes[tile][2]) / 2 - middle))
        column_middle = (boxes[column][0] + boxes[column][2]) / 2
        expected = "FN" if middle < column_middle else "N"
        if design.components[name][3] != expected:
            facing.append(name)
    report.check("bank orientation", not facing, f"R0 or MY with the pins toward the middle of the column; wrong {facing[:3]}")
    overlaps = [(a, b) for a in banks for b in banks if a < b and overlap(banks[a], banks[b])]
    report.check("bank overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    # gaps between the two banks of a side, where the outer bank's pins face
    narrow = []
    for first in banks:
        for second in banks:
            if first >= second or design.components[first][0] != design.components[second][0]:
                continue
            left, right = sorted((banks[first], banks[second]))
            gap = right[0] - left[2]
            if 0 <= gap < 3 * BANK_GAP and gap < BANK_GAP - BANK_SNAP - 1e-6:
                narrow.append(f"{first} {second} {gap:.3f} um")
    report.check("bank gaps", not narrow, f"at least {BANK_GAP:.0f} um between the banks of a side; narrower {narrow[:3]}")

    # pins
    expected = {}
    for pin in design.pins:
        if pin.startswith(("prim_", "test_mode", "scan_en", "mbist_", "scan_in", "scan_out", "core_")):
            expected[pin] = "west"
        elif pin.startswith(("axi_", "status_", "fabric_")):
            expected[pin] = "east"
        elif pin.startswith("tile_scan_"):
            expected[pin] = "south" if int(re.search(r"\[(\d+)\]", pin).group(1)) // 8 < 4 else "north"
    wrong = sorted(pin for pin, edge in expected.items() if edge_of(design, pin) != edge)
    unknown = sorted(set(design.pins) - set(expected))
    report.check("pin sides", not wrong and not unknown, f"{len(expected)} pins; wrong side {wrong[:4]}, unexpected {unknown[:4]}")
    spine = [pin for pin in design.pins if pin.startswith(("prim_", "axi_", "status_"))
             and not spine_bottom <= design.pins[pin][2] <= spine_top]
    report.check("pins at the spine", not spine, f"stream, AXI and status ports within y {spine_bottom:.1f} to {spine_top:.1f}; off {spine[:4]}")
    clock = [pin for pin in ("core_clk", "core_rst_n") if pin in design.pins and design.pins[pin][2] > boxes[0][1]]
    report.check("clock entry", not clock and "core_clk" in design.pins, "core_clk and core_rst_n at the west edge's south end")
    front = []
    for pin in expected:
        if pin.startswith("tile_scan_"):
            tile = int(re.search(r"\[(\d+)\]", pin).group(1)) // 8
            if not boxes[tile][0] <= design.pins[pin][1] <= boxes[tile][2]:
                front.append(pin)
    report.check("tile scan ports", not front, f"in front of their tile; elsewhere {front[:4]}")
    report.check("supply layers", design.special_layers.get("VDD", set()) >= {"M8", "M9"},
                 f"VDD on {sorted(design.special_layers.get('VDD', set()))}")
    check_chains(report, design, "vsb_top", "", r"sync\.sample")


# A speed grade is a drop-in: every tile and bank stands where the reference top has it.
def check_same_blocks(report, design, reference_path):
    try:
        reference = Design(reference_path)
    except (OSError, AttributeError, ValueError) as error:
        report.check("same blocks", False, f"{reference_path} is no placed DEF ({error})")
        return

    def blocks(of):
        return {name: place for name, place in of.components.items()
                if place[0] == "vsb_tile" or place[0].startswith("fakeregfile_")}

    ours = blocks(design)
    theirs = blocks(reference)
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    report.check("same blocks", bool(theirs) and not moved,
                 f"{len(ours)} tiles and banks against {len(theirs)} in {reference_path}, differing {moved[:4]}")


def check_spares(report, design, sizes, pins, level, plan_path, used_path=None):
    expected = LEVELS[level]["islands"]
    try:
        plan, faults = read_plan(plan_path)
    except OSError as error:
        plan, faults = {}, [f"cannot read: {error}"]
    report.check("spare plan", not faults and len(plan) == expected,
                 f"{len(plan)} islands in {plan_path}, {expected} for {level}; {faults[:3] or 'every line read'}")

    islands, strays = spare_cells(design)
    empty = [island for island in plan if island not in islands]
    unplanned = sorted(set(islands) - set(plan)) + strays
    report.check("spare islands", len(islands) == expected and not empty and not unplanned,
                 f"{len(islands)} in the layout, {len(plan)} planned; without cells {empty[:4]}, not in the plan {unplanned[:4]}")

    # contents
    differing = []
    for island, members in sorted(islands.items()):
        for suffix, master in SPARE_CELLS.items():
            if suffix not in members:
                differing.append(f"{island}_{suffix} missing")
            elif design.spares[members[suffix]] != master:
                differing.append(f"{members[suffix]} is {design.spares[members[suffix]]}")
        differing += [f"{members[suffix]} not in the table" for suffix in sorted(set(members) - set(SPARE_CELLS))]
    report.check("spare cells", bool(islands) and not differing,
                 f"{len(SPARE_CELLS)} cells in each of {len(islands)} islands as in the table of spare cells; differing {differing[:4]}")

    # places
    distances = {}
    for island, members in islands.items():
        placed = [name for name in members.values() if name in design.components and design.components[name][0] in sizes]
        if island in plan and placed:
            boxes = [box_of(design, sizes, name) for name in placed]
            x = sum(box[0] + box[2] for box in boxes) / (2 * len(boxes))
            y = sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))
            distances[island] = math.hypot(x - plan[island][0], y - plan[island][1])
    far = [f"{island} {distances[island]:.1f} um" for island in sorted(distances) if distances[island] > SPARE_DISTANCE]
    worst = max(sorted(distances), key=distances.get) if distances else None
    report.check("spare places", bool(distances) and not far and len(distances) == len(plan) == len(islands),
                 (f"worst distance {distances[worst]:.1f} um ({worst}) of {len(distances)} islands placed, "
                  f"limit {SPARE_DISTANCE:.1f} um; farther {far[:4]}") if worst else "no island placed")

    loose = [f"{name} {design.status.get(name, 'no placement read')}" for name in sorted(design.spares) if design.status.get(name) != "FIXED"]
    report.check("spare status", bool(design.spares) and not loose,
                 f"{len(design.spares) - len(loose)} of {len(design.spares)} spare cells FIXED; others {loose[:4]}")

    # spares that a fix took
    used = {}
    use_faults = []
    if used_path:
        try:
            used, use_faults = read_used(used_path)
        except OSError as error:
            use_faults = [f"cannot read: {error}"]
        use_faults += used_faults(design.spares, used)

    # ties and open outputs
    # A spare that the fix took may have any input off its tie and its outputs connected,
    # but no input left floating.
    floating = []
    wrong = []
    connected = []
    idle = []
    held = gates = taken = 0
    for island, members in sorted(islands.items()):
        for suffix, name in sorted(members.items()):
            kind = re.sub(r"_\d+$", "", suffix)
            if kind not in SPARE_TIES:
                continue
            directions = pins.get(design.spares[name])
            if directions is None:
                wrong.append(f"{name} has no LEF")
                continue
            tie = f"{island}_{SPARE_TIES[kind]}"
            inputs = ["D"] if kind == "sdfh" else [pin for pin, direction in directions.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT" and (name, pin) in design.net_of]
            if name in used:
                taken += 1
                floating += [f"{name} {pin}" for pin in inputs if (name, pin) not in design.net_of]
                if kind == "sdfh" and (name, "D") in design.net_of \
                        and [component for component, _ in drivers(design, pins, design.net_of[(name, "D")])] == [tie]:
                    idle.append(f"{name} D on its tie")
                elif kind != "sdfh" and not outputs:
                    idle.append(f"{name} output open")
                continue
            for pin in inputs:
                held += 1
                net = design.net_of.get((name, pin))
                if net is None:
                    floating.append(f"{name} {pin}")
                elif [component for component, _ in drivers(design, pins, net)] != [tie]:
                    wrong.append(f"{name} {pin} on {net}")
            if kind != "sdfh":
                gates += 1
                connected += [f"{name} {pin} on {design.net_of[(name, pin)]}" for pin in outputs]
    if used_path:
        listed = len([name for name in used if name in design.spares])
        report.check("spare ties", held > 0 and not floating and not wrong,
                     f"{held} gate inputs and flop D pins of unused spares on their island's tie, {taken} used spares "
                     f"exempt; floating {floating[:4]}, elsewhere {wrong[:4]}")
        report.check("spare outputs", gates > 0 and not connected,
                     f"{gates} gates that {used_path} leaves unused, outputs connected {connected[:4]}")
        report.check("spare use", listed > 0 and not use_faults and not idle,
                     f"{listed} spare cells used as {used_path} lists, {len(design.spares) - listed} unused; "
                     f"faults {(use_faults + idle)[:4]}")
    else:
        report.check("spare ties", held > 0 and not floating and not wrong,
                     f"{held} gate inputs and flop D pins on their island's tie; floating {floating[:4]}, elsewhere {wrong[:4]}")
        report.check("spare outputs", gates > 0 and not connected, f"{gates} gates, outputs connected {connected[:4]}")

    # flops
    chains = {}
    for index in range(LEVELS[level]["chains"]):
        flops, _ = trace_chain(design, f"scan_in[{index}]")
        for flop in flops:
            chains[flop] = chains.get(flop, 0) + 1
    flops = [(island, name) for island, members in sorted(islands.items()) for suffix, name in sorted(members.items())
             if suffix.startswith("sdfh")]
    unchained = []
    clocked = {}
    depths = []
    misclocked = []
    for island, name in flops:
        unchained += [f"{name} {pin} unconnected" for pin in ("SI", "QN") if (name, pin) not in design.net_of]
        if chains.get(name, 0) != 1:
            unchained.append(f"{name} on {chains.get(name, 0)} chains")
        source, passed, stop = trace_source(design, pins, design.net_of.get((name, "SE")))
        if source != "scan_en" or inverted(passed):
            unchained.append(f"{name} SE from {source or stop}{' inverted' if inverted(passed) else ''}")
        planned = plan.get(island, (0, 0, "-"))[2]
        source, passed, stop = trace_source(design, pins, design.net_of.get((name, "CLK")))
        if source != planned or inverted(passed):
            misclocked.append(f"{name} CLK from {source or stop}{' inverted' if inverted(passed) else ''}, planned {planned}")
        else:
            clocked[source] = clocked.get(source, 0) + 1
            depths.append(len(passed))
    report.check("spare scan", bool(flops) and not unchained,
                 f"{len(flops)} flops, each on one chain with SE on scan_en; faults {unchained[:4]}")
    depth = f"{min(depths)} to {max(depths)}" if depths and min(depths) < max(depths) else str(max(depths, default=0))
    report.check("spare clocks", bool(flops) and not misclocked,
                 f"{len(flops)} flops, {', '.join(f'{count} on {port}' for port, count in sorted(clocked.items())) or 'none'} "
                 f"through {depth} buffers and inverters; wrong {misclocked[:4]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for block sizes")
    parser.add_argument("--same-blocks", help="a DEF whose tiles and banks the top must keep in place")
    parser.add_argument("--spares", metavar="PLAN", help="the spare stage's plan of islands, to check the spare cells against")
    parser.add_argument("--spares-only", action="store_true",
                        help="check the spare cells alone, as on a routed DEF whose rows hold fillers")
    parser.add_argument("--spares-used", metavar="LIST",
                        help="a fix's list of the spare cells it took, one line each: instance, cell and use")
    args = parser.parse_args()
    if args.spares_only and not args.spares:
        sys.exit("FAIL  inputs: --spares-only without --spares")
    if args.spares_used and not args.spares:
        sys.exit("FAIL  inputs: --spares-used without --spares")

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + args.lef
    if args.level == "vsb_top" and not args.lef:
        lefs.append("build/vsb_tile/vsb_tile.lef")
    missing = [path for path in [args.def_file] + lefs if not os.path.exists(path)]
    if missing:
        sys.exit(f"FAIL  inputs: missing {missing}")
    try:
        design = Design(args.def_file)
    except (AttributeError, ValueError) as error:
        sys.exit(f"FAIL  inputs: {args.def_file} is no placed DEF ({error})")
    sizes = read_sizes(lefs)
    unknown = sorted({master for master, _, _, _ in design.components.values() if master not in sizes})
    if unknown:
        sys.exit(f"FAIL  masters: no LEF for {unknown[:4]}")

    report = Report()
    if not args.spares_only:
        check_common(report, design, args.level)
        check_settings(report, args.level)
        if args.level == "vsb_tile":
            check_tile(report, design, sizes)
        else:
            check_top(report, design, sizes)
            if args.same_blocks:
                check_same_blocks(report, design, args.same_blocks)
    if args.spares:
        check_spares(report, design, sizes, read_pins(lefs), args.level, args.spares, args.spares_used)
    print(f"{report.failures} failed" if report.failures else "all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
