#!/usr/bin/env python3
"""Cut each pin of a LEF abstract out of the obstructions on its layer."""

import argparse
import re
import sys


def subtract(box, hole):
    left, bottom, right, top = box
    hole_left, hole_bottom, hole_right, hole_top = hole
    if hole_left >= right or hole_right <= left or hole_bottom >= top or hole_top <= bottom:
        return [box]
    pieces = []
    if hole_left > left:
        pieces.append((left, bottom, hole_left, top))
    if hole_right < right:
        pieces.append((hole_right, bottom, right, top))
    middle_left, middle_right = max(left, hole_left), min(right, hole_right)
    if hole_bottom > bottom:
        pieces.append((middle_left, bottom, middle_right, hole_bottom))
    if hole_top < top:
        pieces.append((middle_left, hole_top, middle_right, top))
    return pieces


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        pins += layer_rects(match.group(2))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$\n", text, re.S | re.M)
    if not pins or not obstruction:
        sys.exit(f"{args.lef} has no pins or no obstructions")

    layers = {}
    for layer, rect in layer_rects(obstruction.group(1)):
        pieces = [rect]
        for pin_layer, pin in pins:
            if pin_layer == layer:
                pieces = [piece for box in pieces for piece in subtract(box, pin)]
        layers.setdefault(layer, []).extend(pieces)

    lines = ["  OBS"]
    for layer, pieces in layers.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {left:g} {bottom:g} {right:g} {top:g} ;" for left, bottom, right, top in pieces]
    lines.append("  END\n")
    text = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]
    open(args.out, "w").write(text)
    print(f"{len(pins)} pin shapes cut out of {len(layers)} obstruction layers")


if __name__ == "__main__":
    main()
