#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "logic"}


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_verilog(path, top):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in DECLARATIONS or word.startswith("`"):
                continue
            instance = re.match(r"^(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", statement, flags=re.S)
            if not instance:
                raise Unreadable(f"{path}: module {name}: cannot read '{statement[:80]}'")
            instances.append(instance.group(1).lstrip("\\"))
        modules[name] = instances
    if not modules:
        raise Unreadable(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"{path}: top module is not clear ({', '.join(tops)}); give --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    counts = Counter()
    expand(modules, top, 1, counts, [])
    return top, counts


def expand(modules, name, multiple, counts, stack):
    if name in stack:
        raise Unreadable(f"module {name} instantiates itself")
    for master in modules[name]:
        if master in modules:
            expand(modules, master, multiple, counts, stack + [name])
        else:
            counts[master] += multiple


def read_def(path):
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    counts = Counter()
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        counts[words[2]] += 1
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)} but lists {len(entries)}")
    return design.group(1), counts


def share(level, path, top):
    if path.suffix == ".def":
        design, counts = read_def(path)
    elif path.suffix in (".v", ".sv"):
        design, counts = read_verilog(path, top)
    else:
        raise Unreadable(f"{path}: neither a DEF nor a Verilog netlist")
    by_vt = Counter()
    physical = 0
    other = Counter()
    for master, count in counts.items():
        kit = KIT_CELL.match(master)
        if not kit:
            other[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            by_vt[kit.group(1)] += count
    cells = sum(by_vt.values())
    print(f"read {path} (design {design}): {cells} logic cells, "
          + ", ".join(f"{VT_NAMES[vt]} {by_vt[vt]}" for vt in ("SL", "L", "R")))
    print(f"  not counted: {physical} tap, fill and decap cells"
          + "".join(f", {count} {master}" for master, count in sorted(other.items())))
    if cells == 0:
        raise Unreadable(f"{path}: no cell of the kit")
    return 100.0 * by_vt["SL"] / cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a DEF or Verilog netlist for each level")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    args = parser.parse_args()

    failed = 0
    for item in args.levels:
        level, _, name = item.partition("=")
        if not name:
            print(f"FAIL vt_share {item}: expected LEVEL=FILE")
            failed += 1
            continue
        path = Path(name)
        try:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
            percent = share(level, path, args.top)
        except Unreadable as error:
            print(f"FAIL vt_share {level}: cannot run: {error}")
            failed += 1
            continue
        verdict = "PASS" if percent <= SLVT_LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} vt_share {level}: SLVT {percent:.1f}% of cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
