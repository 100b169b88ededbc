#!/usr/bin/env python3
"""Pad ring of a placed layout and its bonding table against the 64-lead QFN."""

import argparse
import csv
import re
import sys
from pathlib import Path

PAD_COUNT = 59
LEADS_PER_SIDE = 16
# Leads are numbered counter-clockwise seen from the top, starting at the north end of the
# west side, so the west side holds leads 1 to 16, the south 17 to 32, the east 33 to 48 and
# the north 49 to 64.
SIDES = ("west", "south", "east", "north")
DOWN_BONDED_KINDS = ("vss", "iovss")
TOLERANCE = 1.0

# (x, y) in the cell's own frame to the placed frame: x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

# The bond pad side of a pad cell is its lower edge, so the cell faces where (0, -1) points.
FACING = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# kit views

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if not macros:
        raise InputError("no macros in " + " ".join(paths))
    return macros


# layout

def def_section(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"the DEF has no {section} section")
    body = re.sub(r"([()])", r" \1 ", match.group(1))
    return [statement.split() for statement in body.split(";") if statement.strip()]


def transform(orientation, x, y):
    a, b, c, d = ORIENTATIONS[orientation]
    return a * x + b * y, c * x + d * y


def point_after(tokens, index):
    if tokens[index] != "(":
        raise InputError("expected '(' in: " + " ".join(tokens[:12]))
    return float(tokens[index + 1]), float(tokens[index + 2])


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {
        "die": tuple(float(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
    }

    for tokens in def_section(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        entry = {"master": master, "origin": None, "orientation": None}
        for index, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[index - 1] == "+":
                x, y = point_after(tokens, index + 1)
                entry["origin"] = (x / scale, y / scale)
                entry["orientation"] = tokens[index + 5]
                if entry["orientation"] not in ORIENTATIONS:
                    raise InputError(f"{name} has the orientation {entry['orientation']}")
        layout["components"][name] = entry

    # A pin's shapes are relative to its location, and each PORT has its own.
    for tokens in def_section(text, "PINS"):
        name = tokens[1]
        ports = []
        shape = None
        for index, token in enumerate(tokens):
            if token == "NET":
                layout["nets"].setdefault(tokens[index + 1], set()).add(("PIN", name))
            elif token == "LAYER":
                start = tokens.index("(", index)
                shape = point_after(tokens, start) + point_after(tokens, start + 4)
            elif token in ("FIXED", "PLACED", "COVER") and shape is not None:
                x, y = point_after(tokens, index + 1)
                orientation = tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    raise InputError(f"pin {name} has the orientation {orientation}")
                corners = [transform(orientation, shape[0], shape[1]), transform(orientation, shape[2], shape[3])]
                xs = [(x + corner[0]) / scale for corner in corners]
                ys = [(y + corner[1]) / scale for corner in corners]
                ports.append((min(xs), min(ys), max(xs), max(ys)))
                shape = None
        layout["pins"][name] = ports

    for section in ("SPECIALNETS", "NETS"):
        for tokens in def_section(text, section):
            connections = layout["nets"].setdefault(tokens[1], set())
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.add((tokens[index + 1], tokens[index + 2]))
                index += 4
    return layout


def placed_box(component, macros):
    if macros[component["master"]]["size"] is None:
        raise InputError(f"the LEF view of {component['master']} has no size")
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def nearest_edge(box, die):
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def along_edge(box, edge):
    """Centre of a box along its edge, counted in the flow's order (from the south or the west)."""
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def lead_direction(edge):
    """+1 where lead numbers grow with the flow's order along the edge, -1 where they fall."""
    return 1 if edge in ("south", "east") else -1


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


# flow settings

def tcl_braced_setting(text, name):
    match = re.search(rf"^set\s+{re.escape(name)}\s+\{{", text, re.M)
    if not match:
        raise InputError(f"the settings have no braced value of {name}")
    depth = 1
    index = match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise InputError(f"the value of {name} in the settings is not closed")
    return text[match.end():index - 1]


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            while depth:
                index += 1
                if index >= len(text):
                    raise InputError("unbalanced braces in the settings")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def tcl_dict(text):
    words = tcl_words(text)
    if len(words) % 2:
        raise InputError("a dictionary in the settings has an odd number of words")
    return dict(zip(words[0::2], words[1::2]))


def read_settings(path):
    text = read_text(path)
    bondpad = re.search(r"^set\s+bondpad_master\s+(\S+)", text, re.M)
    if not bondpad:
        raise InputError(f"{path} names no bondpad_master")
    settings = {
        "pad_edges": {edge: tcl_words(names) for edge, names in tcl_dict(tcl_braced_setting(text, "pad_edges")).items()},
        "supply_masters": tcl_dict(tcl_braced_setting(text, "supply_pad_masters")),
        "edge_suffix": tcl_dict(tcl_braced_setting(text, "edge_suffix")),
        "bondpad_master": bondpad.group(1),
    }
    for name in ("pad_edges", "edge_suffix"):
        if sorted(settings[name]) != sorted(SIDES):
            raise InputError(f"{name} in {path} names the edges {' '.join(settings[name])}")
    return settings


# interface specification

def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_interface_ports(path):
    """Signal ports with their edge and pad cell, from the table 'Signal ports'."""
    lines = read_text(path).splitlines()
    starts = [number for number, line in enumerate(lines) if re.match(r"\.\. list-table:: Signal ports\s*$", line)]
    if len(starts) != 1:
        raise InputError(f"{path} has no single table 'Signal ports'")
    rows = []
    for line in lines[starts[0] + 1:]:
        if line and not line[0].isspace():
            break
        row_start = re.match(r"\s*\* - (.*)", line)
        cell_start = re.match(r"\s+- (.*)", line)
        if row_start:
            rows.append([row_start.group(1)])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1))
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise InputError(f"the table 'Signal ports' of {path} is empty")
    header = [cell.strip() for cell in rows[0]]
    try:
        port_column, edge_column, cell_column = header.index("Port"), header.index("Edge"), header.index("Pad cell")
    except ValueError:
        raise InputError(f"the table 'Signal ports' of {path} lacks a Port, Edge or Pad cell column")
    ports = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise InputError(f"a row of 'Signal ports' has {len(row)} cells: {row[0]}")
        cell = row[cell_column].strip().strip("`")
        for name in re.findall(r"``([^`]+)``", row[port_column]):
            for port in expand_bus(name):
                ports[port] = {"edge": row[edge_column].strip(), "cell": cell}
    return ports


def pad_instance(port):
    return "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", port)


# bonding table

def read_bonding(path):
    text = read_text(path)
    reader = csv.DictReader(line for line in text.splitlines() if not line.startswith("#"))
    if reader.fieldnames is None or not {"lead", "pad"} <= set(reader.fieldnames):
        raise InputError(f"{path} needs the columns lead and pad")
    rows = []
    for row in reader:
        lead = (row["lead"] or "").strip()
        pad = (row["pad"] or "").strip()
        if lead != "paddle" and not lead.isdigit():
            raise InputError(f"{path}: lead '{lead}' is neither a number nor paddle")
        rows.append((int(lead) if lead.isdigit() else lead, pad))
    return rows


def lead_side(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE] if 1 <= lead <= LEADS_PER_SIDE * len(SIDES) else None


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, item, faults, detail):
        if not faults:
            print(f"PASS {item}: {detail}")
            return
        self.failures += 1
        print(f"FAIL {item}: {detail}")
        for fault in faults[:20]:
            print("  " + fault)
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")


def expected_pads(ports, settings):
    """Every pad instance with its edge, cell, and its port or supply kind."""
    pads = {}
    for port, entry in ports.items():
        pads[pad_instance(port)] = {"edge": entry["edge"], "cell": entry["cell"], "name": port, "supply": False}
    for edge in SIDES:
        suffix = settings["edge_suffix"][edge]
        for kind, master in settings["supply_masters"].items():
            pads[f"u_pad_{kind}_{suffix}"] = {"edge": edge, "cell": master, "name": kind, "supply": True}
    return pads


def check(layout, macros, settings, ports, bonding, report):
    die = layout["die"]
    components = layout["components"]

    def is_pad(component):
        kind = macros.get(component["master"], {}).get("class", "")
        return kind.startswith("PAD") and kind != "PAD SPACER"

    unknown = sorted({component["master"] for component in components.values() if component["master"] not in macros
                      and component["master"].startswith(("sg13g2_IOPad", settings["bondpad_master"]))})
    if unknown:
        raise InputError("no LEF view of " + ", ".join(unknown))
    pads = {name: component for name, component in components.items() if is_pad(component)}
    for name, component in pads.items():
        if component["origin"] is None:
            raise InputError(f"pad {name} is not placed")
    bondpads = {name: placed_box(component, macros) for name, component in components.items()
                if component["master"] == settings["bondpad_master"] and component["origin"] is not None}
    expected = expected_pads(ports, settings)
    boxes = {name: placed_box(component, macros) for name, component in pads.items()}
    edges = {name: nearest_edge(box, die) for name, box in boxes.items()}

    # pad count and cells
    faults = [f"{name} is missing" for name in sorted(set(expected) - set(pads))]
    faults += [f"{name} ({pads[name]['master']}) is not in the pad list" for name in sorted(set(pads) - set(expected))]
    if len(pads) != PAD_COUNT:
        faults.insert(0, f"{len(pads)} pad cells, not {PAD_COUNT}")
    signal_count = sum(1 for entry in expected.values() if not entry["supply"])
    report.result("pad_count", faults, f"{len(pads)} pad cells, {signal_count} signal and "
                  f"{len(expected) - signal_count} supply expected")

    faults = [f"{name} is {pads[name]['master']}, not {entry['cell']}"
              for name, entry in sorted(expected.items()) if name in pads and pads[name]["master"] != entry["cell"]]
    report.result("pad_cells", faults, "cells as the interface specification and the settings give them")

    # edges, against the interface, the settings and the pad's own orientation
    listed = {}
    for edge, names in settings["pad_edges"].items():
        suffix = settings["edge_suffix"].get(edge, "")
        for name in names:
            instance = f"u_pad_{name}_{suffix}" if name in settings["supply_masters"] else pad_instance(name)
            listed.setdefault(instance, []).append(edge)
    faults = []
    for name, entry in sorted(expected.items()):
        if listed.get(name) != [entry["edge"]]:
            where = " and ".join(listed.get(name, ["no edge"]))
            faults.append(f"{name} is listed in the settings on {where}, not {entry['edge']}")
        if name not in pads:
            continue
        if edges[name] != entry["edge"]:
            faults.append(f"{name} ({entry['name']}) is placed on the {edges[name]} edge, not {entry['edge']}")
        component = pads[name]
        facing = FACING[transform(component["orientation"], 0, -1)]
        if facing != edges[name]:
            faults.append(f"{name} in {component['orientation']} faces {facing}, away from its {edges[name]} edge")
    report.result("pad_edges", faults, "every pad on its edge and facing out")

    # order along each edge
    faults = []
    for edge in SIDES:
        suffix = settings["edge_suffix"].get(edge, "")
        wanted = [f"u_pad_{name}_{suffix}" if name in settings["supply_masters"] else pad_instance(name)
                  for name in settings["pad_edges"].get(edge, [])]
        placed = sorted((name for name in pads if edges[name] == edge), key=lambda name: along_edge(boxes[name], edge))
        if placed != wanted:
            first = next((index for index, pair in enumerate(zip(placed, wanted)) if pair[0] != pair[1]),
                         min(len(placed), len(wanted)))
            faults.append(f"{edge}: position {first + 1} holds "
                          f"{placed[first] if first < len(placed) else 'nothing'}, the settings give "
                          f"{wanted[first] if first < len(wanted) else 'nothing'}")
    report.result("pad_order", faults, "pads in the settings' order along every edge")

    # supplies
    faults = []
    for edge in SIDES:
        for kind, master in settings["supply_masters"].items():
            found = [name for name in pads if edges[name] == edge and pads[name]["master"] == master]
            if len(found) != 1:
                faults.append(f"{edge}: {len(found)} {master} pads")
    report.result("supply_pads", faults, "one VDD, VSS, IOVDD and IOVSS pad on every edge")

    # bond pads
    faults = []
    bond_of = {}
    for name, box in sorted(boxes.items()):
        edge = edges[name]
        found = []
        for bond, bond_box in bondpads.items():
            gap = {"west": box[0] - bond_box[2], "east": bond_box[0] - box[2],
                   "south": box[1] - bond_box[3], "north": bond_box[1] - box[3]}[edge]
            offset = along_edge(bond_box, edge) - along_edge(box, edge)
            if abs(gap) <= TOLERANCE and abs(offset) <= TOLERANCE:
                found.append(bond)
        if len(found) != 1:
            faults.append(f"{name} has {len(found)} bond pads centred on its {edge} side")
        else:
            bond_of[name] = found[0]
    spare = sorted(set(bondpads) - set(bond_of.values()))
    faults += [f"bond pad {bond} stands in front of no pad" for bond in spare]
    report.result("bond_pads", faults, f"{len(bondpads)} bond pads, one in front of every pad cell")

    # bonding table
    faults = []
    lead_of = {}
    pad_of_lead = {}
    for lead, pad in bonding:
        if lead == "paddle" and not pad:
            faults.append("a paddle row without a pad")
            continue
        if lead != "paddle":
            if lead_side(lead) is None:
                faults.append(f"lead {lead} is outside 1 to {LEADS_PER_SIDE * len(SIDES)}")
            if lead in pad_of_lead:
                faults.append(f"lead {lead} is listed twice")
            pad_of_lead[lead] = pad
        if pad:
            if pad in lead_of:
                faults.append(f"{pad} is bonded twice")
            if pad not in expected:
                faults.append(f"{pad} is not a pad of the chip")
            lead_of[pad] = lead
    missing_leads = [lead for lead in range(1, LEADS_PER_SIDE * len(SIDES) + 1) if lead not in pad_of_lead]
    if missing_leads:
        faults.append("leads not listed: " + " ".join(map(str, missing_leads)))
    faults += [f"{name} has no bond" for name in sorted(set(expected) - set(lead_of))]
    report.result("lead_table", faults, f"{len(bonding)} rows")

    # leads per side
    bonded = {name: lead for name, lead in lead_of.items() if lead != "paddle" and name in expected}
    counts = {edge: sum(1 for name in bonded if expected[name]["edge"] == edge) for edge in SIDES}
    faults = [f"{edge}: {counts[edge]} pads on leads" for edge in SIDES if counts[edge] > LEADS_PER_SIDE]
    faults += [f"{name} ({expected[name]['edge']}) is on lead {lead}, a lead of the {lead_side(lead) or 'no'} side"
               for name, lead in sorted(bonded.items()) if lead_side(lead) != expected[name]["edge"]]
    report.result("leads_per_side", faults, ", ".join(f"{edge} {counts[edge]}" for edge in SIDES)
                  + f" of {LEADS_PER_SIDE}")

    # down-bonds
    down = {name for name, lead in lead_of.items() if lead == "paddle"}
    wanted = {name for name, entry in expected.items() if entry["supply"] and entry["name"] in DOWN_BONDED_KINDS}
    faults = [f"{name} is down-bonded" for name in sorted(down - wanted)]
    faults += [f"{name} is not down-bonded" for name in sorted(wanted - down)]
    report.result("down_bonds", faults, f"{len(down)} pads on the paddle, every VSS and IOVSS pad")

    # Wires cannot cross when the lead numbers run the same way as the bond pads along each side.
    faults = []
    for edge in SIDES:
        chain = sorted((name for name in bonded if name in pads and edges[name] == edge),
                       key=lambda name: lead_direction(edge) * along_edge(boxes[name], edge))
        for first, second in zip(chain, chain[1:]):
            if bonded[second] <= bonded[first]:
                faults.append(f"{edge}: {second} on lead {bonded[second]} follows {first} on lead {bonded[first]}")
    report.result("wire_order", faults, "lead numbers follow the bond pads along every side")

    # signal ports reach their leads
    faults = []
    for port in sorted(ports):
        name = pad_instance(port)
        if port not in layout["pins"]:
            faults.append(f"{port} has no pin in the layout")
        elif name in bond_of and not any(inside(shape, bondpads[bond_of[name]]) for shape in layout["pins"][port]):
            faults.append(f"the pin of {port} is not on the bond pad of {name}")
        connections = next((net for net in layout["nets"].values() if ("PIN", port) in net), set())
        if (name, "pad") not in connections:
            faults.append(f"{port} is not connected to the pad pin of {name}")
        lead = lead_of.get(name)
        if not isinstance(lead, int):
            faults.append(f"{port} ({name}) is bonded to {lead or 'nothing'}, not a lead")
    report.result("signal_bonds", faults, f"{len(ports)} signal ports, each from its bond pad to a lead")

    return {"pads": pads, "boxes": boxes, "edges": edges, "expected": expected, "lead_of": lead_of,
            "pad_of_lead": pad_of_lead, "bondpads": bondpads, "bond_of": bond_of}


# tables for the integration notes

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_tables(path, result):
    expected, lead_of, edges, boxes = result["expected"], result["lead_of"], result["edges"], result["boxes"]
    rows = []
    for edge in SIDES:
        names = sorted((name for name in result["pads"] if edges[name] == edge),
                       key=lambda name: along_edge(boxes[name], edge))
        for order, name in enumerate(names, 1):
            rows.append([f"``{name}``", edge, order, f"``{result['pads'][name]['master']}``", lead_of[name]])
    sections = [simple_table(["Pad", "Edge", "Order", "Cell", "Lead"], rows)]

    # Each side is walked in the direction of its lead numbers, with the down-bonds and the free
    # leads where they fall.
    for edge in SIDES:
        first = SIDES.index(edge) * LEADS_PER_SIDE + 1
        free = [lead for lead in range(first, first + LEADS_PER_SIDE) if not result["pad_of_lead"].get(lead)]
        names = sorted((name for name in result["pads"] if edges[name] == edge),
                       key=lambda name: lead_direction(edge) * along_edge(boxes[name], edge))
        bonded = [lead_of[name] for name in names if lead_of[name] != "paddle"]
        side_rows = []
        while free and bonded and free[0] < min(bonded):
            side_rows.append([free.pop(0), "not connected", "", ""])
        for name in names:
            lead = lead_of[name]
            while free and lead != "paddle" and free[0] < lead:
                side_rows.append([free.pop(0), "not connected", "", ""])
            entry = expected[name]
            bond = result["bondpads"][result["bond_of"][name]]
            centre = f"{(bond[0] + bond[2]) / 2:.1f}, {(bond[1] + bond[3]) / 2:.1f}"
            signal = entry["name"].upper() if entry["supply"] else f"``{entry['name']}``"
            side_rows.append([lead, f"``{name}``", signal, centre])
        side_rows += [[lead, "not connected", "", ""] for lead in free]
        title = f"{edge.capitalize()} side"
        sections.append(title + "\n" + "-" * len(title) + "\n\n"
                        + simple_table(["Lead", "Pad", "Signal", "Bond pad centre (um)"], side_rows))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n\n".join(sections) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the pad cells and the bond pad")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--bonding", default="doc/bonding.csv")
    parser.add_argument("--tables", help="write the pad list and bonding tables here when every item passes")
    arguments = parser.parse_args()

    report = Report()
    try:
        macros = read_lef_macros(arguments.lef)
        settings = read_settings(arguments.settings)
        ports = read_interface_ports(arguments.interface)
        bonding = read_bonding(arguments.bonding)
        layout = read_def(arguments.def_file)
        result = check(layout, macros, settings, ports, bonding, report)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"pad check of {arguments.def_file} with {arguments.bonding}: {report.failures} failed")
    if report.failures:
        return 1
    if arguments.tables:
        write_tables(arguments.tables, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
