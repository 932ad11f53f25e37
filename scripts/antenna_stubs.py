"""Add a wire stub to each listed input pin of a layout, for the pin antenna check (scripts/antenna_pins.sh).

Usage: antenna_stubs.py IN.gds TOPCELL PINS LAYER_MAP OUT.gds [LENGTH_UM]   (a Python with the klayout module)

PINS lists one pin shape to a line: name, layer, die edge (W, E, S or N) and the shape's corners in um, as
scripts/antenna_pins.tcl writes it; lines starting with '#' are comments. Each shape gets a rectangle on its
layer's drawing layer, as wide as the shape and LENGTH_UM (default 300) long, running out of the die from the
shape across the edge that it touches and overlapping the shape. It stands for a wire of the parent that reaches
the pin on the pin's layer, with the parent's driver joined only through a higher layer. The drawing layer of
each metal is read from LAYER_MAP, the platform's GDS map, as the layer of its NET purpose.
"""
import sys

import klayout.db as db


def read_map(path):
    layers = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and "NET" in fields[1].split(",") and fields[0] not in layers:
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    gds_in, top_name, pins, layer_map, gds_out = sys.argv[1:6]
    length = float(sys.argv[6]) if len(sys.argv) == 7 else 300.0
    layers = read_map(layer_map)
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"antenna-stubs: {gds_in} has no cell {top_name}")
    stubs = {}
    with open(pins) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or fields[2] not in "WESN" or fields[1] not in layers:
                sys.exit(f"antenna-stubs: {pins}:{number}: unparsed line: {line.strip()}")
            name, layer, side = fields[:3]
            x1, y1, x2, y2 = (float(value) for value in fields[3:])
            box = {
                "W": db.DBox(x1 - length, y1, x2, y2),
                "E": db.DBox(x1, y1, x2 + length, y2),
                "S": db.DBox(x1, y1 - length, x2, y2),
                "N": db.DBox(x1, y1, x2, y2 + length),
            }[side]
            top.shapes(layout.layer(*layers[layer])).insert(box)
            stubs[layer] = stubs.get(layer, 0) + 1
    if not stubs:
        sys.exit(f"antenna-stubs: {pins} lists no pin")
    layout.write(gds_out)
    counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(stubs.items()))
    print(f"antenna-stubs: {sum(stubs.values())} stubs of {length:g} um ({counts}) in {gds_out}")


main()
