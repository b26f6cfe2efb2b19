"""Stream the block's DEF to GDS, with the kit's layouts of its cells and macros."""

import argparse
import os
import sys
import time

import klayout.db as db

BOUNDARY = 235

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds_file", metavar="GDS", help="the layout to write")
parser.add_argument("--tech", required=True, help="the run-time .lyt")
parser.add_argument("--gds", action="append", required=True, help="a GDS library of cells or macros")
parser.add_argument("--top", required=True, help="name of the top cell")
args = parser.parse_args()
start = time.time()

# Run-time technology
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
via_prefix = config.via_cellname_prefix

# The reader takes a LEF that it cannot find for an empty one and goes on with
# a warning. Cells then stand at the wrong places and the LEF's vias are lost.
unread = [lef for lef in config.lef_files if not (os.path.isabs(lef) and os.path.isfile(lef))]
if unread or not config.lef_files:
    sys.exit(f"stream.py: {args.tech} must name each LEF by an absolute path to a file, not {unread or 'none'}")

# DEF with the LEF abstracts
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream.py: {args.def_file} gives {len(tops)} top cells, not one")
top = tops[0]
if top.name != args.top and layout.has_cell(args.top):
    sys.exit(f"stream.py: a cell below the top is already named {args.top}")
top.name = args.top

# Cell and macro layouts
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"stream.py: {path} has a database unit of {library.dbu} um, the DEF {layout.dbu} um")
    libraries.append(library)

# Each master's LEF abstract is replaced by its layout. The LEF pins and
# obstructions must go, or the cell would differ from the kit's own GDS.
masters = {instance.cell_index for instance in top.each_inst()}
missing, merged = [], 0
for index in masters:
    cell = layout.cell(index)
    if cell.name.startswith(via_prefix):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    cell.clear()
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    cell.ghost_cell = False
    merged += 1

# Pins as metal
# The DEF reader draws the block's pins on datatype 16 alone, and KLayout's
# DRC deck reads metal from datatype 20 only.
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 16]
for index in pin_layers:
    info = layout.get_info(index)
    if not top.shapes(index).is_empty():
        top.shapes(layout.layer(info.layer, 20)).insert(db.Region(top.shapes(index)))

# Empty or missing cells
drawn = [index for index in layout.layer_indexes() if layout.get_info(index).layer != BOUNDARY]


def is_empty(cell):
    return all(cell.bbox(layer).empty() for layer in drawn)


problems = {name: "no library has a layout of it" for name in missing}
for index in masters | set(top.called_cells()):
    cell = layout.cell(index)
    if cell.name in problems:
        continue
    if cell.is_ghost_cell():
        problems[cell.name] = "a ghost cell, with no layout"
    elif index in masters and is_empty(cell):
        problems[cell.name] = "placed, and has no shapes"
for index in layout.layer_indexes():
    if layout.get_info(index).layer < 0:
        problems[str(layout.get_info(index))] = "a layer with no GDS number"
if problems:
    for name in sorted(problems)[:20]:
        print(f"stream.py: {name}: {problems[name]}", file=sys.stderr)
    sys.exit(f"stream.py: {len(problems)} cells or layers are empty or missing, no GDS written")

# GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
top.write(args.gds_file, save)
print(f"stream.py: wrote {args.gds_file}, top {top.name}, {len(masters)} masters ({merged} from the libraries), "
      f"{top.child_instances()} instances, {time.time() - start:.0f} s")
