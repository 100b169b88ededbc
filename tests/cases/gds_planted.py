"""Copy of a GDS with a 2 x 2 um square added on each given layer, for the GDS comparison's cases.

python3 tests/cases/gds_planted.py base.gds planted.gds kumara_chip 1/0 50/0
"""
import argparse

import klayout.db as db

SIDE = 2.0
STEP = 7.0


def free_spot(layout, top, layer, start):
    """First square on a diagonal from start that touches nothing on the layer, so the XOR sees all of it."""
    index = layout.layer(*layer)
    for n in range(200):
        corner = start + db.DVector(n * STEP, n * STEP)
        box = db.DBox(corner, corner + db.DVector(SIDE, SIDE))
        if top.begin_shapes_rec_touching(index, box).at_end():
            return box
    raise SystemExit(f"no free spot on {layer[0]}/{layer[1]} for the planted square")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("layers", nargs="+", help="layer/datatype pairs")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"{arguments.base} has no cell {arguments.top}")

    # Squares start near the die centre and step away from it, one spot per layer.
    centre = top.dbbox().center()
    for pair in arguments.layers:
        layer = tuple(int(value) for value in pair.split("/"))
        box = free_spot(layout, top, layer, centre)
        top.shapes(layout.layer(*layer)).insert(box)
        print(f"planted {pair} at {box}")

    layout.write(arguments.out)


main()
