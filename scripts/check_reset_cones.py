#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import time
from collections import deque
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7")
DEFAULT_LIBERTY_DIR = KIT / "lib" / "NLDM"
BANK_LIBS = ["fakeregfile_64x64.lib", "fakeregfile_128x64.lib"]
DEFAULT_TILE_LIB = REPO / "build" / "vsb_tile" / "vsb_tile_SS.lib"

DOMAINS = {"core": ("core_clk", "core_rst_n"), "fabric": ("fabric_clk", "fabric_rst_n")}
CDC_FIFO = "u_cdc_fifo"
AXI_MASTER = "u_axi_master"
KEPT_REGISTERS = [
    "u_cdc_fifo.header_write",
    "u_cdc_fifo.header_write_gray",
    "u_cdc_fifo.beat_commit",
    "u_cdc_fifo.header_done",
    "u_cdc_fifo.header_done_gray",
    "u_cdc_fifo.beat_done",
]


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name, source, macro):
        self.name = name
        self.source = source
        self.macro = macro
        self.pins = {}
        self.functions = {}
        self.gate_clock = set()
        self.sequential = []
        self.statetable = False
        self.gating = False
        self.kind = None
        self.clock_pins = set()
        self.async_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "inout")]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def expression_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


# liberty reading
# only the attributes that decide a cell's kind are matched, which keeps the
# whole corner of the kit to a few seconds
LIBERTY_LINE = re.compile(
    rb"^[ \t]*(?:(cell|pin|bus|ff|latch|statetable)[ \t]*\(([^)]*)\)"
    rb"|(direction|function|clear|preset|clocked_on|clocked_on_also|enable"
    rb"|clock_gating_integrated_cell|clock_gate_clock_pin)[ \t]*:[ \t]*(\"[^\"]*\"|[^;\s]+))",
    re.M,
)


def read_text(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def read_liberty(path, cells, macro):
    cell = None
    pin = None
    bus_direction = None
    group = None
    for match in LIBERTY_LINE.finditer(read_text(path)):
        if match.group(1):
            kind = match.group(1).decode()
            name = match.group(2).decode().strip().strip('"')
            if kind == "cell":
                cell = Cell(name, str(path), macro)
                if name not in cells:
                    cells[name] = cell
                pin = None
                group = None
            elif cell is None:
                continue
            elif kind == "bus":
                pin = name
                bus_direction = None
                group = None
            elif kind == "pin":
                pin = re.sub(r"\[.*$", "", name)
                if pin not in cell.pins and bus_direction:
                    cell.pins[pin] = bus_direction
                group = None
            elif kind in ("ff", "latch"):
                group = {"kind": kind}
                cell.sequential.append(group)
            else:
                cell.statetable = True
            continue
        if cell is None:
            continue
        key = match.group(3).decode()
        value = match.group(4).decode().strip('"')
        if key == "direction" and pin is not None:
            cell.pins[pin] = value
            bus_direction = value
        elif key == "function" and pin is not None:
            cell.functions[pin] = value
        elif key == "clock_gating_integrated_cell":
            cell.gating = True
        elif key == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock.add(pin)
        elif key in ("clear", "preset", "clocked_on", "clocked_on_also", "enable") and group is not None:
            group[key] = value


def classify(cell):
    outputs = cell.outputs()
    if cell.macro:
        cell.kind = "macro"
    elif cell.gating:
        if not cell.gate_clock or not outputs:
            raise CheckError(f"clock gate {cell.name} has no clock pin or output in {cell.source}")
        cell.kind = "gate"
        cell.clock_pins = set(cell.gate_clock)
    elif cell.sequential:
        group = cell.sequential[0]
        if group["kind"] == "ff":
            cell.kind = "flop"
            cell.clock_pins = expression_names(group.get("clocked_on")) | expression_names(group.get("clocked_on_also"))
        else:
            cell.kind = "latch"
            cell.clock_pins = expression_names(group.get("enable"))
        cell.async_pins = expression_names(group.get("clear")) | expression_names(group.get("preset"))
        if not cell.clock_pins:
            raise CheckError(f"sequential cell {cell.name} has no clock in {cell.source}")
    elif cell.statetable:
        cell.kind = "unknown"
    elif outputs and all(pin in cell.functions for pin in outputs):
        cell.kind = "comb"
    else:
        cell.kind = "unknown"


def physical_cells(lef_dir):
    names = set()
    for path in sorted(lef_dir.glob("*.lef")):
        macro = None
        signal = False
        use = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                signal = False
            elif words[0] == "PIN" and macro:
                use = None
            elif words[0] == "USE" and macro and use is None and len(words) > 1:
                use = words[1]
            elif words[0] == "END" and macro and len(words) > 1:
                if words[1] == macro:
                    if not signal:
                        names.add(macro)
                    macro = None
                elif use not in ("POWER", "GROUND"):
                    signal = True
                    use = "SIGNAL"
    return names


# verilog reading
TOKEN = re.compile(
    r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.=#]|\S"
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width_text, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if re.search(r"[xXzZ?]", digits):
        return ["<constx>"] * width
    value = int(digits, base)
    return ["<const1>" if value >> bit & 1 else "<const0>" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parse(strip_comments(path.read_text(errors="replace")))

    def bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{bit}]" for bit in index]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = self.expression(tokens, position + 1)
                if tokens[position] != "}":
                    raise CheckError(f"unparsed replication near {tokens[position - 3:position + 1]}")
                return inner * count, position + 1
            while True:
                part, position = self.expression(tokens, position)
                result.extend(part)
                if tokens[position] == ",":
                    position += 1
                elif tokens[position] == "}":
                    return result, position + 1
                else:
                    raise CheckError(f"unparsed concatenation near {tokens[position - 3:position + 1]}")
        if "'" in token:
            return constant_bits(token), position + 1
        if token.isdigit():
            return constant_bits(f"32'd{token}"), position + 1
        if not re.match(r"\\|[A-Za-z_]", token):
            raise CheckError(f"unparsed expression at {token!r}")
        name = token.lstrip("\\")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
            else:
                lsb = msb
                position += 3
            step = -1 if msb >= lsb else 1
            return self.bits(name, range(msb, lsb + step, step)), position
        return self.bits(name), position

    def parse(self, text):
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise CheckError(f"{len(modules)} modules in {self.path}, a flat netlist of one module is read")
        position = modules[0] + 1
        self.top = tokens[position].lstrip("\\")
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                return
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if span:
                        self.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        self.ports[name] = token
            elif token == "assign":
                equals = statement.index("=")
                left, end = self.expression(statement, 1)
                right, end2 = self.expression(statement, equals + 1)
                if end != equals or end2 != len(statement) or len(left) != len(right):
                    raise CheckError(f"unparsed assign {' '.join(statement)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(statement)
        raise CheckError(f"no endmodule in {self.path}")

    def instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position].lstrip("\\")
        position += 1
        if statement[position] != "(" or statement[-1] != ")":
            raise CheckError(f"unparsed statement {' '.join(statement[:8])}")
        pins = {}
        position += 1
        end = len(statement) - 1
        while position < end:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"positional connection on {name}, named connections are read")
            pin = statement[position + 1].lstrip("\\")
            if statement[position + 2] != "(":
                raise CheckError(f"unparsed connection {pin} on {name}")
            position += 3
            if statement[position] == ")":
                bits = []
            else:
                bits, position = self.expression(statement, position)
            if statement[position] != ")":
                raise CheckError(f"unparsed connection {pin} on {name}")
            position += 1
            pins[pin] = bits
        self.instances.append((name, cell, pins))


class Design:
    def __init__(self, netlist, cells, physical):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.skipped_physical = 0
        self.problems = []
        for name, cell_name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name in physical and not any(pins.values()):
                    self.skipped_physical += 1
                    continue
                self.problems.append(f"unknown cell {cell_name} ({name})")
                continue
            if cell.kind == "unknown":
                self.problems.append(f"unclassified cell {cell_name} ({name}) in {cell.source}")
                continue
            connected = {}
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    self.problems.append(f"pin {pin} of {name} is not a pin of {cell_name}")
                    continue
                connected[pin] = [self.find(bit) for bit in bits]
            self.instances[name] = (cell, connected)
            for pin, bits in connected.items():
                direction = cell.pins[pin]
                for bit in bits:
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append((name, pin))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(bit, []).append((name, pin))
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction in ("input", "inout"):
                    self.drivers.setdefault(self.find(bit), []).append((None, port))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if left.startswith("<const"):
                left, right = right, left
            self.parent[left] = right

    def port_net(self, port):
        if self.netlist.ports.get(port) != "input":
            raise CheckError(f"no input port {port} in {self.netlist.path}")
        return self.find(port)

    def assertion_nets(self, port):
        start = self.port_net(port)
        reached = {start: None}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                cell, connected = self.instances[name]
                # a transparent latch passes the fall from any input, while a
                # clock gate's enable is taken into the cones behind it instead
                if cell.kind in ("flop", "macro", "gate"):
                    follow = cell.kind == "flop" and pin in cell.async_pins
                else:
                    follow = True
                if not follow:
                    continue
                for output in cell.outputs():
                    for bit in connected.get(output, []):
                        if bit not in reached:
                            reached[bit] = (net, name, pin, output)
                            queue.append(bit)
        return reached

    def chain(self, reached, net):
        steps = []
        while reached.get(net) is not None:
            previous, name, pin, output = reached[net]
            steps.append(f"{name} ({self.instances[name][0].name} {pin}->{output}) -> {net}")
            net = previous
        steps.append(net)
        return " -> ".join(reversed(steps))

    def clock_source(self, net, memo):
        path = []
        gates = []
        seen = set()
        while True:
            if net in memo:
                source, more = memo[net]
                result = (source, gates + more)
                break
            if net in seen:
                result = (None, gates)
                break
            seen.add(net)
            path.append((net, list(gates)))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, gates)
                break
            name, pin = drivers[0]
            if name is None:
                result = (pin if pin in (clock for clock, _ in DOMAINS.values()) else None, gates)
                break
            cell, connected = self.instances[name]
            if cell.kind == "gate":
                gates.append(name)
                inputs = [bit for clock in cell.clock_pins for bit in connected.get(clock, [])]
            elif cell.kind == "comb" and len(cell.inputs()) == 1:
                inputs = connected.get(cell.inputs()[0], [])
            else:
                result = (None, gates)
                break
            if len(inputs) != 1:
                result = (None, gates)
                break
            net = inputs[0]
        for step, before in path:
            memo[step] = (result[0], result[1][len(before):])
        return result


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def check(args):
    label = args.label or args.netlist.stem
    started = time.time()

    # cells and macros
    liberty_dir = Path(args.liberty_dir)
    macro_libs = [liberty_dir / name for name in BANK_LIBS]
    macro_libs += [Path(path) for path in args.macro_lib] if args.macro_lib else [DEFAULT_TILE_LIB]
    standard_libs = sorted(path for path in liberty_dir.glob(f"asap7sc7p5t_*_{args.corner}_*.lib*"))
    if not standard_libs:
        raise CheckError(f"no {args.corner} standard-cell Liberty in {liberty_dir}")
    cells = {}
    for path in standard_libs:
        read_liberty(path, cells, False)
    for path in macro_libs:
        read_liberty(path, cells, True)
    for cell in cells.values():
        classify(cell)
    physical = physical_cells(Path(args.lef_dir) if args.lef_dir else liberty_dir.parent.parent / "lef")
    print(f"check_reset_cones {label}: {args.netlist}")
    print(f"  liberty: {len(standard_libs)} {args.corner} standard-cell files in {liberty_dir}, "
          f"macros from {', '.join(str(path) for path in macro_libs)}")

    # netlist
    netlist = Netlist(args.netlist)
    design = Design(netlist, cells, physical)
    kinds = {}
    for cell, _ in design.instances.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    print(f"  top {netlist.top}: {len(netlist.instances)} instances, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f", {design.skipped_physical} physical only")

    failures = []
    for problem in design.problems:
        failures.append(("parse", problem))

    # asynchronous assertion of each reset
    reached = {}
    for domain, (_, port) in DOMAINS.items():
        reached[domain] = design.assertion_nets(port)
        print(f"  {port}: {len(reached[domain])} nets carry the asynchronous assertion")

    # clock domain of every flop and latch
    memo = {}
    registers = []
    for name, (cell, connected) in sorted(design.instances.items()):
        if cell.kind not in ("flop", "latch"):
            continue
        clocks = [bit for pin in cell.clock_pins for bit in connected.get(pin, [])]
        if len(clocks) != 1:
            failures.append(("clock", f"{name} has {len(clocks)} clock nets"))
            continue
        source, gates = design.clock_source(clocks[0], memo)
        domain = next((key for key, (clock, _) in DOMAINS.items() if clock == source), None)
        if domain is None:
            failures.append(("clock", f"clock of {name} reaches no clock port (net {clocks[0]})"))
            continue
        registers.append((name, cell, connected, domain, gates))
    counts = {domain: sum(1 for register in registers if register[3] == domain) for domain in DOMAINS}
    print("  registers: " + ", ".join(f"{counts[domain]} on {DOMAINS[domain][0]}" for domain in DOMAINS))

    def reaches(register, domain):
        name, cell, connected, _, gates = register
        hits = []
        for pin, bits in connected.items():
            if cell.pins[pin] in ("input", "inout") and pin not in cell.clock_pins:
                hits.extend((name, pin, bit) for bit in bits if bit in reached[domain])
        for gate in gates:
            gate_cell, gate_connected = design.instances[gate]
            for pin in gate_cell.inputs():
                if pin in gate_cell.clock_pins:
                    continue
                hits.extend((gate, pin, bit) for bit in gate_connected.get(pin, []) if bit in reached[domain])
        return hits

    def inside(name, instance):
        return name.startswith(instance + ".") or name.startswith(instance + "/")

    # rules
    rules = [
        ("R1", "fabric_clk registers without the core reset's assertion",
         lambda register: register[3] == "fabric", lambda register: "core"),
        ("R2", "core_clk registers without the fabric reset's assertion",
         lambda register: register[3] == "core", lambda register: "fabric"),
        ("R3", f"{CDC_FIFO} registers without their own domain's assertion",
         lambda register: inside(register[0], CDC_FIFO), lambda register: register[3]),
        ("R4", f"{AXI_MASTER} registers without the fabric reset's assertion",
         lambda register: inside(register[0], AXI_MASTER), lambda register: "fabric"),
    ]
    verdicts = []
    for rule, title, selects, domain_of in rules:
        checked = [register for register in registers if selects(register)]
        failing = []
        for register in checked:
            hits = reaches(register, domain_of(register))
            if hits:
                failing.append((register, domain_of(register), hits))
        print(f"{rule} {title}: {len(checked)} checked, {len(failing)} failing")
        shown = set()
        for register, domain, hits in failing:
            name = register[0]
            via, pin, net = hits[0]
            where = f"{pin}" if via == name else f"{pin} of clock gate {via}"
            print(f"  {name} {where} <- {DOMAINS[domain][1]}")
            base = register_name(name)
            if base not in shown or args.all_paths:
                shown.add(base)
                print(f"    path: {design.chain(reached[domain], net)} -> {via} .{pin}")
        problems = []
        if not checked:
            problems.append("no register found")
        if rule == "R3":
            found = {register_name(register[0]) for register in checked}
            missing = [name for name in KEPT_REGISTERS if name not in found]
            if missing:
                problems.append("kept registers not found: " + ", ".join(missing))
        if failing:
            names = sorted({register_name(register[0]) for register, _, _ in failing})
            problems.append(f"{len(failing)} of {len(checked)} registers reached: " + ", ".join(names))
        if problems:
            print(f"FAIL check_reset_cones {label} {rule}: " + "; ".join(problems))
        else:
            print(f"PASS check_reset_cones {label} {rule}: {len(checked)} checked, 0 failing")
        verdicts.append(not problems)

    if failures:
        for kind, text in failures[1:50]:
            print(f"  {kind}: {text}")
        more = f", and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"FAIL check_reset_cones {label} netlist: {failures[0][1]}{more}")
        verdicts.append(False)

    print(f"  {time.time() - started:.1f} s")
    if all(verdicts):
        print(f"PASS check_reset_cones {label}")
        return 0
    print(f"FAIL check_reset_cones {label}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty-dir", default=str(DEFAULT_LIBERTY_DIR))
    parser.add_argument("--macro-lib", action="extend", nargs="+")
    parser.add_argument("--lef-dir")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--label")
    parser.add_argument("--all-paths", action="store_true")
    args = parser.parse_args()
    try:
        if not args.netlist.is_file():
            raise CheckError(f"missing file {args.netlist}")
        return check(args)
    except CheckError as error:
        print(f"FAIL check_reset_cones {args.label or args.netlist.stem} netlist: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"FAIL check_reset_cones {args.label or args.netlist.stem} netlist: unparsed input ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
