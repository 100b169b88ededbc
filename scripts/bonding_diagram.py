#!/usr/bin/env python3
"""Bonding diagram of kumara_chip from the placed DEF and the bonding table."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_pads  # noqa: E402

# The package is drawn to show the order of the wires, not to the scale of a lead frame.
LEAD_PITCH = 240.0
LEAD_WIDTH = 130.0
LEAD_LENGTH = 450.0
LEAD_GAP = 900.0
PADDLE_MARGIN = 200.0
DOWN_BOND_REACH = 130.0
WIRE_WIDTH = 9.0
TEXT_SIZE = 70.0

LAYERS = {
    "paddle": (1, 0xd8dde6),
    "die": (2, 0xffffff),
    "pad": (3, 0xb8b8b8),
    "bondpad": (4, 0xc89b00),
    "lead": (5, 0x8a8a8a),
    "signal_wire": (6, 0xb03a2e),
    "supply_wire": (7, 0x1f5fbf),
    "down_bond": (8, 0x2e8b3a),
    "text": (9, 0x000000),
}


def side_position(edge, index, centre):
    """Centre of lead number index (0 to 15) of a side, along that side."""
    offset = (index - (check_pads.LEADS_PER_SIDE - 1) / 2) * LEAD_PITCH
    return centre + offset if edge in ("south", "east") else centre - offset


def point_on_side(edge, along, depth, die):
    """A point at 'along' on the side and 'depth' outside the die edge."""
    x0, y0, x1, y1 = die
    return {
        "west": (x0 - depth, along),
        "east": (x1 + depth, along),
        "south": (along, y0 - depth),
        "north": (along, y1 + depth),
    }[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--bonding", default="doc/bonding.csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1100)
    arguments = parser.parse_args()

    # The drawing is made only from a pad ring and table that pass the check.
    report = check_pads.Report()
    try:
        macros = check_pads.read_lef_macros(arguments.lef)
        settings = check_pads.read_settings(arguments.settings)
        ports = check_pads.read_interface_ports(arguments.interface)
        bonding = check_pads.read_bonding(arguments.bonding)
        layout = check_pads.read_def(arguments.def_file)
        result = check_pads.check(layout, macros, settings, ports, bonding, report)
    except check_pads.InputError as error:
        print(f"FAIL input: {error}")
        return 2
    if report.failures:
        print(f"no diagram: {report.failures} items of the pad check failed")
        return 1

    die = layout["die"]
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    boxes = result["boxes"]
    edges = result["edges"]
    lead_of = result["lead_of"]
    expected = result["expected"]

    drawing = kdb.Layout()
    drawing.dbu = 0.001
    top = drawing.create_cell("bonding")
    layer = {name: drawing.layer(number, 0) for name, (number, _) in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(layer[name]).insert(kdb.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def wire(name, start, end):
        top.shapes(layer[name]).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], WIRE_WIDTH))

    def text(string, x, y, vertical=False, halign=0, valign=1):
        rotation = kdb.DTrans.R90 if vertical else kdb.DTrans.R0
        shape = kdb.DText(string, kdb.DTrans(rotation, kdb.DVector(x, y)))
        shape.size = TEXT_SIZE
        shape.halign = halign
        shape.valign = valign
        top.shapes(layer["text"]).insert(shape)

    # die, paddle, pads and bond pads
    box("paddle", die[0] - PADDLE_MARGIN, die[1] - PADDLE_MARGIN, die[2] + PADDLE_MARGIN, die[3] + PADDLE_MARGIN)
    box("die", *die)
    for name, pad_box in boxes.items():
        box("pad", *pad_box)
    for bond in result["bondpads"].values():
        box("bondpad", *bond)

    # leads with their numbers and signals
    lead_tip = {}
    for edge in check_pads.SIDES:
        first = check_pads.SIDES.index(edge) * check_pads.LEADS_PER_SIDE + 1
        centre = centre_y if edge in ("west", "east") else centre_x
        vertical = edge in ("south", "north")
        for index in range(check_pads.LEADS_PER_SIDE):
            lead = first + index
            along = side_position(edge, index, centre)
            inner = point_on_side(edge, along, LEAD_GAP, die)
            outer = point_on_side(edge, along, LEAD_GAP + LEAD_LENGTH, die)
            half = LEAD_WIDTH / 2
            if vertical:
                box("lead", inner[0] - half, inner[1], outer[0] + half, outer[1])
            else:
                box("lead", inner[0], inner[1] - half, outer[0], outer[1] + half)
            lead_tip[lead] = inner

            label = point_on_side(edge, along, LEAD_GAP + LEAD_LENGTH + 40, die)
            pad = result["pad_of_lead"].get(lead)
            signal = ""
            if pad:
                entry = expected[pad]
                signal = entry["name"].upper() if entry["supply"] else entry["name"]
            outward_left = edge in ("west", "south")
            string = f"{signal} {lead}" if outward_left else f"{lead} {signal}"
            text(string.strip(), label[0], label[1], vertical, halign=2 if outward_left else 0)

    # bond wires
    for name, lead in lead_of.items():
        if lead == "paddle":
            continue
        bond = result["bondpads"][result["bond_of"][name]]
        start = ((bond[0] + bond[2]) / 2, (bond[1] + bond[3]) / 2)
        kind = "supply_wire" if expected[name]["supply"] else "signal_wire"
        wire(kind, start, lead_tip[lead])

    def lead_along(name):
        tip = lead_tip[lead_of[name]]
        return tip[1] if edges[name] in ("west", "east") else tip[0]

    # A down-bond heads where a lead between its neighbours' leads would be, and stops on the
    # paddle, so it keeps clear of the wires beside it.
    for edge in check_pads.SIDES:
        names = sorted((name for name in boxes if edges[name] == edge),
                       key=lambda name: check_pads.along_edge(boxes[name], edge))
        for position, name in enumerate(names):
            if lead_of[name] != "paddle":
                continue
            here = check_pads.along_edge(boxes[name], edge)
            below = next((other for other in reversed(names[:position]) if lead_of[other] != "paddle"), None)
            above = next((other for other in names[position + 1:] if lead_of[other] != "paddle"), None)
            if below and above:
                low, high = check_pads.along_edge(boxes[below], edge), check_pads.along_edge(boxes[above], edge)
                share = (here - low) / (high - low)
                target = lead_along(below) + share * (lead_along(above) - lead_along(below))
            else:
                neighbour = below or above
                target = lead_along(neighbour) + here - check_pads.along_edge(boxes[neighbour], edge)
            bond = result["bondpads"][result["bond_of"][name]]
            start = ((bond[0] + bond[2]) / 2, (bond[1] + bond[3]) / 2)
            start_depth = {"west": die[0] - start[0], "east": start[0] - die[2],
                           "south": die[1] - start[1], "north": start[1] - die[3]}[edge]
            share = (DOWN_BOND_REACH - start_depth) / (LEAD_GAP - start_depth)
            along_start = start[1] if edge in ("west", "east") else start[0]
            end = point_on_side(edge, along_start + share * (target - along_start), DOWN_BOND_REACH, die)
            wire("down_bond", start, end)

    bonded = sum(1 for lead in lead_of.values() if lead != "paddle")
    down = len(lead_of) - bonded
    extent = LEAD_GAP + LEAD_LENGTH + 1000
    text(f"kumara_chip, 64-lead QFN: {bonded} pads on leads, {down} down-bonded to the paddle",
         centre_x, die[3] + extent + 250, halign=1)
    text("die and pads to scale, lead frame schematic", centre_x, die[3] + extent + 100, halign=1)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("markers-visible", "false")
    view.show_layout(drawing, False)
    view.max_hier()
    view.add_missing_layers()
    colours = {number: colour for number, colour in LAYERS.values()}
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current().dup()
        colour = colours.get(node.source_layer, 0x000000)
        node.fill_color = colour
        node.frame_color = colour if node.source_layer != LAYERS["die"][0] else 0x303030
        node.dither_pattern = 0
        node.width = 1
        view.set_layer_properties(properties, node)
        properties.next()
    view.zoom_box(kdb.DBox(die[0] - extent, die[1] - extent, die[2] + extent, die[3] + extent + 350))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(arguments.out, arguments.pixels, arguments.pixels)
    print(f"wrote {arguments.out}: {bonded} wires to leads, {down} down-bonds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
