#!/usr/bin/env python3
"""Internal clock delay of SRAM clock pins, from their Liberty timing checks."""

import argparse
import re
import sys
from bisect import bisect_right

TOKEN = re.compile(
    r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\\[]+(?:\[[0-9:]+\])?',
    re.S,
)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: unreadable text")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append(word.strip('"') if word.startswith('"') else word)
        position = match.end()
    return tokens


def parse_group(tokens, index, group, path):
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return index + 1
        if index + 1 >= len(tokens):
            break
        mark = tokens[index + 1]

        # simple attribute, whose closing semicolon the kit's files sometimes leave out
        if mark == ":":
            if index + 2 >= len(tokens):
                break
            group.attributes[name] = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue

        if mark != "(":
            raise LibertyError(f"{path}: unexpected '{mark}' after '{name}'")
        args = []
        index += 2
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index])
            index += 1
        index += 1

        # group or complex attribute
        if index < len(tokens) and tokens[index] == "{":
            child = Group(name, args)
            group.groups.append(child)
            index = parse_group(tokens, index + 1, child, path)
        else:
            group.attributes[name] = args
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    if group.kind != "file":
        raise LibertyError(f"{path}: group {group.kind}({','.join(group.args)}) is not closed")
    return index


def read_liberty(path):
    with open(path) as source:
        tokens = tokenize(source.read(), path)
    top = Group("file", [])
    parse_group(tokens, 0, top, path)
    return top


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise LibertyError(f"{path}: unknown table template {group.args}")
        self.variables = [template.value(f"variable_{n}") for n in (1, 2)]
        self.axes = []
        for n in (1, 2):
            index = group.value(f"index_{n}") or template.value(f"index_{n}")
            if index is None:
                raise LibertyError(f"{path}: table without index_{n}")
            self.axes.append(numbers(index[0]))
        self.rows = [numbers(row) for row in group.value("values", [])]
        if len(self.rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.rows):
            raise LibertyError(f"{path}: table size does not match its indices")

    def lookup(self, clock_slew, data_slew):
        slews = {
            "related_pin_transition": clock_slew,
            "constrained_pin_transition": data_slew,
        }
        if set(self.variables) != set(slews):
            raise LibertyError(f"unexpected table variables {self.variables}")
        # A slew beyond the table is read at the table's edge and marked, because no
        # characterized figure exists there.
        wanted = [slews[name] for name in self.variables]
        first, second = (min(max(x, axis[0]), axis[-1]) for axis, x in zip(self.axes, wanted))
        column = [interpolate(self.axes[1], row, second) for row in self.rows]
        return interpolate(self.axes[0], column, first), [first, second] == wanted


class Memory:
    """Setup and hold tables of one SRAM cell, by bus and clock pin."""

    def __init__(self, cell, templates, path):
        self.name = cell.args[0]
        self.written_by = {}
        self.checks = {}
        for bus in cell.children("bus"):
            bus_name = bus.args[0]
            for write in bus.children("memory_write"):
                clock = write.value("clocked_on")
                self.written_by.setdefault(clock, set()).update({bus_name, write.value("address")})
            timings = list(bus.children("timing"))
            for pin in bus.children("pin"):
                timings += pin.children("timing")
            for timing in timings:
                kind = timing.value("timing_type")
                if kind not in ("setup_rising", "hold_rising"):
                    continue
                clock = timing.value("related_pin")
                for edge in ("rise", "fall"):
                    for table in timing.children(f"{edge}_constraint"):
                        key = (bus_name, clock, kind, edge)
                        self.checks.setdefault(key, []).append(Table(table, templates, path))

    def window(self, clock, clock_slew, pins):
        # The window opens where the first of the pins must be stable (the largest setup,
        # negated) and closes where the last of them may change (the largest hold).
        start = None
        end = None
        inside = True
        for bus, rise_slew, fall_slew in pins:
            for edge, slew in (("rise", rise_slew), ("fall", fall_slew)):
                setups = self.checks.get((bus, clock, "setup_rising", edge))
                holds = self.checks.get((bus, clock, "hold_rising", edge))
                if not setups or not holds:
                    raise LibertyError(f"{self.name}: no {edge} setup and hold of {bus} against {clock}")
                for table in setups:
                    setup, within = table.lookup(clock_slew, slew)
                    start = -setup if start is None else min(start, -setup)
                    inside = inside and within
                for table in holds:
                    hold, within = table.lookup(clock_slew, slew)
                    end = hold if end is None else max(end, hold)
                    inside = inside and within
        return start, end, inside


def load_memories(paths):
    memories = {}
    for path in paths:
        top = read_liberty(path)
        for library in top.children("library"):
            templates = {template.args[0]: template for template in library.children("lu_table_template")}
            for cell in library.children("cell"):
                if cell.children("memory"):
                    memories[cell.args[0]] = Memory(cell, templates, path)
    return memories


def main():
    parser = argparse.ArgumentParser(
        description="Reads 'clock INSTANCE CELL PIN SLEW' and 'pin INSTANCE PIN RISE_SLEW FALL_SLEW' "
        "lines (slews in ns) and prints 'INSTANCE PIN START END DELAY PINS RANGE' for every clock pin.")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the SRAM cells at one corner")
    options = parser.parse_args()

    try:
        memories = load_memories(options.liberty)
    except (OSError, LibertyError, ValueError, IndexError) as error:
        sys.exit(f"error: {error}")
    if not memories:
        sys.exit("error: no memory cell in the Liberty files")

    clocks = []
    pins = {}
    for number, line in enumerate(sys.stdin, 1):
        fields = line.split()
        try:
            if fields and fields[0] == "clock" and len(fields) == 5:
                clocks.append((fields[1], fields[2], fields[3], float(fields[4])))
            elif fields and fields[0] == "pin" and len(fields) == 5:
                pins.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"error: input line {number} unreadable: {line.strip()}")
    if not clocks:
        sys.exit("error: no clock pin in the input")

    failed = False
    for instance, cell, clock, clock_slew in clocks:
        memory = memories.get(cell)
        if memory is None:
            print(f"error: {instance}: no Liberty for {cell}", file=sys.stderr)
            failed = True
            continue
        buses = memory.written_by.get(clock, set())
        slews = [(re.sub(r"\[\d+\]$", "", pin), rise, fall) for pin, rise, fall in pins.get(instance, [])]
        counted = [slew for slew in slews if slew[0] in buses]
        if not counted:
            print(f"error: {instance}/{clock}: no switching address or data pin", file=sys.stderr)
            failed = True
            continue
        try:
            start, end, inside = memory.window(clock, clock_slew, counted)
        except LibertyError as error:
            print(f"error: {instance}: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{instance} {clock} {start:.4f} {end:.4f} {(start + end) / 2:.4f} {len(counted)} "
              f"{'inside' if inside else 'outside'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
