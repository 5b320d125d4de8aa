import re
import sys

# Takes the spare cells off a flat netlist, in place, for an equivalence proof that holds
# scan_en low. Each must first be seen to reach nothing that scan_en held low lets
# through: gate outputs open, ties only on spare inputs, and a spare flop's QN only on SI
# pins of scan flops whose SE comes from scan_en through buffers and pairs of inverters.
# Those SI pins are tied low.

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


def main():
    path = sys.argv[1]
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
    tied = set()
    for master, name, pins, span in spares:
        for pin, net in pins.items():
            if pin not in OUTPUTS or not net:
                continue
            for load_master, load_name, load_pin, load_pins in loads.get(net, []):
                if pin in ("L", "H") and SPARE.match(load_name):
                    continue
                if pin == "QN" and load_pin == "SI" and load_master.startswith("SDFH") \
                        and from_scan_enable(drivers, load_pins.get("SE", "")):
                    tied.add(net)
                    continue
                sys.exit(f"strip_spares: FAIL {path}: spare {name} {pin} reaches {load_name} {load_pin}")

    for master, name, pins, span in reversed(spares):
        text = text[:span[0]] + text[span[1]:]
    for net in tied:
        text = text.replace(f".SI({net})", ".SI(1'b0)")
    open(path, "w").write(text)
    print(f"strip_spares: {len(spares)} spare cells taken off {path}, {len(tied)} scan inputs that they fed tied low")


if __name__ == "__main__":
    main()
