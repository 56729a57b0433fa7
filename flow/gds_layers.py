import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Lists the GDS layers on which two layouts of one block differ.")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology, for the layer names")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"gds layers: FAILED, {message}")
    sys.exit(1)


# LAYER NAMES
# From the layer map of the technology's DEF reader
names = {}
text = open(args.tech).read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
if not names:
    fail(f"no layer map in {args.tech}")


# TOP CELL
# Cell instances are compared by name and place. Wiring is the top cell's own shapes and its
# via cells, flattened layer by layer.
def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    instances = []
    wiring = layout.create_cell(top.name + "_wiring")
    wiring.copy_shapes(top)
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith("VIA") or "_via" in child.name.lower():
            wiring.insert(instance.cell_inst)
        else:
            instances.append((child.name, str(instance.cell_inst)))
    return layout, wiring, sorted(instances)


before, before_wiring, before_cells = read(args.before)
after, after_wiring, after_cells = read(args.after)
if before.dbu != after.dbu:
    fail("the layouts have different database units")

keys = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = True

rows = []
changed = []
for key in sorted(keys):
    regions = []
    for layout, cell in ((before, before_wiring), (after, after_wiring)):
        index = layout.find_layer(db.LayerInfo(*key))
        region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    name = names.get(key, "")
    area = difference.area() * before.dbu * before.dbu
    rows.append(f"{key[0]}/{key[1]} {name or '-'} {'changed' if not difference.is_empty() else 'same'} "
                f"{difference.count()} polygons {area:.4f} um2")
    if not difference.is_empty():
        changed.append(name or f"{key[0]}/{key[1]}")

cells_same = before_cells == after_cells
with open(args.out, "w") as report:
    report.write(f"# {args.before} against {args.after}\n")
    report.write(f"cell instances: {len(before_cells)} and {len(after_cells)}, "
                 f"{'the same names and places' if cells_same else 'DIFFERENT'}\n")
    for row in rows:
        report.write(row + "\n")
    report.write(f"layers changed: {' '.join(changed) if changed else 'none'}\n")
print(f"gds layers: {len(changed)} of {len(rows)} layers differ in wiring ({' '.join(changed) or 'none'}), "
      f"cell instances {'the same' if cells_same else 'DIFFERENT'}")
if not cells_same:
    sys.exit(1)
