#!/usr/bin/env python3
"""Sort an early global route's congestion markers by the region under them.

Reads the report that global_route -congestion_report_file writes (flow/
route_early.tcl: congestion_markers.rpt) and prints the overflow by region
of the routable floorplan's outline (the central channel, and in each macro
row the hit-buffer column, the four bank columns and the vertical channels
between them), each marker counted at its centre. With region names as
arguments it also counts the nets named in those regions' markers by unit.

The column edges follow from the channel widths, west to east, which are
the flow's floorplan's unless MARKER_CHANNELS gives others (for the earlier
routable floorplan, 40.13,59.56,59.56,100.96,59.56,40.13). A report without
markers, or a marker that cannot be read, is an error.

    marker_regions.py REPORT ["north bank col 1" ...]
"""
import collections
import os
import re
import sys

NORTH_BOTTOM = 1159.2   # lower edge of the north macros (um)
SOUTH_TOP = 703.8       # upper edge of the south macros (um)
MACRO_WIDTH = 416.54
CHANNELS = [float(width) for width in
            os.environ.get("MARKER_CHANNELS", "40.13,87.16,87.16,100.96,87.16,40.13").split(",")]
NAMES = ["hit buffer", "bank col 1", "bank col 2", "bank col 3", "bank col 4"]
COLUMNS = []
edge = 0.0
for width, name in zip(CHANNELS[:5], NAMES):
    edge += width
    COLUMNS.append((edge, edge + MACRO_WIDTH, name))
    edge += MACRO_WIDTH
UNIT = re.compile(r"(g_bank\[\d\]\.u_bank/u_sram|g_bank\[\d\]|g_lane\[\d\]|g_hitbuf\[\d\]|u_\w+)")


def region(x, y):
    if SOUTH_TOP <= y <= NORTH_BOTTOM:
        return "central channel"
    row = "north" if y > NORTH_BOTTOM else "south"
    for left, right, name in COLUMNS:
        if left <= x < right:
            return f"{row} {name}"
    return f"{row} vertical channel"


def unit(net):
    net = net.replace("\\", "")
    match = UNIT.match(net)
    if match:
        return match.group(1).replace(".u_bank/u_sram", " SRAM wrapper")
    if net.startswith("net"):
        return "top-level repair nets"
    return re.sub(r"\[\d+\]\S*$", "[*]", net)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    blocks = text.split("violation type:")[1:]
    if not blocks:
        sys.exit(f"marker_regions: no markers in {sys.argv[1]}")
    wanted = set(sys.argv[2:])
    overflow = collections.Counter()
    nets = collections.Counter()
    for number, block in enumerate(blocks, 1):
        value = re.search(r"overflow:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not value or not box:
            sys.exit(f"marker_regions: marker {number} has no overflow or box")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        name = region(x, y)
        overflow[name] += int(value.group(1))
        if name in wanted:
            sources = re.search(r"srcs: (.*)", block)
            for net in (sources.group(1).split() if sources else []):
                nets[unit(net.replace("net:", "", 1))] += 1
    for name, value in overflow.most_common():
        print(f"{name:28s} {value:8d}")
    print(f"{'total':28s} {sum(overflow.values()):8d}")
    if wanted:
        print(f"\nnets in the markers of {', '.join(sorted(wanted))}:")
        for name, count in nets.most_common(20):
            print(f"{name:36s} {count:8d}")


if __name__ == "__main__":
    main()
