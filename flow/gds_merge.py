import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# the technology file names its LEFs relative to the DEF's folder, which
# would drop every via of a DEF written elsewhere, so they are given here
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# cells come from their GDS, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]

layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_merge: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# layout check
allowed = re.compile(args.allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed.search(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

# the DRC deck reads metal on datatype 0 alone, and the top's own pins
# come out of the DEF on the pin datatype, so they are copied down
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != args.pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    shapes = top.shapes(source)
    top.shapes(target).insert(shapes)
    copied += shapes.size()

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(args.out, writer)
print(f"gds_merge: {top.name}, {len(list(top.each_child_cell()))} cells, {copied} pin shapes copied, written to {args.out}")
