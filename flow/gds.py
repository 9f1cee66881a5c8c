import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--technology", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
allow_empty = re.compile(arguments.allow_empty)

# READ THE DEF
# The layer map and the reader options come from the platform's technology file. The LEF files are given
# with full paths, because the technology file counts its own from the DEF's folder.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False

# Each standard cell is taken from the cell library's GDS, not from its LEF abstract.
cell_layouts = []
for path in arguments.cell_gds:
    library = db.Layout()
    library.read(path)
    cell_layouts.append(library)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
if top is None or top.name != arguments.top:
    sys.exit(f"gds: expected the top cell {arguments.top}, read {top.name if top else 'none'}")

# EMPTY CELLS
# A placed cell with no shapes has no layout in the libraries. Only the macros that ship without a GDS may.
empty = []
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        (empty if allow_empty.match(cell.name) else missing).append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
for name in sorted(empty):
    print(f"gds: {name} has no layout and stays empty, as allowed")

# WRITE
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(arguments.out, save)
print(f"gds: {arguments.out}, top {top.name}, {len(list(top.each_inst()))} instances")
