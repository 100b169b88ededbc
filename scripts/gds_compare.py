"""Flat XOR of two GDS files, layer by layer, against a list of layers that may differ.

klayout -b -r scripts/gds_compare.py -rd base=old.gds -rd revised=new.gds -rd report=layers.txt \
    -rd layers=sg13g2.lyp -rd allowed="Metal1 Via1 Metal2 Via2 Metal3" [-rd top=kumara_chip] \
    [-rd threads=4] [-rd tile=125] [-rd xor=xor.gds]
"""
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

DIFFERENT = 1
UNREADABLE = 2


class Unreadable(Exception):
    pass


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise Unreadable(f"no -rd {name}=... given")
    return value


def kit_layer_names(path):
    """Names by (layer, datatype), and by layer number alone where the number has one name."""
    try:
        entries = ElementTree.parse(path).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer names cannot be read from {path}: {error}")
    by_numbers = {}
    by_layer = collections.defaultdict(set)
    for entry in entries:
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if not name or not source:
            continue
        layer, _, purpose = name.partition(".")
        number, datatype = int(source.group(1)), int(source.group(2))
        by_numbers[(number, datatype)] = (layer, purpose)
        by_layer[number].add(layer)
    if not by_numbers:
        raise Unreadable(f"no layer names in {path}")
    single = {number: names.pop() for number, names in by_layer.items() if len(names) == 1}
    return by_numbers, single


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS at {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    return layout, top


def layer_numbers(layout, path):
    numbers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Unreadable(f"{path} has a layer without GDS numbers ({info})")
        numbers.add((info.layer, info.datatype))
    return numbers


def placements(layout, top):
    """How many times each cell is placed under the top cell, arrays counted in full."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = 0
    texts = 0
    for cell_index, placed in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        shapes += placed * cell_shapes.size()
        texts += placed * sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, top, index, grid):
    """Every text under the top cell as (string, x, y), with x and y on the comparison grid."""
    scale = layout.dbu / grid
    texts = pya.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, round(text.x * scale), round(text.y * scale)) for text in texts.each())


def xor_all(sides, numbers, threads, tile):
    """XOR of every layer in one pass of the tiling processor, so each tile is read once."""
    (base, base_top), (revised, revised_top) = sides
    processor = pya.TilingProcessor()
    processor.dbu = min(base.dbu, revised.dbu)
    processor.frame = base_top.dbbox() + revised_top.dbbox()
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = {}
    for n, (number, datatype) in enumerate(numbers):
        processor.input(f"base{n}", base, base_top.cell_index(), base.layer(number, datatype))
        processor.input(f"revised{n}", revised, revised_top.cell_index(), revised.layer(number, datatype))
        outputs[(number, datatype)] = pya.Region()
        processor.output(f"xor{n}", outputs[(number, datatype)])
        processor.queue(f"_output(xor{n}, base{n} ^ revised{n})")
    processor.execute("layer XOR")
    return outputs, processor.dbu


def write_xor(path, top_name, outputs, grid):
    layout = pya.Layout()
    layout.dbu = grid
    top = layout.create_cell(f"{top_name}_xor")
    for (number, datatype), region in outputs.items():
        if not region.is_empty():
            top.shapes(layout.layer(number, datatype)).insert(region)
    layout.write(path)


def area_text(area):
    return f"{area:.6f}".rstrip("0").rstrip(".") if area else "0"


def compare():
    started = time.time()
    top_name = setting("top", "kumara_chip")
    base_path = setting("base")
    revised_path = setting("revised")
    threads = int(setting("threads", "4"))
    tile = float(setting("tile", "125"))
    kit_names, number_names = kit_layer_names(setting("layers"))

    allowed = setting("allowed", "").split()
    kit_layers = {layer for layer, _ in kit_names.values()}
    unknown = [name for name in allowed if name not in kit_layers]
    if unknown:
        raise Unreadable(f"allowed names that are not layers of the kit: {' '.join(unknown)}")

    sides = [read_layout(base_path, top_name), read_layout(revised_path, top_name)]
    numbers = sorted(layer_numbers(sides[0][0], base_path) | layer_numbers(sides[1][0], revised_path))
    read_seconds = time.time() - started

    # shapes and texts
    counts = [placements(layout, top) for layout, top in sides]
    shape_counts = {}
    for layer in numbers:
        shape_counts[layer] = [flat_counts(layout, placed, layout.layer(*layer))
                               for (layout, _), placed in zip(sides, counts)]
    grid = min(layout.dbu for layout, _ in sides)
    text_changes = {}
    for layer in numbers:
        if not any(texts for _, texts in shape_counts[layer]):
            text_changes[layer] = 0
            continue
        base_texts, revised_texts = [flat_texts(layout, top, layout.layer(*layer), grid) for layout, top in sides]
        text_changes[layer] = sum((base_texts - revised_texts).values()) + sum((revised_texts - base_texts).values())
    count_seconds = time.time() - started - read_seconds

    # XOR
    outputs, grid = xor_all(sides, numbers, threads, tile)
    xor_seconds = time.time() - started - read_seconds - count_seconds

    rows = []
    differing = []
    not_allowed = []
    for layer in numbers:
        name, purpose = kit_names.get(layer, (number_names.get(layer[0]), ""))
        label = f"{name}.{purpose}" if purpose else (name or "unknown")
        numbers_text = f"{layer[0]}/{layer[1]}"
        area = outputs[layer].area() * grid * grid
        differs = not outputs[layer].is_empty() or text_changes[layer] > 0
        if differs:
            entry = f"{label} {numbers_text}" if name else numbers_text
            differing.append(entry)
            if name not in allowed:
                not_allowed.append(entry)
        result = "same" if not differs else ("differs" if name not in allowed else "differs, allowed")
        (base_shapes, _), (revised_shapes, _) = shape_counts[layer]
        rows.append((label, numbers_text, str(base_shapes), str(revised_shapes), str(text_changes[layer]),
                     area_text(area), result))

    xor_path = globals().get("xor")
    if xor_path:
        if os.path.exists(xor_path):
            os.remove(xor_path)
        if differing:
            write_xor(xor_path, top_name, outputs, grid)

    header = ("layer", "numbers", "base shapes", "revised shapes", "text changes", "XOR area (um2)", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"base     {base_path}",
        f"revised  {revised_path}",
        f"top      {top_name}",
        f"allowed  {' '.join(allowed) or '(none)'}",
        f"XOR in tiles of {tile:g} um with {threads} threads: read {read_seconds:.1f} s, "
        f"count {count_seconds:.1f} s, XOR {xor_seconds:.1f} s",
        "",
    ]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"differing layers: {', '.join(differing) or 'none'}")
    if not_allowed:
        lines.append(f"FAIL layers outside the allowed list differ: {', '.join(not_allowed)}")
    elif differing:
        lines.append(f"PASS only allowed layers differ: {', '.join(differing)}")
    else:
        lines.append("PASS no layer differs")
    return lines, DIFFERENT if not_allowed else 0


def main():
    report = globals().get("report")
    try:
        lines, status = compare()
    except (Unreadable, ValueError, RuntimeError) as error:
        lines, status = [f"FAIL cannot compare: {error}"], UNREADABLE
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        with open(report + ".new", "w") as report_file:
            report_file.write(text)
        os.replace(report + ".new", report)
    sys.exit(status)


main()
