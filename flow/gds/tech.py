"""Write the run-time KLayout technology that streams the block's DEF."""

import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--stock", required=True, help="the platform's .lyt")
parser.add_argument("--lef", action="append", required=True, help="a LEF to read with the DEF, technology first")
parser.add_argument("--out", required=True, help="the run-time .lyt")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.stock)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths
# The stock file names merged.lef relative to the DEF's folder. Streamed from
# anywhere else, the reader finds no LEF, makes empty cells of the masters and
# drops the LEF's vias, with warnings only. The copy names each LEF by its
# absolute path.
lefs = [pathlib.Path(lef).resolve() for lef in args.lef]
missing = [str(lef) for lef in lefs if not lef.is_file()]
if missing:
    sys.exit(f"tech.py: no such LEF: {', '.join(missing)}")
config.lef_files = [str(lef) for lef in lefs]

# Fill layers
# The stock map has no entry for the DEF's fill shapes, and the reader would
# put them on unrelated layers (met1 fill on 5/28). They go to datatype 28 of
# their own metal.
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
fills = "\n".join(f"{metal}.FILL : {number}/28" for metal, number in metals.items())
config.layer_map = db.LayerMap.from_string(config.layer_map.to_string() + "\n" + fills)

# Not mask data
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

options.lefdef_config = config
technology.load_layout_options = options
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
technology.save(args.out)
print(f"tech.py: wrote {args.out} with {len(lefs)} LEF files")
