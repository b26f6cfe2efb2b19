"""Hold a streamed GDS to its DEF: top cell, instances, vias, pins and labels."""

import argparse
import collections
import re
import sys

import klayout.db as db

BOUNDARY = 235
PIN, DRAWING = 16, 20

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds_file", metavar="GDS")
parser.add_argument("--tech", required=True, help="the run-time .lyt that streamed it")
parser.add_argument("--lef", action="append", required=True, help="a LEF that defines vias, as given to the stream")
parser.add_argument("--top", required=True)
args = parser.parse_args()
problems = []

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
via_prefix, layer_map = config.via_cellname_prefix, config.layer_map


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return found[1] if found else ""


# DEF
text = open(args.def_file).read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
pins = re.findall(r"^    - (\S+) \+ NET", section(text, "PINS"), re.M)
cuts = {}
for name, layers in re.findall(r"^    - (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section(text, "VIAS"), re.M):
    cuts[name] = layers.split()[1]
for lef in args.lef:
    lef_text = open(lef).read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        cut_layers = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if re.fullmatch(r"mcon|via\d?", layer)]
        if cut_layers:
            cuts.setdefault(name, cut_layers[0])
wiring = section(text, "SPECIALNETS") + section(text, "NETS")
wanted = collections.Counter()
pattern = re.compile(r"(?<=\s)(" + "|".join(map(re.escape, sorted(cuts, key=len, reverse=True))) + r")(?: DO (\d+) BY (\d+))?(?=\s)")
for found in pattern.finditer(wiring):
    wanted[found[1]] += int(found[2] or 1) * int(found[3] or 1)

# GDS
layout = db.Layout()
layout.read(args.gds_file)
names = [cell.name for cell in layout.top_cells()]
if names != [args.top]:
    sys.exit(f"check_gds.py: top cells {names}, not {args.top}")
top = layout.cell(args.top)
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()

# Instances
cells = sum(count for name, count in placed.items() if not name.startswith(via_prefix))
if cells != components:
    problems.append(f"{cells} cell instances in {args.top}, {components} components in the DEF")
drawn = [index for index in layout.layer_indexes() if layout.get_info(index).layer != BOUNDARY]
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_ghost_cell() or all(cell.bbox(layer).empty() for layer in drawn):
        problems.append(f"{name} is placed and has no shapes")

# Vias
for via, count in sorted(wanted.items()):
    if placed[via_prefix + via] != count:
        problems.append(f"via {via}: {placed[via_prefix + via]} in the GDS, {count} in the DEF")
for cut in sorted({cuts[via] for via in wanted}):
    targets = [layer_map.mapping(index) for index in layer_map.logicals(db.LayerInfo(f"{cut}.drawing"))]
    index = layout.find_layer(targets[0]) if targets else None
    if index is None or top.bbox(index).empty():
        problems.append(f"cut layer {cut} ({targets[0] if targets else 'unmapped'}) has no shapes")

# Pins and labels
labels = collections.defaultdict(list)
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels[shape.text_string].append((layout.get_info(index).layer, shape.text_pos))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN and not top.shapes(index).is_empty():
        metal = layout.find_layer(info.layer, DRAWING)
        bare = db.Region(top.shapes(index)) - (db.Region(top.shapes(metal)) if metal is not None else db.Region())
        if not bare.is_empty():
            problems.append(f"{bare.count()} pin shapes on {info} have no datatype {DRAWING} under them")
for pin in pins:
    on_pin = [1 for number, point in labels.get(pin, [])
              if (index := layout.find_layer(number, PIN)) is not None
              and not top.begin_shapes_rec_touching(index, db.Box(point, point)).at_end()]
    if not on_pin:
        problems.append(f"the port {pin} has no label on its pin shape")

for problem in problems[:20]:
    print(f"check_gds.py: {problem}", file=sys.stderr)
if problems:
    sys.exit(f"check_gds.py: {args.gds_file} fails {len(problems)} checks")
print(f"check_gds.py: {args.gds_file}: {cells} cells, {sum(wanted.values())} vias on {len({cuts[via] for via in wanted})} cut layers, "
      f"{len(pins)} labelled ports, as in the DEF")
