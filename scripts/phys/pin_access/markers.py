#!/usr/bin/env python3
# Router markers of the pin-access case by macro edge, layer and type
import collections
import re
import sys

WEST, EAST = 290.0, 706.54

counts = collections.Counter()
text = open(sys.argv[1]).read()
for entry in text.split("violation type:")[1:]:
    kind = entry.split("\n")[0].strip()
    layer = re.search(r"on Layer (\S+)", entry)
    box = re.search(r"bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+), [\d.]+\)", entry)
    if not layer or not box:
        sys.exit("markers: unreadable entry: " + entry.strip()[:80])
    left, right = float(box.group(1)), float(box.group(2))
    edge = "west" if min(abs(left - WEST), abs(right - WEST)) < 3 else \
        "east" if min(abs(left - EAST), abs(right - EAST)) < 3 else "elsewhere"
    counts[(edge, layer.group(1), kind)] += 1
for key, count in sorted(counts.items()):
    print("%5d  %s" % (count, "  ".join(key)))
print("%5d  markers" % sum(counts.values()))
