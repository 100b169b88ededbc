"""Edits that carry a resynthesized netlist's changed logic into the released layout.

python3 eco/cones.py --old OLD.v --new NEW.v --points POINTS.txt --lef A.lef B.lef --out EDITS.tsv
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl|s?lgcp|s?edf)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PAD = re.compile(r"^sg13g2_IOPad")
MACRO = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_buf_")
GENERATED = re.compile(r"^_\d+_$")

# names of the checker's compare points, by pin of the cell
POINT_PINS = {"data": ["D", "GATE"], "clear": ["RESET_B"], "preset": ["SET_B"], "clock": ["CLK"], "enable": ["GATE"]}


def read_lef_directions(files):
    directions = {}
    master = None
    pin = None
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def tokens(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                yield "id", escaped
            elif word is not None:
                yield "id", word
            elif constant is not None:
                yield "const", constant
            elif number is not None:
                yield "num", number
            else:
                yield "mark", mark

    def read(self, path):
        statement = []
        for kind, value in self.tokens(path):
            if kind == "mark" and value == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append((kind, value))

    @staticmethod
    def net_name(tokens, index):
        kind, value = tokens[index]
        if kind == "const":
            bits = value.split("'")[1][1:].replace("_", "")
            return "const:" + bits[-1], index + 1
        name = value
        index += 1
        if index + 2 < len(tokens) and tokens[index] == ("mark", "[") and tokens[index + 2] == ("mark", "]"):
            name = f"{name}[{tokens[index + 1][1]}]"
            index += 3
        return name, index

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                raise SystemExit(f"assign statements are not handled: {tokens}")
            if head == "endmodule" and len(tokens) > 1:
                self.statement(tokens[1:])
            return
        if head in ("input", "output", "inout"):
            index = 1
            low = high = None
            if tokens[1] == ("mark", "["):
                high, low = int(tokens[2][1]), int(tokens[4][1])
                index = 6
            names = [value for kind, value in tokens[index:] if kind == "id"]
            for name in names:
                bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                for bit in bits:
                    self.ports[bit] = head
                    if head == "input":
                        self.driver[bit] = ("port", bit)
            return
        master = head
        name = tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("mark", ".") and tokens[index + 2] == ("mark", "("):
                pin = tokens[index + 1][1]
                if tokens[index + 3] == ("mark", ")"):
                    index += 4
                    continue
                if tokens[index + 3] == ("mark", "{"):
                    bits = []
                    index += 4
                    while tokens[index] != ("mark", "}"):
                        if tokens[index] == ("mark", ","):
                            index += 1
                            continue
                        net, index = self.net_name(tokens, index)
                        bits.append(net)
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                    index += 2
                    continue
                net, index = self.net_name(tokens, index + 3)
                pins[pin] = net
                index += 1
            else:
                index += 1
        self.cells[name] = (master, pins)
        pin_directions = self.directions.get(master)
        if pin_directions is None:
            raise SystemExit(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise SystemExit(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.driver:
                    raise SystemExit(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or PAD.match(master) or MACRO.match(master))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)}

    def endpoints(self):
        """Input pins of registers, clock gates, pads and memories, but clock pins."""
        found = []
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "INPUT" and not (SEQUENTIAL.match(master) and pin == "CLK"):
                    found.append((name, pin))
        return found


def point_pins(netlist, point):
    """Cell pins behind one compare point of the checker."""
    if ":" not in point:
        if point in netlist.ports:
            driver = netlist.driver.get(point)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"output {point} has no driving cell")
            master, pins = netlist.cells[driver[0]]
            return [(driver[0], pin) for pin in pins if netlist.directions[master].get(pin) == "INPUT"]
        raise SystemExit(f"compare point {point} names no port")
    name, kind = point.rsplit(":", 1)
    if name not in netlist.cells:
        raise SystemExit(f"compare point {point} names no cell of the new netlist")
    master, pins = netlist.cells[name]
    if kind in pins:
        return [(name, kind)]
    for pin in POINT_PINS.get(kind, []):
        if pin in pins:
            return [(name, pin)]
    raise SystemExit(f"compare point {point}: no pin of {master} for '{kind}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in set(new.cells) - set(old.cells):
        if new.is_leaf_cell(name) and name not in new_registers:
            raise SystemExit(f"new {new.cells[name][0]} {name}: only registers can be added")

    # changed endpoints: the checker's points, every input of a new register, and every
    # endpoint whose logic reads a new register
    changed = set()
    with open(args.points) as points:
        for line in points:
            point = line.strip()
            if point:
                for name, pin in point_pins(new, point):
                    if pin == "CLK":
                        raise SystemExit(f"{point}: a changed clock is not handled")
                    changed.add((name, pin))
    for name in added:
        master, pins = new.cells[name]
        for pin in pins:
            if directions[master].get(pin) == "INPUT" and pin != "CLK":
                changed.add((name, pin))

    def reader(netlist, targets):
        reaches = {}

        def reads(net):
            if net in reaches:
                return reaches[net]
            reaches[net] = False
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return False
            cell = driver[0]
            if netlist.is_leaf_cell(cell):
                result = cell in targets
            else:
                master, pins = netlist.cells[cell]
                result = any(reads(input_net) for pin, input_net in pins.items()
                             if directions[master].get(pin) == "INPUT" and not input_net.startswith("const:"))
            reaches[net] = result
            return result
        return reads

    # Endpoints that read an added register, or read a removed one in the released netlist, are
    # changed whatever the checker said, since it cannot pair those registers.
    reads_added = reader(new, set(added))
    reads_removed = reader(old, set(removed))
    for name, pin in new.endpoints():
        net = new.cells[name][1][pin]
        old_net = old.cells[name][1].get(pin) if name in old.cells else None
        if reads_added(net) or (old_net is not None and reads_removed(old_net)):
            changed.add((name, pin))

    # A new register's pin that reads a register, port or named cell through buffers alone,
    # such as its reset, joins the buffered net of a released register that reads the same source, so the
    # released buffer tree carries the new load.
    def buffered_source(net):
        while True:
            driver = new.driver.get(net)
            if driver is None or net.startswith("const:"):
                return None
            if driver[0] == "port" or new.is_leaf_cell(driver[0]):
                return driver
            master, pins = new.cells[driver[0]]
            if not GENERATED.match(driver[0]) and old.cells.get(driver[0], ("",))[0] == master:
                return driver
            if not BUFFER.match(master):
                return None
            net = pins["A"]

    shared = {}
    by_source = defaultdict(list)
    for name, pin in new.endpoints():
        if name in old_registers and name in new_registers:
            source = buffered_source(new.cells[name][1][pin])
            if source is not None:
                by_source[(source, pin)].append(name)
    for name, pin in sorted(changed):
        if name in added:
            source = buffered_source(new.cells[name][1][pin])
            siblings = by_source.get((source, pin), [])
            if source is not None and siblings:
                shared[(name, pin)] = sorted(siblings)
    changed -= set(shared)

    # fan-in cones of the changed endpoints, down to registers, pads, memories and ports
    copied = {}
    sources = {}
    records = []
    pending = []
    for name, pin in sorted(changed):
        pending.append(new.cells[name][1][pin])
    while pending:
        net = pending.pop()
        if net in sources or net.startswith("const:"):
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            sources[net] = ("port", pin)
        elif new.is_leaf_cell(cell):
            sources[net] = ("leaf", cell, pin)
        else:
            sources[net] = ("net", f"eco_net_{len(sources)}")
            copied[cell] = f"eco_{cell.strip('_').replace('.', '_')}"
            master, pins = new.cells[cell]
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    pending.append(input_net)

    # The released cells in the cones that the copies replace are the most that the sweep can
    # take out, before the released layout's repair buffers on those nets.
    released_cone = set()
    pending = [old.cells[name][1][pin] for name, pin in sorted(changed)
               if name in old.cells and pin in old.cells[name][1]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or old.is_leaf_cell(driver[0]):
            continue
        released_cone.add(driver[0])
        master, pins = old.cells[driver[0]]
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    def reference(net):
        if net.startswith("const:"):
            return ["const", net[6:]]
        return list(sources[net])

    for name in removed:
        records.append(["remove", name])
    for name in added:
        records.append(["register", name, new.cells[name][0]])
    for cell, eco_name in sorted(copied.items()):
        records.append(["cell", eco_name, new.cells[cell][0]])
    for net, source in sorted(sources.items()):
        if source[0] == "net":
            records.append(["net", source[1]])
    for cell, eco_name in sorted(copied.items()):
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "INPUT" or net in sources:
                records.append(["connect", eco_name, pin] + reference(net))
    for name, pin in sorted(changed):
        records.append(["endpoint", name, pin] + reference(new.cells[name][1][pin]))
    for (name, pin), siblings in sorted(shared.items()):
        records.append(["share", name, pin] + siblings)

    # new registers are clocked like the registers that share their clock net in the new netlist
    for name in added:
        clock_net = new.cells[name][1].get("CLK")
        siblings = sorted(cell for cell, pin in new.loads.get(clock_net, [])
                          if pin == "CLK" and cell in old_registers)
        if not siblings:
            raise SystemExit(f"new register {name} shares its clock with no released register")
        records.append(["clock", name] + siblings)

    with open(args.out, "w") as out:
        for record in records:
            out.write("\t".join(record) + "\n")

    print(f"pins joined to a released buffered net {len(shared)}")
    print(f"changed endpoints {len(changed)}, of them {len([1 for c in changed if c[0] in added])} on new registers")
    print(f"registers added {len(added)}, removed {len(removed)}")
    print(f"cells copied {len(copied)}, nets {sum(1 for s in sources.values() if s[0] == 'net')}")
    print(f"released cells in the changed cones {len(released_cone)}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")


if __name__ == "__main__":
    sys.exit(main())
