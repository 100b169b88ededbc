#!/usr/bin/env python3
"""Old wires of the nets that a metal-only ECO changes: trimmed, held and spliced back."""

import argparse
import re
import sys

HELD_LAYERS = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}


def read_nets(path):
    """The DEF's text split around its NETS section, and each net's entry in that section."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        if current is not None and line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        sys.exit(f"{path}: unterminated net entry {current[0].strip()}")
    return lines[:start + 1], entries, lines[end:]


def entry_name(entry):
    return entry[0].split()[1]


def split_entry(entry):
    """Header lines (name, pins, USE) and the routing elements of one net entry."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return text, []
    header = text[:match.start()].rstrip()
    routing = text[match.end():]
    elements = [element.strip() for element in re.split(r"\s+NEW\s+", routing) if element.strip()]
    return header, elements


def header_rest(header):
    """Properties after the pin list (such as + USE SIGNAL)."""
    match = re.search(r"\s\+\s", header)
    return header[match.start():].strip() if match else ""


def parse_element(element):
    """Layer, centre-line points, and via name of one routing element."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    via = None
    index = 1
    last = (None, None)
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if values[0] != "RECT" and len(values) >= 2:
                points.append((x, y))
                last = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
        elif token in ("MASK", "VIRTUAL"):
            index += 2
        else:
            via = token
            index += 1
    return layer, points, via


def via_layers(via):
    for prefix, layers in VIA_LAYERS.items():
        if via.startswith(prefix + "_") or via == prefix or re.match(prefix + r"[^0-9]", via):
            return layers
    raise ValueError(f"via {via} on no known layers")


def element_pieces(element):
    """Edges of one element between (layer, x, y) nodes: wire pieces on their layer, vias across two."""
    layer, points, via = parse_element(element)
    pieces = []
    for first, second in zip(points, points[1:]):
        pieces.append(((layer, *first), (layer, *second)))
    if via:
        bottom, top = via_layers(via)
        x, y = points[-1]
        pieces.append(((bottom, x, y), (top, x, y)))
    return pieces


def element_layers(element):
    layer, points, via = parse_element(element)
    layers = {layer}
    if via:
        layers.add(via.split("_")[0])
    return layers


def on_piece(node, piece):
    (layer, x1, y1), (_, x2, y2) = piece
    return (node[0] == layer and min(x1, x2) <= node[1] <= max(x1, x2)
            and min(y1, y2) <= node[2] <= max(y1, y2))


def in_box(node, box):
    return node[0] == box[0] and box[1] <= node[1] <= box[3] and box[2] <= node[2] <= box[4]


def trim(elements, kept_boxes):
    """Take off every piece of wire that ends nowhere, back to the junction it hangs from."""
    pieces = []
    for index, element in enumerate(elements):
        for piece in element_pieces(element):
            pieces.append((index, piece))
    nodes = {node for _, piece in pieces for node in piece}

    # Wires meet where one ends on another, so each piece is split at the nodes lying along it.
    edges = []
    for index, (first, second) in pieces:
        if first[0] != second[0]:
            edges.append((index, first, second))
            continue
        inside = sorted({node for node in nodes if on_piece(node, (first, second))},
                        key=lambda node: (node[1], node[2]))
        for a, b in zip(inside, inside[1:]):
            edges.append((index, a, b))
    pinned = {node for node in nodes if any(in_box(node, box) for _, box in kept_boxes)}

    # Wire on a held layer stays, even where it no longer leads to a pin, since its mask must not
    # change.
    held = {e for e, (index, a, b) in enumerate(edges) if element_layers(elements[index]) & set(HELD_LAYERS)}
    # The piece just below held wire stays with it, since a via's landing alone is below the
    # minimum area of its metal.
    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = {}
        for e in alive:
            _, a, b = edges[e]
            degree[a] = degree.get(a, 0) + 1
            degree[b] = degree.get(b, 0) + 1
        for e in sorted(alive - held):
            _, a, b = edges[e]
            if (degree[a] == 1 and a not in pinned) or (degree[b] == 1 and b not in pinned):
                alive.discard(e)
                changed = True
                break

    # A branch that climbs to held wire keeps the wire on the layer just below it, as a dead end
    # that the held via still lands on, and loses the vias and wire below. The dead end is
    # lengthened where it falls under its layer's minimum area.
    cut = set(range(len(edges))) - alive
    held_nodes = {node for e in held for node in edges[e][1:]}
    branches = []
    for e in sorted(cut):
        touching = [branch for branch in branches if any(node in branch["nodes"] for node in edges[e][1:])]
        merged = {"edges": {e}, "nodes": set(edges[e][1:])}
        for branch in touching:
            merged["edges"] |= branch["edges"]
            merged["nodes"] |= branch["nodes"]
            branches.remove(branch)
        branches.append(merged)
    stubs = []
    for branch in branches:
        contact = branch["nodes"] & held_nodes
        if not contact:
            continue
        stub = set()
        reach = set(contact)
        grown = True
        while grown:
            grown = False
            for e in branch["edges"] - stub:
                _, a, b = edges[e]
                if a[0] == b[0] and (a in reach or b in reach) and a[0] in {node[0] for node in contact}:
                    stub.add(e)
                    reach |= {a, b}
                    grown = True
        alive |= stub
        if stub:
            stubs.append(stub)

    kept_elements = {edges[e][0] for e in alive}
    live_nodes = {node for e in alive for node in edges[e][1:]}
    cut_nodes = {node for e in set(range(len(edges))) - alive for node in edges[e][1:]
                 if edges[e][1][0] == edges[e][2][0]}

    # A patch fills a notch or an area beside the wire that met at its point, so it goes where any
    # wire on its layer went from that point.
    kept = []
    for index, element in enumerate(elements):
        layer, points, via = parse_element(element)
        if index in kept_elements:
            kept.append(element)
        elif not element_pieces(element) and (layer, *points[0]) in live_nodes - cut_nodes:
            kept.append(element)
    for stub in stubs:
        kept = lengthen(kept, [elements[edges[e][0]] for e in stub], held_nodes)
    reached = {pin for pin, box in kept_boxes if any(in_box(node, box) for node in live_nodes)}
    return kept, reached


RULES = {}


def read_rules(path):
    """Default width and minimum area of each routing layer, from the technology LEF."""
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) == 2:
            RULES.setdefault(layer, {})["width"] = float(words[1])
        elif layer and words[0] == "AREA" and len(words) == 2:
            RULES.setdefault(layer, {})["area"] = float(words[1])


def lengthen(kept, stub_elements, held_nodes):
    """A dead-end piece under its layer's minimum area grows at its free end."""
    segments = [element for element in stub_elements if len(parse_element(element)[1]) == 2]
    if len(segments) != 1:
        return kept
    element = segments[0]
    layer, (first, second), via = parse_element(element)
    rule = RULES.get(layer)
    if not rule or "area" not in rule or via:
        return kept
    width = rule["width"]
    length = (abs(first[0] - second[0]) + abs(first[1] - second[1])) / 1000.0
    needed = rule["area"] / width - width
    if length >= needed:
        return kept
    extra = int(round((needed - length) * 1000 / 10.0 + 0.5)) * 10
    # the free end is the one away from the held via
    if (layer, *second) in held_nodes:
        first, second = second, first
    if (layer, *first) not in held_nodes:
        return kept
    dx = (second[0] > first[0]) - (second[0] < first[0])
    dy = (second[1] > first[1]) - (second[1] < first[1])
    longer = f"{layer} ( {first[0]} {first[1]} ) ( {second[0] + dx * extra} {second[1] + dy * extra} )"
    return [longer if other == element else other for other in kept]


def crosses(element, box):
    """Whether an element reaches into a pin shape on the shape's layer."""
    layer_name, x1, y1, x2, y2 = box
    for (layer, ax, ay), (other, bx, by) in element_pieces(element):
        for piece_layer in {layer, other}:
            if piece_layer == layer_name and min(ax, bx) <= x2 and x1 <= max(ax, bx) \
                    and min(ay, by) <= y2 and y1 <= max(ay, by):
                return True
    layer, points, via = parse_element(element)
    return layer == layer_name and any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points)


def read_pins(path):
    pins = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        net, inst, pin, state = fields[:4]
        shapes = fields[4:]
        for start in range(0, len(shapes), 5):
            layer = shapes[start]
            box = (layer, *(int(value) for value in shapes[start + 1:start + 5]))
            pins.setdefault(net, []).append((inst, pin, state, box))
    return pins


def format_entry(header, elements):
    if not elements:
        return [f"    {header} ;"]
    lines = [f"    {header}", f"      + ROUTED {elements[0]}"]
    lines += [f"      NEW {element}" for element in elements[1:]]
    lines[-1] += " ;"
    return lines


def plan(args):
    read_rules(args.tech_lef)
    changed = {line.strip() for line in open(args.nets) if line.strip()}
    pins = read_pins(args.pins)
    head, entries, tail = read_nets(args.edited)
    found = set()
    scratch_entries = []
    plan_rows = []
    kept_out = open(args.kept, "w")
    anchor_out = open(args.anchored, "w")
    for entry in entries:
        name = entry_name(entry)
        if name not in changed:
            scratch_entries.append(entry)
            continue
        found.add(name)
        header, elements = split_entry(entry)
        kept_boxes = [((inst, pin), box) for inst, pin, state, box in pins.get(name, []) if state == "kept"]
        kept, reached = trim(elements, kept_boxes)
        open_pins = len({pin for pin, box in kept_boxes}) - len(reached)
        held = [element for element in kept if element_layers(element) & set(HELD_LAYERS)]
        # Only a net whose old wire reaches the held layers keeps a part of it. Every other changed
        # net is routed again whole, so that its old wire blocks no pin that it or a neighbour needs.
        if not kept_boxes:
            action = "unrouted"
            kept = []
        elif not held:
            action = "rerouted"
            kept = []
        elif open_pins == 0:
            action = "trimmed"
        else:
            action = "joined"
        removed_boxes = [box for inst, pin, state, box in pins.get(name, []) if state == "removed"]
        touching = [element for element in kept for box in removed_boxes if crosses(element, box)]
        if touching:
            sys.exit(f"{name}: kept wire still reaches a pin that left the net: {touching[0]}")
        removed = len(elements) - len(kept)
        removed_held = sum(1 for element in elements if element not in kept
                           and element_layers(element) & set(HELD_LAYERS))
        if removed_held and action != "rerouted":
            sys.exit(f"{name}: trimming took {removed_held} pieces of wire on held layers")
        open_list = sorted({pin for pin, box in kept_boxes} - reached)
        anchor = ""
        if action == "joined":
            def distance(pin):
                boxes = [box for other, box in kept_boxes if other == pin]
                targets = [box for other, box in kept_boxes if other in open_list]
                return min(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a in boxes for b in targets)
            anchor = "/".join(min(sorted(reached), key=distance))
        plan_rows.append((name, action, len(elements), len(kept), removed, open_pins, len(held), removed_held,
                          " ".join("/".join(pin) for pin in open_list), anchor))
        for element in kept:
            kept_out.write(f"{name}\t{element}\n")

        # The router reaches the anchor pin only where no fixed metal covers it, so a joined net is
        # routed with its old wire short of the branch to that pin. The final wire keeps the branch,
        # and both land on the same pin.
        if action == "joined":
            # The pins that the old wire reaches are off the net while it is joined, so their
            # contacts (Via1 and Metal1) are left out of that copy, and the router sees the rest
            # of the old wire, the branch to the anchor pin included.
            for element in kept:
                if not any(crosses(element, box) for _, box in kept_boxes):
                    anchor_out.write(f"{name}\t{element}\n")
        scratch_entries.append(format_entry(header, kept))
    kept_out.close()
    anchor_out.close()
    missing = changed - found
    if missing:
        sys.exit(f"changed nets missing from {args.edited}: {' '.join(sorted(missing))}")
    write_def(args.scratch, head, scratch_entries, tail)
    with open(args.plan, "w") as out:
        out.write("net\taction\telements\tkept\tremoved\topen_pins\tkept_held\tremoved_held\topen\tanchor\n")
        for row in plan_rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    for row in plan_rows:
        if row[1] != "trimmed":
            print("\t".join(str(value) for value in row))
    rerouted = [row for row in plan_rows if row[1] == "rerouted"]
    held_lost = [row[0] for row in rerouted if row[7]]
    if held_lost:
        sys.exit(f"nets whose old wire on held layers would go: {' '.join(held_lost)}")


def read_elements(path):
    elements = {}
    for line in open(path):
        name, element = line.rstrip("\n").split("\t", 1)
        elements.setdefault(name, []).append(element)
    return elements


def write_def(path, head, entries, tail):
    with open(path, "w") as out:
        out.write("\n".join(head) + "\n")
        for entry in entries:
            out.write("\n".join(entry) + "\n")
        out.write("\n".join(tail))


def splice(args):
    """Nets of the base DEF take their kept old wire, if any, and the router's new wire."""
    names = set(args.nets)
    kept = read_elements(args.kept) if args.kept else {}
    routed = {}
    for entry in read_nets(args.routed)[1]:
        if entry_name(entry) in names:
            routed[entry_name(entry)] = split_entry(entry)[1]
    head, entries, tail = read_nets(args.base)
    out_entries = []
    for entry in entries:
        name = entry_name(entry)
        if name not in names:
            out_entries.append(entry)
            continue
        if not routed.get(name):
            sys.exit(f"{name}: the router left it without wire")
        # The new wire lands on the anchor pin as the old one did, often with the same via.
        header, _ = split_entry(entry)
        old = kept.get(name, [])
        out_entries.append(format_entry(header, old + [element for element in routed[name] if element not in old]))
    missing = names - {entry_name(entry) for entry in entries}
    if missing:
        sys.exit(f"nets missing from {args.base}: {' '.join(sorted(missing))}")
    write_def(args.out, head, out_entries, tail)


def swap(args):
    """The base DEF with one net's wire replaced by the elements listed for it."""
    elements = read_elements(args.elements).get(args.net, [])
    head, entries, tail = read_nets(args.base)
    out_entries = []
    for entry in entries:
        if entry_name(entry) == args.net:
            header, _ = split_entry(entry)
            entry = format_entry(header, elements)
        out_entries.append(entry)
    write_def(args.out, head, out_entries, tail)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan")
    first.add_argument("--edited", required=True)
    first.add_argument("--nets", required=True)
    first.add_argument("--pins", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--kept", required=True)
    first.add_argument("--anchored", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--tech-lef", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--base", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--kept")
    second.add_argument("--out", required=True)
    second.add_argument("nets", nargs="+")
    third = commands.add_parser("swap")
    third.add_argument("--base", required=True)
    third.add_argument("--elements", required=True)
    third.add_argument("--net", required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    {"plan": plan, "splice": splice, "swap": swap}[args.command](args)


if __name__ == "__main__":
    main()
