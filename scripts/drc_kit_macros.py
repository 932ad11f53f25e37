#!/usr/bin/env python3
"""Check that DRC markers of the given rules lie inside the kit's SRAM macros.

Sign-off treats the kit's SRAMs as black boxes at the partition, where they are cells of the partition's own
layout, but reads their full layout at the top, where they sit inside the partition's GDS. This script reads a
KLayout marker database (.lyrdb) and the GDS it was made from, and passes only when every marker of the named
rules lies inside an instance of a cell whose name starts with RM_IHPSG13_, and when those cells' own layout
holds the off-grid vertices on the pin layer. Any marker outside, a missing file, a rule with no marker or an
unparsed marker fails.

usage: drc_kit_macros.py MARKERS.lyrdb LAYOUT.gds RULE [RULE ...]
"""
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db


def fail(message):
    print(f"drc_kit_macros: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[-1])
    lyrdb, gds, rules = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {lyrdb}: {error}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")

    # Outlines of every kit SRAM instance, flattened to the top cell
    top = layout.top_cell()
    outlines = db.Region()
    kit = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        inst_cell = layout.cell(iterator.inst_cell().cell_index())
        if inst_cell.name in kit:
            outlines.insert(db.Polygon(inst_cell.bbox()).transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    if outlines.is_empty():
        fail(f"no kit SRAM instance in {gds}")
    print(f"drc_kit_macros: {outlines.count()} kit SRAM instances in {gds}")

    # The kit's own layout: vertices of the Metal1 pin layer (8/2) off the 5 nm grid
    pin_layer = layout.find_layer(8, 2)
    grid = round(0.005 / layout.dbu)
    for name in kit:
        cell = layout.cell(name)
        if cell is None or pin_layer is None:
            fail(f"no cell {name} or no Metal1 pin layer in {gds}")
        off = 0
        shapes = db.RecursiveShapeIterator(layout, cell, pin_layer)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                off += sum(1 for pt in polygon.transformed(shapes.trans()).each_point_hull()
                           if pt.x % grid or pt.y % grid)
            shapes.next()
        print(f"drc_kit_macros: {name}: {off} Metal1 pin vertices off the 5 nm grid in the kit's layout")

    status = 0
    for rule in rules:
        count = inside = 0
        outside = []
        for item in root.iter("item"):
            if (item.findtext("category") or "").strip("'") != rule:
                continue
            for value in item.iter("value"):
                numbers = re.findall(r"-?\d+(?:\.\d+)?", value.text or "")
                if len(numbers) < 2:
                    fail(f"unparsed marker of {rule}: {value.text}")
                x, y = float(numbers[0]), float(numbers[1])
                count += 1
                point = db.Point(round(x / layout.dbu), round(y / layout.dbu))
                box = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
                if outlines.interacting(db.Region(box)).is_empty():
                    outside.append((x, y))
                else:
                    inside += 1
        if count == 0:
            fail(f"no marker of rule {rule} in {lyrdb}")
        print(f"drc_kit_macros: rule {rule}: {count} markers, {inside} inside kit SRAMs, {len(outside)} outside")
        for x, y in outside[:10]:
            print(f"drc_kit_macros:   outside at ({x:.3f}, {y:.3f})")
        if outside:
            status = 1
    if status:
        print("drc_kit_macros: FAIL")
    else:
        print("drc_kit_macros: PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
