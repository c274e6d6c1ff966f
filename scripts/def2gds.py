import os
import sys

import pya

# TECHNOLOGY
# The kit's layer map is used as it lies, and the LEFs are given by full path because the
# technology file names them relative to a flow folder.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
if os.environ.get("MAP"):
    options.lefdef_config.map_file = os.environ["MAP"]

# ROUTED BLOCK FROM DEF
routed = pya.Layout()
routed.read(os.environ["DEF"], options)
top_name = os.environ["TOP"]
top_index = routed.cell(top_name).cell_index()
for cell in routed.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for gds in os.environ["GDS"].split():
    routed.read(gds)

final = pya.Layout()
final.dbu = routed.dbu
final.create_cell(top_name).copy_tree(routed.cell(top_name))

# A cell without layout or a cell that nothing places means a wrong LEF or GDS list.
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

final.write(os.environ["OUTPUT"])
print(f"wrote {os.environ['OUTPUT']}: {final.cells()} cells")
