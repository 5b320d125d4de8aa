#!/usr/bin/env python3
"""Clock tree, power and drop of a routed tile against release 1.6's targets."""
import argparse
import json
import re
import sys
from pathlib import Path

# about 150 buffers, as release 1.3's tile, with a tenth on top for the gated trees
MAX_BUFFERS = 165
MAX_CLOCK_POWER_MW = 0.91
MAX_POWER_MW = 3.70
MAX_DROP_PCT = 0.456


class Unreadable(Exception):
    pass


def clock_buffers(def_path):
    """Counts of the tree's buffers, all and leaves, from the DEF's components."""
    text = def_path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise Unreadable(f"{def_path}: no COMPONENTS section")
    names = re.findall(r"^    - (clkbuf_\S+) (BUF\S+|INV\S+) ", text[start:end], re.M)
    leaves = [name for name, _ in names if "_leaf_" in name]
    return len(names), len(leaves)


def figures(report_path):
    report = json.loads(report_path.read_text())
    values = report.get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "ir_drop_pct"]
    missing = [key for key in wanted if not isinstance(values.get(key), (int, float))]
    if missing:
        raise Unreadable(f"{report_path}: no {', '.join(missing)}")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match:
            number = re.match(r"([0-9.]+) %", item.get("text", ""))
            if not number:
                raise Unreadable(f"{report_path}: unread drop item {item}")
            rails[match.group(1)] = float(number.group(1))
    if set(rails) != {"VDD", "VSS"}:
        raise Unreadable(f"{report_path}: drop items for {sorted(rails)}, not VDD and VSS")
    return {key: values[key] for key in wanted}, rails, report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the routed tile's DEF")
    parser.add_argument("report", type=Path, help="report.json of the tile's sign-off run")
    arguments = parser.parse_args()

    failures = 0

    def check(name, ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} tile_tree {name}: {text}")

    try:
        buffers, leaves = clock_buffers(arguments.def_file)
        values, rails, verdict = figures(arguments.report)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL tile_tree: {error}")
        return 1

    check("buffers", 0 < buffers <= MAX_BUFFERS, f"{buffers} clock buffers, {leaves} of them leaves (at most {MAX_BUFFERS})")
    check("clock power", values["clock_power_mw"] <= MAX_CLOCK_POWER_MW,
          f"{values['clock_power_mw']:.3f} mW (at most {MAX_CLOCK_POWER_MW})")
    check("power", values["power_mw"] <= MAX_POWER_MW, f"{values['power_mw']:.3f} mW (at most {MAX_POWER_MW})")
    check("drop", max(rails.values()) <= MAX_DROP_PCT,
          f"{', '.join(f'{rail} {value:.3f}%' for rail, value in sorted(rails.items()))} at the workload (at most {MAX_DROP_PCT}% each rail)")
    print(f"tile_tree: sign-off verdict of the report: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
