import argparse
import re
import sys

from check_floorplan import read_used, same_cell

# Takes the spare cells off a flat netlist, in place, for an equivalence proof that holds
# scan_en low. Each must first be seen to reach nothing that scan_en held low lets
# through: gate outputs open, ties only on spare inputs, and a spare flop's QN only on SI
# pins of scan flops whose SE comes from scan_en through buffers and pairs of inverters,
# directly or through buffers and inverters that feed nothing else. The pins on the QN net
# are tied low. With a fix's list of the spares it took, those stay, and so does every tie
# cell that holds an input of one of them.

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = ("Y", "QN", "Q", "L", "H")
SPARE = re.compile(r"spare_\d\d_")


def cells_of(text):
    cells = []
    for match in STATEMENT.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).strip(), pins, match.span()))
    return cells


def from_scan_enable(drivers, net):
    inverted = False
    for level in range(64):
        if net == "scan_en":
            return not inverted
        master, name, pins = drivers.get(net, ("", "", {}))
        if not re.match(r"(BUF|HB|INV)", master):
            return False
        inverted ^= master.startswith("INV")
        net = pins.get("A", "")
    return False


def scan_only(loads, drivers, net, depth=0):
    """The first load on a net, or past buffers and inverters, that is no scan input, else None."""
    for load_master, load_name, load_pin, load_pins in loads.get(net, []):
        if load_pin == "SI" and load_master.startswith("SDFH") and from_scan_enable(drivers, load_pins.get("SE", "")):
            continue
        if load_pin == "A" and re.match(r"(BUF|HB|INV)", load_master) and not SPARE.match(load_name) and depth < 64:
            stop = scan_only(loads, drivers, load_pins.get("Y", ""), depth + 1)
            if stop:
                return stop
            continue
        return load_name, load_pin
    return None


def main():
    parser = argparse.ArgumentParser(description="Take the spare cells off a flat netlist, in place, for a proof with scan_en low.")
    parser.add_argument("netlist")
    parser.add_argument("--used", metavar="LIST", help="a fix's list of the spare cells it took, which stay")
    args = parser.parse_args()
    path = args.netlist
    text = open(path).read()
    cells = cells_of(text)
    loads = {}
    drivers = {}
    for master, name, pins, span in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (master, name, pins)
            else:
                loads.setdefault(net, []).append((master, name, pin, pins))

    spares = [cell for cell in cells if SPARE.match(cell[1])]
    kept = set()
    if args.used:
        try:
            used, faults = read_used(args.used)
        except OSError as error:
            sys.exit(f"strip_spares: FAIL {path}: cannot read {args.used}: {error}")
        masters = {name: master for master, name, pins, span in spares}
        faults += [f"{name} is not a spare cell" if name not in masters else f"{name} is {masters[name]}, listed as {cell}"
                   for name, (cell, _) in used.items() if name not in masters or not same_cell(cell, masters[name])]
        if faults or not used:
            sys.exit(f"strip_spares: FAIL {path}: {args.used}: {'; '.join(faults[:8]) or 'no spare cells'}")
        kept = set(used)
    taken = len(kept)

    tied = set()
    for master, name, pins, span in spares:
        if name in kept:
            continue
        for pin, net in pins.items():
            if pin not in OUTPUTS or not net:
                continue
            if pin == "QN":
                stop = scan_only(loads, drivers, net)
                if stop:
                    sys.exit(f"strip_spares: FAIL {path}: spare {name} QN reaches {stop[0]} {stop[1]}")
                tied.add(net)
                continue
            for load_master, load_name, load_pin, load_pins in loads.get(net, []):
                if pin in ("L", "H") and load_name in kept:
                    kept.add(name)
                    continue
                if pin in ("L", "H") and SPARE.match(load_name):
                    continue
                sys.exit(f"strip_spares: FAIL {path}: spare {name} {pin} reaches {load_name} {load_pin}")

    stripped = [cell for cell in spares if cell[1] not in kept]
    for master, name, pins, span in reversed(stripped):
        text = text[:span[0]] + text[span[1]:]
    low = 0
    for net in tied:
        text, count = re.subn(r"\.(SI|A)\(\s*%s\s*\)" % re.escape(net), r".\1(1'b0)", text)
        low += count
    open(path, "w").write(text)
    if args.used:
        print(f"strip_spares: {len(stripped)} spare cells taken off {path} and {len(kept)} kept, {taken} listed in {args.used} "
              f"and {len(kept) - taken} ties on their inputs; {low} scan and buffer inputs that the others fed tied low")
    else:
        print(f"strip_spares: {len(spares)} spare cells taken off {path}, {low} scan and buffer inputs that they fed tied low")


if __name__ == "__main__":
    main()
