import os
import re
import sys

import pya

env = os.environ
design = env["TOP_DESIGN"]
block = env["TOP_GDS_BLOCK"]

# the routed DEF on the platform's layer map, with the LEFs it was made from
tech = pya.Technology()
tech.load(env["TOP_GDS_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = env["TOP_GDS_LEFS"].split()
layout = pya.Layout()
layout.read(env["TOP_GDS_DEF"], options)
top = layout.cell(design)

# cells of the LEF macros are emptied to take their layouts from the GDS files. The via cells that
# the DEF reader made are renamed, so that the lane's own via cells of the same names stay apart
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        cell.name = f"{design}_{cell.name}"
    else:
        cell.clear()

for name in env["TOP_GDS_CELLS"].split():
    print(f"cells from {name}")
    layout.read(name)

# the lane's cell is filled from its own GDS, whose standard cells are those already read
lane = layout.cell(block)
lane.ghost_cell = True
lane_options = pya.LoadLayoutOptions()
lane_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
print(f"{block} from {env['TOP_GDS_BLOCK_GDS']}")
layout.read(env["TOP_GDS_BLOCK_GDS"], lane_options)

# only the cells under the top go out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(env["TOP_GDS_ALLOW_EMPTY"])
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} (allowed)")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
print(f"{merged.cells()} cells, {errors} errors")
if errors:
    sys.exit(1)
merged.write(env["TOP_GDS_OUT"])
