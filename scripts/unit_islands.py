import sys
from collections import defaultdict

import odb

TILE_UM = 40.0
MIN_SHARE = 0.05

database, = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tile = TILE_UM * dbu

# CELLS BY UNIT AND TILE
tiles = defaultdict(lambda: defaultdict(int))
for inst in block.getInsts():
    if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced():
        continue
    name = inst.getName()
    if "." not in name:
        continue
    x, y = inst.getLocation()
    tiles[name.split(".")[0]][(int(x // tile), int(y // tile))] += 1

# ISLANDS: TILES JOINED BY EDGES OR CORNERS
print(f"{'unit':<16} {'cells':>7} {'islands':>7}  share of each island (at least {MIN_SHARE:.0%}), centre in um")
for unit in sorted(tiles, key=lambda unit: -sum(tiles[unit].values())):
    counts = tiles[unit]
    total = sum(counts.values())
    seen, islands = set(), []
    for start in counts:
        if start in seen:
            continue
        stack, members = [start], []
        seen.add(start)
        while stack:
            cx, cy = stack.pop()
            members.append((cx, cy))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (cx + dx, cy + dy)
                    if near in counts and near not in seen:
                        seen.add(near)
                        stack.append(near)
        cells = sum(counts[member] for member in members)
        centre_x = sum((mx + 0.5) * counts[(mx, my)] for mx, my in members) / cells * TILE_UM
        centre_y = sum((my + 0.5) * counts[(mx, my)] for mx, my in members) / cells * TILE_UM
        islands.append((cells, centre_x, centre_y))
    large = sorted((island for island in islands if island[0] >= MIN_SHARE * total), reverse=True)
    described = ", ".join(f"{cells / total:.0%} at ({x:.0f}, {y:.0f})" for cells, x, y in large)
    print(f"{unit:<16} {total:>7} {len(large):>7}  {described}")
