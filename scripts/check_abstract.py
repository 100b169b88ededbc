#!/usr/bin/env python3
"""LEF abstract of the chip against the ports of its final DEF."""

import argparse
import re
import sys

TOLERANCE = 0.001

# (x, y) in the pin's own frame to the placed frame: x' = a x + b y, y' = c x + d y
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


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(str(error))


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(value) for value in words[1:5])))
    return rects


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}$", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"the macro {top} has no size")
    abstract = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": []}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        abstract["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin.group(2)),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obstruction:
        abstract["obstructions"] = layer_rects(obstruction.group(1))
    return abstract


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    pins = re.search(r"^PINS\b[^;]*;(.*?)^END PINS\b", text, re.S | re.M)
    if not units or not die or not pins:
        raise InputError(f"{path} has no units, die area or pins")
    scale = float(units.group(1))
    left, bottom, right, top = (float(value) / scale for value in die.groups())
    layout = {"size": (right - left, top - bottom), "origin": (left, bottom), "pins": {}}

    body = re.sub(r"([()])", r" \1 ", pins.group(1))
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        shape = None
        for index, token in enumerate(tokens):
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                start = tokens.index("(", index)
                layer = tokens[index + 1]
                shape = [float(tokens[start + offset]) for offset in (1, 2, 5, 6)]
            elif token in ("FIXED", "PLACED", "COVER") and shape is not None:
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                a, b, c, d = ORIENTATIONS[tokens[index + 5]]
                xs = [x + a * shape[0] + b * shape[1], x + a * shape[2] + b * shape[3]]
                ys = [y + c * shape[0] + d * shape[1], y + c * shape[2] + d * shape[3]]
                box = (min(xs) / scale - left, min(ys) / scale - bottom, max(xs) / scale - left, max(ys) / scale - bottom)
                pin["shapes"].append((layer, box))
                shape = None
        layout["pins"][tokens[1]] = pin
    return layout


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE and \
        min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE


def check(abstract, layout):
    results = []

    size_ok = all(abs(a - b) <= TOLERANCE for a, b in zip(abstract["size"], layout["size"]))
    results.append((size_ok, "outline: {:g} x {:g} um, the DEF's die {:g} x {:g} um".format(*abstract["size"], *layout["size"])))

    missing = sorted(set(layout["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    results.append((not missing and not extra, f"pin names: {len(abstract['pins'])} in the LEF, {len(layout['pins'])} ports in the DEF"
                    + (f", missing {' '.join(missing)}" if missing else "") + (f", not in the DEF {' '.join(extra)}" if extra else "")))

    faults = []
    for name, port in sorted(layout["pins"].items()):
        pin = abstract["pins"].get(name)
        if pin is None:
            continue
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            faults.append(f"{name} is {pin['direction']} {pin['use']} in the LEF and {port['direction']} {port['use']} in the DEF")
        if len(pin["shapes"]) != len(port["shapes"]):
            faults.append(f"{name} has {len(pin['shapes'])} shapes in the LEF and {len(port['shapes'])} in the DEF")
        for layer, box in port["shapes"]:
            if not any(layer == pin_layer and same_box(box, pin_box) for pin_layer, pin_box in pin["shapes"]):
                faults.append(f"{name}: the DEF's {layer} shape at {box} is not in the LEF")
    results.append((not faults, f"pin shapes: every port on its layer and bond pad, with its direction and use"
                    + (f"; {len(faults)} faults, the first: {faults[0]}" if faults else "")))

    layers = sorted({layer for layer, _ in abstract["obstructions"]})
    results.append((bool(layers), f"obstructions on {', '.join(layers) if layers else 'no layer'}"))

    covered = [f"{name} on {layer}" for name, pin in sorted(abstract["pins"].items()) for layer, box in pin["shapes"]
               if any(layer == obstruction_layer and overlaps(box, obstruction)
                      for obstruction_layer, obstruction in abstract["obstructions"])]
    results.append((not covered, "pins free of obstructions on their own layer"
                    + (f"; {len(covered)} covered, the first {covered[0]}" if covered else "")))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        results = check(read_lef(args.lef, args.top), read_def(args.layout))
    except (InputError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    main()
