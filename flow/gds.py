# Final DEF streamed to GDS with the kit's cell layouts
# Usage: python3 flow/gds.py DEF GDS
import os
import re
import sys

import klayout.db as db

source, target = sys.argv[1:3]
design = os.environ["DESIGN"]
lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split()]]
cell_gds = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
black_boxes = set(os.environ["MACRO_MASTERS"].split())

# technology and LEF views
# The .lyt names the technology LEF relative to the DEF's folder, where it is
# not found, and the GDS then loses its vias with only a warning. Every LEF is
# given here by its absolute path.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

sizes = {}
for path in lefs:
    with open(path) as lef:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", lef.read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            sizes[name] = (float(size[1]), float(size[2]))
masters = set(sizes)

layout = db.Layout()
layout.read(source, options)
print(f"{source}: {layout.cells()} cells, dbu {layout.dbu}")

# cells from the kit's GDS
# The kit has no layout of the SRAM and register-file macros, so they are
# drawn as their LEF outline on the boundary layer and stand as black boxes.
boundary = layout.layer(100, 0)
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
    if cell.name in black_boxes:
        cell.shapes(boundary).insert(db.DBox(0, 0, *sizes[cell.name]))

for path in cell_gds:
    layout.read(path)
    print(f"read {path}")

# design's own cell tree only
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

missing = sorted(cell.name for cell in final.each_cell()
                 if cell.name in masters and cell.name not in black_boxes and cell.is_empty())
orphans = sorted(cell.name for cell in final.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0)
used_boxes = sorted(cell.name for cell in final.each_cell() if cell.name in black_boxes)
if used_boxes:
    print(f"black boxes, outline only: {' '.join(used_boxes)}")
for name in missing:
    print(f"error: {name} has no layout in the cell GDS files")
for name in orphans:
    print(f"error: orphan cell {name}")
if missing or orphans:
    sys.exit(1)

final.write(target)
print(f"{target}: {final.cells()} cells, {os.path.getsize(target) / 1e6:.1f} MB")
