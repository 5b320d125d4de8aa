#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"
CHECKER = "tb/scan/vsb_scan_checker.sv"
MACRO_MODELS = [
    "model/macros/vsb_macro_fault_pkg.sv",
    "model/macros/fakeregfile_64x64.sv",
    "model/macros/fakeregfile_128x64.sv",
]
PATTERN_BITS = 64

# chain ports in the harness's order, and its top module
LEVELS = {
    "vsb_tile": ([("scan_in", "scan_out", 8)], "tb/scan/vsb_scan_tile_tb.sv", "vsb_scan_tile_tb"),
    "vsb_top": ([("scan_in", "scan_out", 12), ("tile_scan_in", "tile_scan_out", 64)],
                "tb/scan/vsb_scan_top_tb.sv", "vsb_scan_top_tb"),
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Unreadable(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        found = 0
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(clean(match.group(1)))
            read_module(module, match.group(2), path)
            modules[module.name] = module
            found += 1
        if not found:
            raise Unreadable(f"{path}: no module")
    return modules


def read_module(module, body, path):
    header_end = body.find(";")
    header = body[:header_end]
    inner = header[header.find("(") + 1:header.rfind(")")] if "(" in header else ""
    previous = None
    for part in split_top(inner, ",") if inner.strip() else []:
        words = re.match(r"^(input|output|inout)?\s*(?:logic|wire|reg)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*"
                         rf"({IDENTIFIER})$", part.strip(), flags=re.S)
        if not words:
            raise Unreadable(f"{path}: module {module.name}: cannot read port '{part.strip()}'")
        name = clean(words.group(5))
        module.ports.append(name)
        direction = words.group(1) or previous
        if direction:
            module.directions[name] = direction
        if words.group(2):
            module.ranges[name] = (int(words.group(3)), int(words.group(4)))
        previous = direction
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in DECLARATIONS:
            declaration = re.match(r"^(\w+)\s+(?:logic\s+|wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$",
                                   statement, flags=re.S)
            names = [clean(name.strip()) for name in declaration.group(5).split(",") if name.strip()]
            for name in names:
                if declaration.group(2):
                    module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                    if name not in module.ports:
                        module.ports.append(name)
            continue
        if word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            module.aliases.append((left.strip(), right.strip()))
            continue
        if word.startswith("`"):
            continue
        instance = re.match(rf"^({IDENTIFIER})\s*(#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise Unreadable(f"{path}: module {module.name}: cannot read '{statement[:80]}'")
        connections = {}
        inner = instance.group(4).strip()
        for part in split_top(inner, ",") if inner else []:
            pin = re.match(rf"^\s*\.\s*({IDENTIFIER})\s*\((.*)\)\s*$", part, flags=re.S)
            if not pin:
                raise Unreadable(f"{path}: {clean(instance.group(3))}: cannot read connection '{part.strip()}'")
            connections[clean(pin.group(1))] = pin.group(2).strip()
        module.instances.append((clean(instance.group(1)), clean(instance.group(3)), connections))


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1].strip()
        repeat = re.match(r"^(\d+)\s*(\{.*\})$", inner, flags=re.S)
        if repeat:
            return expression_bits(module, repeat.group(2)) * int(repeat.group(1))
        bits = []
        for part in split_top(inner, ","):
            bits += expression_bits(module, part)
        return bits
    constant = re.match(r"^(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)$", text)
    if constant:
        width = int(constant.group(1) or 32)
        digits = constant.group(3).replace("_", "").lower()
        if constant.group(2) == "b":
            value = digits
        elif constant.group(2) == "h":
            value = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits)
        else:
            value = f"{int(digits):b}"
        value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
        return [f"'{bit}" for bit in value]
    select = re.match(rf"^({IDENTIFIER})\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", text)
    if select:
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if re.match(rf"^{IDENTIFIER}$", text):
        return module.bits(clean(text))
    raise Unreadable(f"module {module.name}: cannot read expression '{text}'")


class Netlist:
    def __init__(self):
        self.parent = {}
        self.pins = []

    def find(self, node):
        root = node
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, name, prefix, netlist, stack=()):
    module = modules[name]
    if name in stack:
        raise Unreadable(f"module {name} instantiates itself")
    local = lambda bit: bit if bit.startswith("'") else prefix + bit
    for left, right in module.aliases:
        left_bits = expression_bits(module, left)
        right_bits = expression_bits(module, right)
        if len(left_bits) != len(right_bits):
            raise Unreadable(f"module {name}: assign {left} = {right} joins {len(left_bits)} and {len(right_bits)} bits")
        for first, second in zip(left_bits, right_bits):
            netlist.join(local(first), local(second))
    for master, instance, connections in module.instances:
        path = prefix + instance
        if master in modules:
            child = modules[master]
            for pin, text in connections.items():
                outer = expression_bits(module, text)
                inner = child.bits(pin)
                if len(outer) > len(inner):
                    outer = outer[-len(inner):]
                for first, second in zip(reversed(outer), reversed(inner)):
                    netlist.join(local(first), f"{path}/{second}")
            flatten(modules, master, path + "/", netlist, stack + (name,))
        else:
            for pin, text in connections.items():
                bits = expression_bits(module, text)
                for index, bit in enumerate(reversed(bits)):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    netlist.pins.append((path, master, pin_name, local(bit)))


def read_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, flags=re.S):
            outputs = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w$, ]+)",
                                           match.group(2)):
                outputs.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            directions[clean(match.group(1))] = outputs
    return directions


def trace_chains(modules, top, chain_ports, directions):
    netlist = Netlist()
    flatten(modules, top, "", netlist)
    module = modules[top]
    drivers = {}
    cell_pins = {}
    for path, master, pin, node in netlist.pins:
        root = netlist.find(node)
        cell_pins[(path, pin)] = root
        if pin in directions.get(master, ()):
            drivers.setdefault(root, []).append(("cell", path, master, pin))
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.bits(port):
                drivers.setdefault(netlist.find(bit), []).append(("port", bit, None, None))
    scan_flops = {path for path, master, pin, node in netlist.pins if SCAN_FLOP.match(master)}
    other_flops = {path for path, master, pin, node in netlist.pins if OTHER_FLOP.match(master)}

    chains = []
    for in_port, out_port, width in chain_ports:
        for index in range(width):
            start = f"{in_port}[{index}]"
            node = netlist.find(f"{out_port}[{index}]")
            flops = []
            inverted = 0
            latches = 0
            problem = None
            seen = set()
            while True:
                sources = drivers.get(node, [])
                if node.startswith("'"):
                    problem = f"tied to {node[1:]}"
                    break
                if len(sources) != 1:
                    problem = f"net {node} has {len(sources)} drivers"
                    break
                kind, path, master, pin = sources[0]
                if kind == "port":
                    if path != start:
                        problem = f"comes from port {path}"
                    break
                if path in seen:
                    problem = f"loops at {path}"
                    break
                seen.add(path)
                if SCAN_FLOP.match(master) and pin == "QN":
                    flops.append(path)
                    inverted ^= 1
                    step = "SI"
                elif LOCKUP.match(master) and pin == "Q":
                    latches += 1
                    step = "D"
                elif BUFFER.match(master):
                    step = "A"
                elif INVERTER.match(master):
                    inverted ^= 1
                    step = "A"
                else:
                    problem = f"comes from {master} {path} pin {pin}"
                    break
                if (path, step) not in cell_pins:
                    problem = f"{path} pin {step} is not connected"
                    break
                node = cell_pins[(path, step)]
            flops.reverse()
            chains.append({"name": f"{in_port}[{index}]", "flops": flops, "inverted": inverted,
                           "latches": latches, "problem": problem})
    return chains, scan_flops, other_flops


def netlist_from_def(args, build, def_file):
    build.mkdir(parents=True, exist_ok=True)
    name = f"{Path(def_file).resolve().parent.name}_{Path(def_file).stem}"
    netlist = build / f"{name}.v"
    script = build / f"{name}_netlist.tcl"
    lefs = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += args.lef
    script.write_text("".join(f"read_lef {Path(lef).resolve()}\n" for lef in lefs)
                      + f"read_def {Path(def_file).resolve()}\n"
                      + "set physical {}\n"
                      + "foreach lib [[ord::get_db] getLibs] {\n"
                      + "  foreach master [$lib getMasters] {\n"
                      + "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }\n"
                      + "  }\n"
                      + "}\n"
                      + f"write_verilog -remove_cells $physical {netlist.resolve()}\n")
    command = [args.openroad, "-no_init", "-exit", str(script)]
    print(f"run: {' '.join(command)}")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    log = build / f"{name}_netlist.log"
    log.write_text(result.stdout)
    if result.returncode != 0 or not netlist.is_file():
        raise Unreadable(f"netlist from {def_file} failed (exit {result.returncode}); see {log}")
    return str(netlist)


def simulate(args, build, netlists, chains, harness, harness_top):
    build.mkdir(parents=True, exist_ok=True)
    table = build / "chains.txt"
    table.write_text("".join(f"{max(1, len(chain['flops']))} {chain['inverted']}\n" for chain in chains))
    files = [args.cell_models, CLOCK_GATE_MODEL] + (MACRO_MODELS if args.level == "vsb_top" else [])
    files += netlists + [CHECKER, harness]
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = shlex.split(args.simulator.format(files=file_list, top=harness_top))
    command += [f"+chains={table.resolve()}", f"+seed={args.seed}"]
    print(f"read {', '.join(files)}")
    print(f"run: {' '.join(command)}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"simulation time-out after {args.timeout} s")
    log = build / "shift.log"
    log.write_text(result.stdout)
    print(f"read {log} (exit {result.returncode})")
    results = {}
    end = None
    for text in result.stdout.splitlines():
        if not text.startswith("SCAN"):
            continue
        line = re.match(r"^SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", text)
        finish = re.match(r"^SCAN END (\d+)$", text)
        if line:
            results[int(line.group(1))] = tuple(int(value) for value in line.groups()[1:])
        elif finish:
            end = int(finish.group(1))
        else:
            raise Unreadable(f"cannot read '{text}' in {log}")
    if end is None or len(results) != len(chains):
        raise Unreadable(f"the simulation did not finish (exit {result.returncode}); see {log}")
    return results, result.returncode, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist; the tile's too for the top")
    parser.add_argument("--def", dest="def_files", action="append", default=[],
                        help="stitched DEF, turned into a netlist first; the tile's too for the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and blocks in the DEF")
    parser.add_argument("--cell-models", required=True, help="models of the kit's cells")
    parser.add_argument("--label", help="name in the verdict lines (default the level)")
    parser.add_argument("--build", help="scratch folder (default build/checks/scan_LABEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_COMMAND"),
                        help="command with {files} and {top}; default $SIMULATE_COMMAND")
    args = parser.parse_args()
    label = args.label or args.level
    build = Path(args.build or f"build/checks/scan_{label}")
    chain_ports, harness, harness_top = LEVELS[args.level]

    try:
        if not args.simulator:
            raise Unreadable("no simulator command (--simulator or SIMULATE_COMMAND)")
        needed = args.netlist + args.def_files + args.lef + [args.cell_models]
        missing = [name for name in needed if not Path(name).is_file()]
        if missing:
            raise Unreadable(f"missing {', '.join(missing)}")
        netlists = [netlist_from_def(args, build, def_file) for def_file in args.def_files] + args.netlist
        if not netlists:
            raise Unreadable("give --netlist or --def")
        print(f"read {', '.join(netlists)}")
        modules = read_modules(netlists)
        if args.level not in modules:
            raise Unreadable(f"no module {args.level} in the netlists")
        directions = read_directions([args.cell_models, CLOCK_GATE_MODEL])
        chains, scan_flops, other_flops = trace_chains(modules, args.level, chain_ports, directions)
    except (Unreadable, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scan_shift {label}: cannot run: {error}")
        return 1

    failed = 0
    on_chains = {}
    for chain in chains:
        for flop in chain["flops"]:
            on_chains[flop] = on_chains.get(flop, 0) + 1
        text = (f"{len(chain['flops'])} flops, {chain['latches']} lockup latches, "
                f"{'inverting' if chain['inverted'] else 'not inverting'}")
        if chain["problem"]:
            failed += 1
            print(f"FAIL scan_shift {label} link {chain['name']}: broken after {text} from the output: "
                  f"{chain['problem']}")
        elif not chain["flops"]:
            failed += 1
            print(f"FAIL scan_shift {label} link {chain['name']}: no flop between the ports")
        else:
            print(f"PASS scan_shift {label} link {chain['name']}: {text}")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"  chain lengths: {' '.join(str(length) for length in lengths)}")
    missing = scan_flops - set(on_chains)
    repeated = [flop for flop, count in on_chains.items() if count > 1]
    verdict = "FAIL" if missing or repeated else "PASS"
    failed += verdict == "FAIL"
    print(f"{verdict} scan_shift {label} coverage: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops "
          f"on a chain, {len(repeated)} on two" + (f" (first missing {sorted(missing)[0]})" if missing else ""))
    print(f"  flops without scan: {len(other_flops)}" + (f" (first {sorted(other_flops)[0]})" if other_flops else ""))

    try:
        results, exit_code, end = simulate(args, build, netlists, chains, harness, harness_top)
    except (Unreadable, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scan_shift {label} shift: cannot run: {error}")
        return 1
    for index, chain in enumerate(chains):
        length, compared, mismatches, first = results[index]
        if mismatches or compared != PATTERN_BITS:
            failed += 1
            print(f"FAIL scan_shift {label} shift {chain['name']}: {mismatches} of {compared} pattern bits wrong "
                  f"{length} cycles after entry, first bit {first}")
        else:
            print(f"PASS scan_shift {label} shift {chain['name']}: {PATTERN_BITS} pattern bits emerged after exactly "
                  f"{length} cycles")
    if not failed and (exit_code != 0 or end != 0):
        failed += 1
        print(f"FAIL scan_shift {label} shift: simulator exit {exit_code} with every chain right")
    print(f"{'FAIL' if failed else 'PASS'} scan_shift {label}: {failed} failed checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
