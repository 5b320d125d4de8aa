#!/usr/bin/env python3
import argparse
import bisect
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

MACRO = "vsb_tile"
CLOCK_PIN = "core_clk"
# A pin's load is its port cell's input and the wire to it. The new tile keeps release 1.4's
# port cells, masters and places, which the DEF comparison holds, and routes the wires
# anew beside new neighbours, which moves a pin's load by up to about 1 fF: about 4 ps
# behind the top's BUFx2 (3.7 ps/fF at SS) at a data pin, where flat timing through both
# levels decides, and under half a picosecond at the clock pin, behind the top's BUFx8 and
# larger clock stages.
DATA_CAP_LIMIT = 1.0
CLOCK_CAP_LIMIT = 1.0
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
# the bad inputs: the clock pin's capacitance raised twice its limit, a pin moved by one M5 track
BAD_CAP_PIN, BAD_CAP_RAISE = CLOCK_PIN, 2.0
BAD_MOVE_PIN, BAD_MOVE_UM = "bcast_valid", Decimal("0.048")
# and the port cell of a pin upsized, as a repair might
BAD_CELL_PIN = "bcast_valid"


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} check_tile_pins {name}: {detail}")


def first(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# LEF

def shape(words, layer, path, owner):
    """A RECT or POLYGON statement as exact numbers, with its layer and mask."""
    if layer is None:
        raise Unreadable(f"{path}: {owner} has {words[0]} before any LAYER")
    body = words[1:]
    mask = ""
    if body[:1] == ["MASK"]:
        mask, body = body[1], body[2:]
    try:
        values = tuple(Decimal(word).normalize() for word in body if word not in ("(", ")"))
    except ArithmeticError:
        raise Unreadable(f"{path}: {owner}: cannot read '{' '.join(words)}'")
    if (words[0] == "RECT" and len(values) != 4) or len(values) % 2:
        raise Unreadable(f"{path}: {owner}: cannot read '{' '.join(words)}'")
    return (layer, mask, words[0], values)


def read_lef(path):
    words = re.sub(r"#[^\n]*", " ", Path(path).read_text()).split()
    stack, size, pins, obstructions = [], None, {}, []
    layer = None
    seen = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END":
            if not stack:
                if words[index + 1:index + 2] == ["LIBRARY"]:
                    break
                raise Unreadable(f"{path}: END {' '.join(words[index + 1:index + 2])} closes nothing")
            kind, name = stack.pop()
            if kind in ("PORT", "OBS"):
                index += 1
                continue
            if words[index + 1:index + 2] != [name]:
                raise Unreadable(f"{path}: {kind} {name} ends as END {' '.join(words[index + 1:index + 2])}")
            seen = seen or (kind == "MACRO" and name == MACRO)
            index += 2
            continue
        if word in ("MACRO", "PIN"):
            stack.append((word, words[index + 1]))
            if word == "PIN" and stack[0] == ("MACRO", MACRO):
                pins.setdefault(words[index + 1], {"direction": "INPUT", "use": "SIGNAL", "shapes": []})
            index += 2
            continue
        if word in ("PORT", "OBS", "UNITS"):
            stack.append((word, word))
            layer = None
            index += 1
            continue
        if ";" not in words[index:]:
            raise Unreadable(f"{path}: '{' '.join(words[index:index + 6])}' has no ';'")
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if not stack or stack[0] != ("MACRO", MACRO):
            continue
        kinds = [kind for kind, name in stack]
        pin = pins[stack[1][1]] if kinds[1:2] == ["PIN"] else None
        if kinds == ["MACRO"] and word == "SIZE":
            size = " ".join(statement[1:])
        elif kinds == ["MACRO", "PIN"] and word in ("DIRECTION", "USE"):
            pin[word.lower()] = statement[1]
        elif kinds[-1] in ("PORT", "OBS") and word == "LAYER":
            layer = statement[1]
        elif kinds[-1] in ("PORT", "OBS") and word in ("RECT", "POLYGON"):
            found = shape(statement, layer, path, "OBS" if kinds[-1] == "OBS" else f"PIN {stack[1][1]}")
            (obstructions if kinds[-1] == "OBS" else pin["shapes"]).append(found)
        elif kinds[-1] in ("PORT", "OBS") and word == "VIA":
            raise Unreadable(f"{path}: a VIA in a pin or OBS, which this check does not compare")
    if not seen or size is None:
        raise Unreadable(f"{path}: no MACRO {MACRO} with a SIZE and its END")
    if not pins:
        raise Unreadable(f"{path}: MACRO {MACRO} has no pins")
    return size, pins, sorted(obstructions)


def check_lef(report, old_path, new_path):
    old_size, old_pins, old_obstructions = read_lef(old_path)
    new_size, new_pins, new_obstructions = read_lef(new_path)
    report.check("lef outline", old_size == new_size, f"SIZE {new_size}, release 1.4 {old_size}")
    missing = set(old_pins) - set(new_pins)
    extra = set(new_pins) - set(old_pins)
    report.check("lef pin names", not missing and not extra,
                 f"{len(new_pins)} pins, release 1.4 {len(old_pins)}"
                 + (f"; missing {first(missing)}" if missing else "") + (f"; extra {first(extra)}" if extra else ""))
    turned, moved = [], []
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            turned.append(f"{name} ({new['direction']} {new['use']}, release 1.4 {old['direction']} {old['use']})")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            gone = sorted(set(old["shapes"]) - set(new["shapes"]))
            came = sorted(set(new["shapes"]) - set(old["shapes"]))
            text = "; ".join(f"{label} {kind} {' '.join(str(value) for value in values)} on {layer}"
                             for label, found in (("release 1.4", gone[:1]), ("now", came[:1]))
                             for layer, mask, kind, values in found)
            moved.append(f"{name} ({text})")
    common = len(set(old_pins) & set(new_pins))
    report.check("lef pin directions", not turned, f"{len(turned)} of {common} pins differ" + (f": {first(turned)}" if turned else ""))
    report.check("lef pin shapes", not moved, f"{len(moved)} of {common} pins differ in shape or layer"
                 + (f": {first(moved, 2)}" if moved else ""))
    report.check("lef obstructions", old_obstructions == new_obstructions,
                 f"{len(new_obstructions)} shapes on {len({item[0] for item in new_obstructions})} layers, release 1.4 "
                 f"{len(old_obstructions)} on {len({item[0] for item in old_obstructions})}"
                 + ("" if old_obstructions == new_obstructions else
                    f"; differing {first({item[0] for item in set(old_obstructions) ^ set(new_obstructions)})}"))


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = Path(path).read_text()
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: cannot read at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            raise Unreadable(f"{path}: '{value}' expected near token {index} ({' '.join(tokens[max(0, index - 3):index + 3])})")
        index += 1

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index] != ";":
                    words.append(tokens[index])
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(words)
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                group.attributes.setdefault(name, args)

    top = Group("file", [])
    body(top)
    if index != len(tokens):
        raise Unreadable(f"{path}: stray '}}' near token {index}")
    libraries = top.named("library")
    cells = [cell for library in libraries for cell in library.named("cell") if cell.args == [MACRO]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells {MACRO}, not one")
    templates = {template.args[0]: template for library in libraries for template in library.named("lu_table_template")}
    return cells[0], templates


def numbers(text, path, where):
    try:
        return [float(word) for word in re.split(r"[\s,]+", " ".join(text) if isinstance(text, list) else text) if word]
    except ValueError:
        raise Unreadable(f"{path}: {where}: cannot read the numbers '{text}'")


def table(group, templates, path, where):
    """The table's index lists and its values as rows."""
    template = templates.get(group.args[0]) if group.args and group.args[0] != "scalar" else None
    if group.args and group.args[0] != "scalar" and template is None:
        raise Unreadable(f"{path}: {where} names the unknown template {group.args[0]}")
    indices = []
    for key in ("index_1", "index_2"):
        source = group.attributes.get(key, template.attributes.get(key) if template else None)
        if source is not None:
            indices.append(numbers(source, path, where))
    rows = [numbers(row, path, where) for row in group.attributes.get("values", [])]
    if not rows:
        raise Unreadable(f"{path}: {where} has no values")
    if len(indices) == 2 and (len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows)):
        raise Unreadable(f"{path}: {where}: {len(rows)} rows against the index sizes {len(indices[0])} by {len(indices[1])}")
    if len(indices) == 1 and (len(rows) != 1 or len(rows[0]) != len(indices[0])):
        raise Unreadable(f"{path}: {where}: the values do not fit index_1")
    return indices, rows


def interpolate(points, values, x):
    # linear between the neighbours, and beyond the ends along the last segment
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    span = points[at + 1] - points[at]
    return values[at] + (values[at + 1] - values[at]) * (x - points[at]) / span


def sample(found, *where):
    indices, rows = found
    if len(indices) == 2:
        column = [interpolate(indices[1], row, where[1]) for row in rows]
        return interpolate(indices[0], column, where[0])
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], where[0])
    return rows[0][0]


def largest_change(old, new):
    """The largest change of a table, the new one read at the old one's points."""
    indices, rows = old
    if len(indices) != len(new[0]):
        return None
    if indices == new[0]:
        return max(abs(a - b) for row, other in zip(rows, new[1]) for a, b in zip(row, other))
    if len(indices) == 2:
        return max(abs(sample(new, x, y) - rows[i][j]) for i, x in enumerate(indices[0]) for j, y in enumerate(indices[1]))
    if len(indices) == 1:
        return max(abs(sample(new, x) - rows[0][i]) for i, x in enumerate(indices[0]))
    return abs(sample(new) - rows[0][0])


def liberty_pins(path):
    cell, templates = read_liberty(path)
    groups = list(cell.named("pin")) + [pin for bus in cell.named("bus") for pin in bus.named("pin")]
    pins = {}
    for group in groups:
        name = group.args[0]
        if name in pins:
            raise Unreadable(f"{path}: pin {name} appears twice")
        arcs = {}
        for timing in group.named("timing"):
            key = (timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", "-"), timing.attributes.get("sdf_cond", "-"))
            if key in arcs:
                raise Unreadable(f"{path}: pin {name} has two arcs {' '.join(key)}")
            arcs[key] = {child.kind: table(child, templates, path, f"pin {name} {child.kind}")
                         for child in timing.groups if child.kind in TABLES}
        capacitances = {}
        for key in CAPACITANCES:
            if key in group.attributes:
                capacitances[key] = numbers(group.attributes[key], path, f"pin {name} {key}")[0]
        pins[name] = {"direction": group.attributes.get("direction"), "clock": group.attributes.get("clock", "false"),
                      "capacitance": capacitances, "arcs": arcs}
    if not pins:
        raise Unreadable(f"{path}: cell {MACRO} has no pins")
    return pins


def arc_name(pin, key):
    related, kind, sense, condition = key
    return f"{pin} {kind} from {related}" + (f" {sense}" if sense != "-" else "") + (f" when {condition}" if condition != "-" else "")


def check_liberty(report, corner, old_path, new_path):
    old_pins = liberty_pins(old_path)
    new_pins = liberty_pins(new_path)
    missing = set(old_pins) - set(new_pins)
    extra = set(new_pins) - set(old_pins)
    report.check(f"{corner} liberty pins", not missing and not extra,
                 f"{len(new_pins)} pins in {new_path}, release 1.4 {len(old_pins)}"
                 + (f"; missing {first(missing)}" if missing else "") + (f"; extra {first(extra)}" if extra else ""))
    common = sorted(set(old_pins) & set(new_pins))
    turned = [f"{name} ({new_pins[name]['direction']}, release 1.4 {old_pins[name]['direction']})"
              for name in common if (old_pins[name]["direction"], old_pins[name]["clock"]) != (new_pins[name]["direction"], new_pins[name]["clock"])]
    report.check(f"{corner} liberty directions", not turned, f"{len(turned)} of {len(common)} pins differ" + (f": {first(turned)}" if turned else ""))

    # capacitance
    beyond, far, largest = [], set(), (0.0, "-")
    for name in common:
        limit = CLOCK_CAP_LIMIT if name == CLOCK_PIN else DATA_CAP_LIMIT
        old, new = old_pins[name]["capacitance"], new_pins[name]["capacitance"]
        if set(old) != set(new):
            beyond.append(f"{name} states {', '.join(sorted(new))}, release 1.4 {', '.join(sorted(old))}")
            far.add(name)
            continue
        for key in old:
            change = new[key] - old[key]
            if abs(change) > abs(largest[0]):
                largest = (change, f"{name} {key}")
            if abs(change) > limit + 1e-9:
                beyond.append(f"{name} {key} {new[key]:.4f} fF, release 1.4 {old[key]:.4f} fF ({change:+.4f} fF, limit {limit:g} fF)")
                far.add(name)
    report.check(f"{corner} liberty capacitance", not beyond,
                 f"{len(far)} pins beyond their limit ({DATA_CAP_LIMIT:g} fF, {CLOCK_CAP_LIMIT:g} fF on {CLOCK_PIN}), "
                 f"largest change {largest[0]:+.4f} fF ({largest[1]})" + (f": {first(beyond, 3)}" if beyond else ""))

    # arcs
    lost, added, changes = [], [], []
    for name in common:
        old_arcs, new_arcs = old_pins[name]["arcs"], new_pins[name]["arcs"]
        lost += [arc_name(name, key) for key in set(old_arcs) - set(new_arcs)]
        added += [arc_name(name, key) for key in set(new_arcs) - set(old_arcs)]
        for key in sorted(set(old_arcs) & set(new_arcs)):
            worst = (0.0, "-")
            for kind in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                if kind not in old_arcs[key] or kind not in new_arcs[key]:
                    lost.append(f"{arc_name(name, key)} {kind} table")
                    continue
                change = largest_change(old_arcs[key][kind], new_arcs[key][kind])
                if change is None:
                    lost.append(f"{arc_name(name, key)} {kind} table of another rank")
                elif change >= worst[0]:
                    worst = (change, kind)
            changes.append((worst[0], arc_name(name, key), worst[1]))
    count = sum(len(pin["arcs"]) for pin in old_pins.values())
    report.check(f"{corner} liberty arcs", not lost and not added,
                 f"{len(changes)} arcs in both, release 1.4 has {count}"
                 + (f"; missing {first(lost, 3)}" if lost else "") + (f"; extra {first(added, 3)}" if added else ""))
    for change, name, kind in sorted(changes, key=lambda item: (-item[0], item[1])):
        print(f"arc {corner} {name}: largest change {change:.2f} ps ({kind})")
    if changes:
        change, name, kind = max(changes, key=lambda item: item[0])
        print(f"arcs {corner}: largest change of any arc {change:.2f} ps"
              + (f", {name} ({kind})" if change > 0 else ", no table changed"))


# bad inputs

def write_bad_capacitance(args, out):
    corners = args.corners.split()
    for corner in corners:
        source = Path(args.old_liberty.format(corner=corner))
        target = out / f"{MACRO}_{corner}.lib"
        if corner != corners[0]:
            shutil.copyfile(source, target)
            continue
        text = source.read_text()
        start = text.find(f'pin("{BAD_CAP_PIN}")')
        end = text.find("timing()", start)
        if start < 0 or end < 0:
            raise Unreadable(f"{source}: no pin {BAD_CAP_PIN} with an arc")

        def raise_value(match):
            return f"{match.group(1)}{float(match.group(2)) + BAD_CAP_RAISE:.6f};"

        block, count = re.subn(r"(\b(?:rise_|fall_)?capacitance : )([0-9.]+);", raise_value, text[start:end])
        if count != len(CAPACITANCES):
            raise Unreadable(f"{source}: pin {BAD_CAP_PIN} has {count} capacitances, not {len(CAPACITANCES)}")
        target.write_text(text[:start] + block + text[end:])
        print(f"wrote {target}: {BAD_CAP_PIN} capacitance raised by {BAD_CAP_RAISE:g} fF")
    for corner in corners[1:]:
        print(f"wrote {out / f'{MACRO}_{corner}.lib'}: a copy")


def write_bad_pin(args, out):
    source = Path(args.old_lef)
    lines = source.read_text().split("\n")
    inside, moved = False, 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", BAD_MOVE_PIN]:
            inside = True
        elif inside and words[:2] == ["END", BAD_MOVE_PIN]:
            break
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1 + BAD_MOVE_UM} {y1} {x2 + BAD_MOVE_UM} {y2} ;"
            moved += 1
    if not moved:
        raise Unreadable(f"{source}: no RECT in PIN {BAD_MOVE_PIN}")
    target = out / f"{MACRO}.lef"
    target.write_text("\n".join(lines))
    print(f"wrote {target}: {BAD_MOVE_PIN} moved by {BAD_MOVE_UM} um in x ({moved} shapes)")


def write_bad_cell(args, out):
    if not args.old_def:
        raise Unreadable("--bad-input cell needs --old-def")
    source = Path(args.old_def)
    text = source.read_text()
    instance, master = port_cells(source)[BAD_CELL_PIN][:2]
    upsized = "BUFx4_ASAP7_75t_R" if master != "BUFx4_ASAP7_75t_R" else "BUFx6f_ASAP7_75t_R"
    line = re.compile(rf"^(    - {re.escape(instance)} ){re.escape(master)} ", re.M)
    text, count = line.subn(rf"\g<1>{upsized} ", text)
    if count != 1:
        raise Unreadable(f"{source}: no component line for {instance}")
    target = out / f"{MACRO}.def"
    target.write_text(text)
    print(f"wrote {target}: {BAD_CELL_PIN}'s port cell {instance} {master} made {upsized}")


def port_cells(path):
    """{port: (instance, master, x, y, orientation)} of the ports whose net holds one cell."""
    text = Path(path).read_text()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        raise Unreadable(f"{path}: no COMPONENTS or NETS section")
    places = {name: rest for name, *rest in
              re.findall(r"^    - (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M)}
    cells = {}
    for net in re.split(r"\n    - ", nets.group(1)):
        port = re.search(r"\( PIN (\S+) \)", net)
        if not port:
            continue
        members = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", net) if name != "PIN" and name in places]
        if len(members) == 1:
            cells[port.group(1).replace("\\", "")] = (members[0], *places[members[0]])
    if not cells:
        raise Unreadable(f"{path}: no port with one cell")
    return cells


def check_port_cells(report, old_path, new_path):
    old, new = port_cells(old_path), port_cells(new_path)
    # instance names differ, since release 1.4's repair put hold buffers at some pins
    changed = [f"{port} {old[port][1]} at ({old[port][2]}, {old[port][3]}) {old[port][4]}, now "
               + (f"{new[port][1]} at ({new[port][2]}, {new[port][3]}) {new[port][4]}" if port in new else "not one cell")
               for port in sorted(old) if port not in new or new[port][1:] != old[port][1:]]
    report.check("port cells", not changed, f"{len(old) - len(changed)} of {len(old)} ports keep release 1.4's port cell's "
                 f"master, place and orientation" + (f"; {len(changed)} differ: {first(changed)}" if changed else ""))


def main():
    parser = argparse.ArgumentParser(description="Compare the tile's LEF and Liberty views with release 1.4's.")
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef")
    parser.add_argument("--old-liberty", required=True, help="holds {corner}")
    parser.add_argument("--new-liberty", help="holds {corner}")
    parser.add_argument("--old-def", help="release 1.4's routed DEF, for the port cells")
    parser.add_argument("--new-def")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--bad-input", nargs=2, metavar=("KIND", "OUTDIR"),
                        help="write a bad copy of release 1.4's views instead: cap (a Liberty pin's capacitance raised), "
                             "pin (a LEF pin moved) or cell (a DEF port cell upsized)")
    args = parser.parse_args()

    report = Report()
    try:
        if args.bad_input:
            kind, out = args.bad_input
            out = Path(out)
            out.mkdir(parents=True, exist_ok=True)
            if kind == "cap":
                write_bad_capacitance(args, out)
            elif kind == "pin":
                write_bad_pin(args, out)
            elif kind == "cell":
                write_bad_cell(args, out)
            else:
                raise Unreadable(f"--bad-input {kind} is not cap, pin or cell")
            return 0
        if not args.new_lef or not args.new_liberty:
            raise Unreadable("--new-lef and --new-liberty are needed")
        for pattern in (args.old_liberty, args.new_liberty):
            if "{corner}" not in pattern:
                raise Unreadable(f"{pattern} holds no {{corner}}")
        check_lef(report, args.old_lef, args.new_lef)
        if args.old_def or args.new_def:
            if not args.old_def or not args.new_def:
                raise Unreadable("--old-def and --new-def go together")
            check_port_cells(report, args.old_def, args.new_def)
        for corner in args.corners.split():
            check_liberty(report, corner, args.old_liberty.format(corner=corner), args.new_liberty.format(corner=corner))
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL check_tile_pins: cannot run: {error}")
        return 1
    print(f"{'FAIL' if report.failed else 'PASS'} check_tile_pins: {report.failed} failed checks")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
