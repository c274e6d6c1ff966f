import functools
import gzip
import re

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?")
UNITS = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}   # to nW
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}")
LEAKAGE_VALUE = re.compile(r"\bvalue\s*:\s*\"?([\d.eE+-]+)")
LEAKAGE_RAIL = re.compile(r"related_pg_pin\s*:\s*\"?(\w+)")
LEAKAGE_TOTAL = re.compile(r"cell_leakage_power\s*:\s*([\d.eE+-]+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


@functools.cache
def read(path):
    """Text of the library header and of each cell group in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    found = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        found[name] = text[start:end]
    header = text[:starts[0][0]] if starts else text
    return header, found


def cells(paths):
    """Text of each cell group in the given Liberty files, by cell name."""
    found = {}
    for path in paths:
        found.update(read(path)[1])
    if not found:
        raise SystemExit("no cell found in " + " ".join(paths))
    return found




# LEAKAGE
# ASAP7 gives only state-dependent groups, one per rail. The group without a condition is the
# library's own average and is taken where it exists, else the mean of the states.
def cell_leakage(name, text):
    total = LEAKAGE_TOTAL.search(text)
    if total:
        return float(total.group(1))
    rails = {}
    for group in LEAKAGE_GROUP.findall(text):
        value, rail = LEAKAGE_VALUE.search(group), LEAKAGE_RAIL.search(group)
        if value is None or rail is None:
            raise SystemExit(f"cell {name}: unparsed leakage_power group {group.split()!r}")
        rails.setdefault(rail.group(1), {"average": None, "states": []})
        if "when" in group:
            rails[rail.group(1)]["states"].append(float(value.group(1)))
        else:
            rails[rail.group(1)]["average"] = float(value.group(1))
    if not rails:
        raise SystemExit(f"cell {name}: no leakage in the Liberty")
    return sum(rail["average"] if rail["average"] is not None else sum(rail["states"]) / len(rail["states"])
               for rail in rails.values())


def leakage(paths):
    """Leakage of each cell in nW, each file scaled by its own leakage_power_unit."""
    found = {}
    for path in paths:
        header, texts = read(path)
        unit = UNIT.search(header)
        if unit is None or unit.group(2) not in UNITS:
            raise SystemExit(f"{path}: no leakage_power_unit that this script knows")
        scale = float(unit.group(1)) * UNITS[unit.group(2)]
        found.update({name: scale * cell_leakage(name, text) for name, text in texts.items()})
    if not found:
        raise SystemExit("no cell found in " + " ".join(paths))
    return found


# PINS
BRACE = re.compile(r"[{}]")


def top_level(text, start):
    """Attributes of the group that opens at text[start], with its nested groups left out."""
    depth, kept, last = 0, [], start + 1
    for match in BRACE.finditer(text, start):
        if match.group() == "{":
            if depth == 1:
                kept.append(text[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 1:
                last = match.end()
            elif depth == 0:
                kept.append(text[last:match.start()])
                return "".join(kept)
    raise SystemExit(f"unbalanced group at {text[max(start - 40, 0):start + 1]!r}")


def cell_pins(paths):
    """Signal pins of each cell as {pin: (direction, function)}, the function without blanks."""
    found = {}
    for name, text in cells(paths).items():
        pins = {}
        for match in PIN.finditer(text):
            body = top_level(text, match.end() - 1)
            direction, function = DIRECTION.search(body), FUNCTION.search(body)
            if direction is None:
                raise SystemExit(f"cell {name}: pin {match.group(1)} has no direction")
            pins[match.group(1)] = (direction.group(1), re.sub(r"\s+", "", function.group(1)) if function else None)
        found[name] = pins
    return found


# NETLISTS
def instances(path):
    """(master, instance) pairs of a flat Verilog netlist."""
    with open(path) as handle:
        found = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(handle.read()) if master not in KEYWORDS]
    if not found:
        raise SystemExit(f"{path}: no cell instance found")
    return found


# CELL NAMES
DRIVE = re.compile(r"^(\d*)(?:p(\d+))?([A-Za-z]*)$")


def split_drive(base):
    """Family stem and drive token of a master name that has lost its Vt suffix (BUFx12f gives BUFx, 12f)."""
    stem, cross, drive = base.rpartition("x")
    if not cross or not drive:
        raise SystemExit(f"cell {base} has no drive strength after an x")
    drive_order(drive)
    return stem + cross, drive


def drive_order(drive):
    """Sort key of a drive token: the number, then the plain cell ahead of its variants (12 before 12f)."""
    match = DRIVE.match(drive)
    if match is None or not (match.group(1) or match.group(2)):
        raise SystemExit(f"drive strength {drive} is not a number such as 2, p33, 5p33 or 12f")
    whole, fraction, variant = match.groups()
    return float(f"{whole or 0}.{fraction or 0}"), variant


def family_of(master, suffixes):
    """Family and drive token of a master (BUFx8_ASAP7_75t_R gives BUFx*_ASAP7_75t_R and 8)."""
    for suffix in sorted(suffixes, key=len, reverse=True):
        if master.endswith(suffix):
            stem, drive = split_drive(master[:-len(suffix)])
            return f"{stem}*{suffix}", drive
    raise SystemExit(f"cell {master} has no known Vt suffix")
