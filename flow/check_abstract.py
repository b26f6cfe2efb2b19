#!/usr/bin/env python3
# Every routing-layer shape of the macro's GDS must lie under a pin or an
# obstruction of its abstract, or the router may place wires on it.
import re
import sys

import klayout.db as db

LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", re.M)


def lef_region(text, layer, dbu):
    region = db.Region()
    for name, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b|$)", text, re.S):
        if name != layer:
            continue
        for values in RECT.findall(body):
            x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in values)
            region.insert(db.Box(x0, y0, x1, y1))
    return region


def main(lef_path, gds_path, cell_name):
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit("check_abstract: no cell %s in %s" % (cell_name, gds_path))
    dbu = layout.dbu

    text = open(lef_path).read()
    macro = re.search(r"\bMACRO\s+%s\b(.*?)\bEND\s+%s\b" % (cell_name, cell_name), text, re.S)
    if not macro:
        sys.exit("check_abstract: no macro %s in %s" % (cell_name, lef_path))
    obs = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\b", macro.group(1), re.S)
    if not obs:
        sys.exit("check_abstract: %s has no OBS section" % lef_path)
    pins = macro.group(1)[:obs.start()]

    uncovered = 0
    for layer, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit("check_abstract: no %s (%d/%d) in %s" % (layer, number, datatype, gds_path))
        metal = db.Region(cell.begin_shapes_rec(index)).merged()
        if metal.is_empty():
            sys.exit("check_abstract: no %s shapes in %s" % (layer, cell_name))
        cover = lef_region(pins, layer, dbu) + lef_region(obs.group(1), layer, dbu)
        left = metal - cover.merged()
        print("check_abstract: %s %d shapes, %d pieces outside pins and obstructions" % (layer, metal.count(), left.count()))
        for piece in list(left.each())[:5]:
            box = piece.bbox()
            print("    %.3f %.3f %.3f %.3f" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        uncovered += left.count()
    if uncovered:
        sys.exit("check_abstract: FAIL, %d pieces of metal outside the abstract" % uncovered)
    print("check_abstract: pass")


if __name__ == "__main__":
    main(*sys.argv[1:4])
