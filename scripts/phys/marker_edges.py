#!/usr/bin/env python3
"""Router markers by position against the SRAM macros of the wide floorplan.

Usage: marker_edges.py ROUTE_DRC_REPORT

Reads a detailed router's DRC report (``route_drc.rpt``) and counts its
markers by type and layer, each at the edge of the macro whose outline it
lies within 3 um of (west, east, south or north), over a macro, or in the
logic. The macro outlines are those of the ``wide`` floorplan (columns at
x 40.13, 543.83, 1,047.53, 1,565.03 and 2,068.73 um, 416.54 x 683.1 um,
rows at y 20.7 and 1,159.2 um). A marker without a box stops the script.
"""
import collections
import re
import sys

COLUMNS = (40.13, 543.83, 1047.53, 1565.03, 2068.73)
ROWS = (20.7, 1159.2)
WIDTH, HEIGHT = 416.54, 683.1
MACROS = [(x, y, x + WIDTH, y + HEIGHT) for x in COLUMNS for y in ROWS]
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def place(x, y):
    for left, bottom, right, top in MACROS:
        if left - 3 <= x <= right + 3 and bottom - 3 <= y <= top + 3:
            gaps = {"west": abs(x - left), "east": abs(x - right), "south": abs(y - bottom), "north": abs(y - top)}
            side = min(gaps, key=gaps.get)
            return f"macro {side} edge" if gaps[side] < 3 else "over a macro"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    markers = text.split("violation type:")[1:]
    if not markers:
        sys.exit(f"marker_edges: no markers in {sys.argv[1]}")
    counts = collections.Counter()
    macro_named = 0
    for index, marker in enumerate(markers, 1):
        kind = marker.split("\n")[0].strip()
        box = BOX.search(marker)
        if not box:
            sys.exit(f"marker_edges: marker {index} has no box")
        x0, y0, x1, y1 = map(float, box.groups()[:4])
        counts[(place((x0 + x1) / 2, (y0 + y1) / 2), kind, box.group(5))] += 1
        macro_named += "u_macro" in marker
    for (where, kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:6d}  {where:18s} {kind:16s} {layer}")
    print(f"{len(markers):6d}  markers, {macro_named} naming a macro")


if __name__ == "__main__":
    main()
