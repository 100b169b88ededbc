"""GDS of kumara_chip from the final DEF, with the kit's cell layouts, a seal ring and fill.

klayout -n sg13g2 -zz -r scripts/gds.py -rd design=final.def -rd out=chip.gds \
    -rd lefs="tech.lef cells.lef" -rd cells="cells.gds sram.gds" -rd layer_map=sg13g2.map \
    [-rd front_end_fill=released.gds]
"""
import re
import sys

import pya

# Cells of the memories' GDS that hold nothing by design.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
MEMORY = re.compile(r"RM_IHPSG13_")
PAD_RING = re.compile(r"sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_")
SEAL_RING_LAYER = (39, 0)
METAL_LAYERS = (("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67))


def read_design(def_file, lef_files, map_file):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # Every cell of the DEF stays an empty cell of its own name, which the kit's GDS then fills.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def add_cell_layouts(layout, gds_files):
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    for gds in gds_files:
        layout.read(gds, options)


def empty_cells(layout, top):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    return sorted(set(empty))


def die_area(def_file):
    with open(def_file) as design_file:
        text = design_file.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    return [int(value) / units for value in corners]


def add_seal_ring(layout, top, die):
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        raise RuntimeError("the kit's SG13_dev library is not loaded: run KLayout with -n sg13g2")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    # The cell draws its ring edge_box inside the outline that it is given.
    edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    left, bottom, right, top_edge = die
    width = right - left - 2 * edge_box
    height = top_edge - bottom - 2 * edge_box
    ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    origin = pya.Trans(round(left / layout.dbu), round(bottom / layout.dbu))
    top.insert(pya.CellInstArray(ring, origin))
    return width, height


def outlines(top, pattern):
    region = pya.Region()
    for instance in top.each_inst():
        if pattern.search(instance.cell.name):
            region.insert(instance.bbox())
    region.merge()
    return region


def fill_cell(layout, name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(box)
    return cell.cell_index()


def square_micrometers(layout, region):
    return region.area() * layout.dbu * layout.dbu / 1e6


def add_front_end_fill(layout, top, inside, placed):
    """Activ and GatPoly fill wherever no cell stands.

    The kit's fill script works on the flat die and outgrew the machine, so this fill keeps out of
    every placed cell by 1.5 um, the largest distance of the fill rules, and needs no look inside
    them. Activ squares of 3.4 um stand in columns 5 um apart, and the GatPoly bars of 4.2 um lie
    in the same columns, so a bar that crosses a square overhangs it by 0.4 um on both sides.
    """
    def um(value):
        return int(round(value / layout.dbu))

    region = inside - placed.sized(um(1.5))
    square = pya.Box(0, 0, um(3.4), um(3.4))
    bar = pya.Box(0, 0, um(4.2), um(1.4))
    top.fill_region(region, fill_cell(layout, "kumara_activ_fill", (1, 22), square), square,
                    pya.Vector(um(5.0), um(2.5)), pya.Vector(0, um(5.0)), pya.Point(um(0.4), 0))
    top.fill_region(region, fill_cell(layout, "kumara_gatpoly_fill", (5, 22), bar), bar,
                    pya.Vector(um(5.0), 0), pya.Vector(0, um(2.5)), pya.Point(0, um(1.0)))
    return square_micrometers(layout, region)


def copy_front_end_fill(layout, top, released):
    """Activ and GatPoly fill taken as it stands from a released GDS of the same cells.

    A metal-only change keeps every cell, so the released fill still fits, and the base masks
    stay as they were. Fill made anew would also keep out of the routing vias that changed.
    """
    source = pya.Layout()
    source.read(released)
    source_top = source.cell(top.name)
    if source_top is None:
        print(f"{released} has no cell {top.name}")
        sys.exit(1)
    copied = 0
    for name, layer in (("kumara_activ_fill", (1, 22)), ("kumara_gatpoly_fill", (5, 22))):
        source_cell = source.cell(name)
        if source_cell is None:
            print(f"{released} has no cell {name}")
            sys.exit(1)
        cell = layout.create_cell(name)
        for shape in source_cell.shapes(source.layer(*layer)).each():
            cell.shapes(layout.layer(*layer)).insert(shape)
        for instance in source_top.each_inst():
            if instance.cell_index == source_cell.cell_index():
                array = instance.cell_inst.dup()
                array.cell_index = cell.cell_index()
                top.insert(array)
                copied += 1
    if copied == 0:
        print(f"{released} holds no front-end fill")
        sys.exit(1)
    return copied


def add_metal_fill(layout, top, inside, pad_ring, memories):
    """Metal2 to Metal5 fill of 1 um squares, 0.42 um from wires and from each other.

    The kit's metal fill needs wide gaps between wires and left the routed core's 800 um windows
    under 25% on these layers. The pad ring is kept out, and so are the memories on the layers
    that they use.
    """
    def um(value):
        return int(round(value / layout.dbu))

    unread = [instance.cell_index for instance in top.each_inst()
              if MEMORY.search(instance.cell.name) or PAD_RING.search(instance.cell.name)]
    square = pya.Box(0, 0, um(1.0), um(1.0))
    step = um(1.0 + 0.42)
    filled = {}
    for name, number in METAL_LAYERS:
        shapes = pya.RecursiveShapeIterator(layout, top, [layout.layer(number, 0), layout.layer(number, 2)])
        shapes.unselect_cells(unread)
        keepout = pad_ring + (memories if number != 67 else pya.Region())
        region = inside - keepout.sized(um(0.42)) - pya.Region(shapes).sized(um(0.42))
        top.fill_region(region, fill_cell(layout, f"kumara_{name}_fill", (number, 22), square), square,
                        pya.Vector(step, 0), pya.Vector(0, step), pya.Point(0, 0))
        filled[name] = square_micrometers(layout, region)
    return filled


def main():
    layout = read_design(design, lefs.split(), layer_map)  # noqa: F821 (set by -rd)
    top = layout.top_cell()
    add_cell_layouts(layout, cells.split())  # noqa: F821

    missing = empty_cells(layout, top)
    if missing:
        print("cells without a layout: " + " ".join(missing))
        sys.exit(1)

    # The outlines are taken before the seal ring goes in, which spans the whole die.
    placed = outlines(top, re.compile(""))
    pad_ring = outlines(top, PAD_RING)
    memories = outlines(top, MEMORY)

    die = die_area(design)  # noqa: F821
    width, height = add_seal_ring(layout, top, die)
    print(f"top {top.name}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"seal ring {width:.2f} x {height:.2f} um")

    seal = pya.Region(top.begin_shapes_rec(layout.layer(*SEAL_RING_LAYER)))
    seal.merge()
    inside = seal.holes().sized(-round(1.5 / layout.dbu))
    released = globals().get("front_end_fill")
    if released:
        arrays = copy_front_end_fill(layout, top, released)
        print(f"Activ and GatPoly fill: {arrays} arrays taken from {released}")
    else:
        area = add_front_end_fill(layout, top, inside, placed)
        print(f"Activ and GatPoly fill over {area:.3f} mm2")
    for name, area in add_metal_fill(layout, top, inside, pad_ring, memories).items():
        print(f"{name} fill over {area:.3f} mm2")

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out, options)  # noqa: F821
    print(f"wrote {out}")  # noqa: F821


main()
