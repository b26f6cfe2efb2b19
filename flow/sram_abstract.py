#!/usr/bin/env python3
# Run-time copy of the SRAM abstract for the flow
import re
import sys

# Depth from a pin edge below which the GDS holds only the pins' own wires
EDGE_BAND = 2.0

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def fail(message):
    sys.exit("sram_abstract: " + message)


def layer_rects(body):
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b|$)", body, re.S):
        for values in RECT.findall(rects):
            yield layer, tuple(map(float, values))


def main(kit_lef, out_lef):
    text = open(kit_lef).read()

    # Gate area on every input, so that antenna checks see the macro's gates
    text, inputs = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2   ANTENNAGATEAREA 0.06 ;", text)
    if inputs == 0:
        fail("no input pins")

    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        fail("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Signal pins that end at the outline: met4 on the south and north
    # edges, met3 on the west and east edges
    carried = {"met3": [], "met4": []}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for layer, (x0, y0, x1, y1) in layer_rects(body):
            if layer == "met4" and y0 == 0.0:
                carried[layer].append((x0, y1, x1, EDGE_BAND))
            elif layer == "met4" and y1 == height:
                carried[layer].append((x0, height - EDGE_BAND, x1, y0))
            elif layer == "met3" and x0 == 0.0:
                carried[layer].append((x1, y0, EDGE_BAND, y1))
            elif layer == "met3" and x1 == width:
                carried[layer].append((width - EDGE_BAND, y0, x0, y1))
    if not carried["met4"]:
        fail("no met4 pins on the south or north edge")

    found = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\b", text, re.S)
    if not found:
        fail("no OBS section")
    indent = found.group(1)

    # The kit's met4 obstruction starts 0.62 um inside the pin edges, and
    # merged with the array's it reads as metal over 3 um wide, which asks
    # for 0.40 um of spacing. In the GDS only the pins' wires lie within
    # EDGE_BAND of those edges, so the obstruction is cut back to EDGE_BAND
    # and each pin's wire is obstructed on from the pin to there. The
    # obstructed wires also close the kit's 0.6 um gaps between the pins
    # and the obstruction on met3 and met4.
    layers = []
    cut = 0
    for layer, box in layer_rects(found.group(2)):
        if not layers or layers[-1][0] != layer:
            layers.append((layer, []))
        x0, y0, x1, y1 = box
        if layer == "met4":
            new_y0, new_y1 = max(y0, EDGE_BAND), min(y1, height - EDGE_BAND)
            if (new_y0, new_y1) != (y0, y1):
                cut += 1
            if new_y1 <= new_y0:
                continue
            box = (x0, new_y0, x1, new_y1)
        layers[-1][1].append(box)
    if cut == 0:
        fail("no met4 obstruction within %.2f um of a pin edge" % EDGE_BAND)
    for layer, boxes in layers:
        boxes.extend(carried.pop(layer, []))
    if carried.get("met3") or carried.get("met4"):
        fail("the OBS section has no %s" % " or ".join(layer for layer in carried if carried[layer]))

    lines = [indent + "OBS"]
    for layer, boxes in layers:
        lines.append("%s   LAYER %s ;" % (indent, layer))
        for box in boxes:
            lines.append("%s      RECT %s ;" % (indent, " ".join("%.3f" % value for value in box)))
    lines.append(indent + "END")
    text = text[:found.start()] + "\n" + "\n".join(lines) + text[found.end():]
    open(out_lef, "w").write(text)
    print("sram_abstract: %d inputs, %d met4 obstructions cut back to %.2f um" % (inputs, cut, EDGE_BAND))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
