import gzip
import re

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
FLOP = re.compile(r"^\s*ff\s*\(", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)", re.M)


def cells(paths):
    """Text of each cell group in the given Liberty files, by cell name."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            found[name] = text[start:end]
    if not found:
        raise SystemExit("no cell found in " + " ".join(paths))
    return found


def flop_cells(paths):
    """Names of the cells that hold an ff group."""
    names = {name for name, text in cells(paths).items() if FLOP.search(text)}
    if not names:
        raise SystemExit("no flip-flop found in " + " ".join(paths))
    return names


def cell_areas(paths):
    """Area of each cell in um2."""
    areas = {}
    for name, text in cells(paths).items():
        match = AREA.search(text)
        if match is None:
            raise SystemExit(f"cell {name} has no area")
        areas[name] = float(match.group(1))
    return areas
