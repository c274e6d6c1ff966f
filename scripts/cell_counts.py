import collections
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

text = open(sys.argv[1]).read()
start = re.search(r"^\{", text, re.M)
if start is None:
    sys.exit(f"{sys.argv[1]}: no statistics found")
stat = json.loads(text[start.start():])
modules = stat["modules"]
top = os.environ["TOP"]
left_out = os.environ["BUFFER_CELLS"].split() + os.environ["TIE_CELLS"].split()
flops = {pair.split(":")[0] for pair in os.environ["SCAN_PAIRS"].split()}
cell_area = liberty.cell_areas(os.environ["SYNTH_LIBS"].split())


def unit_of(module):
    """Top-level instance that a module of the hierarchical pass belongs to, and whether it is that instance."""
    if "$" not in module:
        return "(top level)", module, True
    name, path = module.lstrip("\\").split("$", 1)
    parts = path.split(".")
    if len(parts) < 2:
        return "(top level)", name, True
    return parts[1], name, len(parts) == 2


# CELLS OF EACH UNIT
cells = collections.Counter()
flop_count = collections.Counter()
area = collections.Counter()
skipped = collections.Counter()
kind = {}
for module, data in modules.items():
    unit, name, own = unit_of(module)
    if own:
        kind[unit] = name if unit != "(top level)" else top
    for cell, count in dict(data["num_cells_by_type"]).items():
        if "\\" + cell in modules or cell in modules:
            continue
        if cell not in cell_area:
            sys.exit(f"{module}: cell {cell} is not in the synthesis libraries")
        area[unit] += count * cell_area[cell]
        if any(fnmatch.fnmatch(cell, pattern) for pattern in left_out):
            skipped[cell] += count
            continue
        cells[unit] += count
        if cell in flops:
            flop_count[unit] += count

# TABLE
print(f"{'unit':<24} {'module':<24} {'cells':>8} {'flops':>7} {'area_um2':>12}")
for unit in sorted(cells, key=lambda name: (name == "(top level)", name)):
    print(f"{unit:<24} {kind[unit]:<24} {cells[unit]:>8} {flop_count[unit]:>7} {area[unit]:>12.1f}")
print(f"{'total':<24} {'':<24} {sum(cells.values()):>8} {sum(flop_count.values()):>7} {sum(area.values()):>12.1f}")
print(f"left out of the cell counts, counted in the area: {sum(skipped.values())} buffers and ties")
