import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="fakeram")
args = parser.parse_args()

# LAYOUT FROM DEF
# The technology gives the layer map. The LEF files are named here in full, since the paths
# in the technology file count from the DEF's folder, and a missing LEF loses its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell below the top keeps its instances and takes its shapes from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(gds)

# Cells of the kit that the design does not use come in as extra top cells.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
empty = [name for name in missing if not name.startswith(args.allow_empty)]
if empty:
    print(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

# The writer stamps the date into the library and every cell, so it is left out to keep the
# GDS the same byte for byte from one run to the next.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds: {args.out}, {len(used)} cells under {top.name}, {len(missing)} macros without layout")
