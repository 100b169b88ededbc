"""Small layouts with a long wire on an inverter's input, for the stricter antenna check.

Each wire is 600 um of 0.4 um Metal2 (240 um2) on about 0.24 um2 of gate, a ratio near 1,000.
"""
import pathlib
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
WIRE_LENGTH = 600.0
WIRE_WIDTH = 0.4

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# input A and output Y of sg13g2_inv_1 on Metal1, in um from the cell's origin
PIN_A = db.DBox(0.31, 1.52, 0.625, 1.85)
PIN_Y = db.DBox(0.855, 0.61, 1.085, 3.175)


def draw(cell, layer, box):
    cell.shapes(cell.layout().layer(*layer)).insert(box)


def via_stack(cell, x, y, layers):
    # Via1 and Via2 are 0.19 um square, with each metal enclosing by 0.1 um.
    for layer in layers:
        size = 0.19 if layer in (VIA1, VIA2) else 0.39
        draw(cell, layer, db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def write_case(cells_gds, name, driver, join_layer, out_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(str(cells_gds))
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"antenna_wires: {CELL} is not in {cells_gds}")
    top = layout.create_cell("antenna_case")

    # gate under test
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    gate_x = PIN_A.center().x
    gate_y = PIN_A.center().y
    via_stack(top, gate_x, gate_y, [METAL1, VIA1, METAL2])
    wire_end = gate_x + WIRE_LENGTH
    draw(top, METAL2, db.DBox(gate_x - 0.2, gate_y - WIRE_WIDTH / 2, wire_end, gate_y + WIRE_WIDTH / 2))

    # driver at the far end of the wire
    if driver:
        driver_x = wire_end + 5.0
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(driver_x, 0.0)))
        output_x = driver_x + PIN_Y.center().x
        via_stack(top, output_x, gate_y, [METAL1, VIA1, METAL2])
        if join_layer == METAL2:
            draw(top, METAL2, db.DBox(wire_end - 0.2, gate_y - 0.2, output_x + 0.2, gate_y + 0.2))
        else:
            via_stack(top, wire_end - 0.2, gate_y, [VIA2, METAL3])
            via_stack(top, output_x, gate_y, [VIA2, METAL3])
            draw(top, METAL3, db.DBox(wire_end - 0.4, gate_y - 0.2, output_x + 0.2, gate_y + 0.2))

    # only the test cell and the one kit cell that it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in (top.cell_index(), inverter.cell_index()) and cell.is_top():
            cell.delete()
    path = out_dir / f"{name}.gds"
    layout.write(str(path))
    print(f"wrote {path}")


cells_gds = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)

# open wire with no diode
write_case(cells_gds, "antenna_floating_gate", False, None, out_dir)

# The driver joins the wire only through Metal3. The kit's own deck passes this, because it takes
# the driver's drain as a diode whatever layer joins it.
write_case(cells_gds, "antenna_late_driver", True, METAL3, out_dir)

# driver joined on Metal2, a normal route that must pass
write_case(cells_gds, "antenna_driven_wire", True, METAL2, out_dir)
