import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import interface

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
lef_path = sys.argv[1]
top = os.environ.get("TOP")
layer_of_edge = {}
for setting, edges in (("PIN_LAYER_HORIZONTAL", ("west", "east")), ("PIN_LAYER_VERTICAL", ("south", "north"))):
    if not os.environ.get(setting):
        sys.exit(f"setting {setting} is not in the environment: run the check through make")
    layer_of_edge.update({edge: os.environ[setting] for edge in edges})
if not top:
    sys.exit("setting TOP is not in the environment: run the check through make")

# MACRO OF THE BLOCK
text = re.sub(r"#.*", "", open(lef_path).read())
macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
if macro is None:
    sys.exit(f"{lef_path}: no MACRO {top}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
if size is None:
    sys.exit(f"{lef_path}: MACRO {top} has no SIZE")
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    sys.exit(f"{lef_path}: ORIGIN {origin.group(1)} {origin.group(2)} is not at zero")
width, height = float(size.group(1)), float(size.group(2))

# PINS
pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    name, block = match.group(1).replace("\\", ""), match.group(2)
    use = re.search(r"^\s*USE\s+(\w+)\s*;", block, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", block, re.M)
    shapes, layer = [], None
    for statement in re.finditer(r"^\s*(LAYER|RECT|POLYGON)\b([^;]*);", block, re.M):
        keyword, words = statement.group(1), statement.group(2).split()
        if keyword == "LAYER":
            layer = words[0]
            continue
        if words[:1] == ["MASK"]:
            words = words[2:]
        try:
            numbers = [float(word) for word in words]
        except ValueError:
            sys.exit(f"{lef_path}: unparsed shape of pin {name}: {statement.group(0).strip()}")
        if len(numbers) < 4 or len(numbers) % 2:
            sys.exit(f"{lef_path}: unparsed shape of pin {name}: {statement.group(0).strip()}")
        xs, ys = numbers[0::2], numbers[1::2]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
if not pins:
    sys.exit(f"{lef_path}: MACRO {top} has no signal pin")


def edges_of(shape):
    _, x_min, y_min, x_max, y_max = shape
    touching = {"west": abs(x_min) < 1e-6, "east": abs(x_max - width) < 1e-6,
                "south": abs(y_min) < 1e-6, "north": abs(y_max - height) < 1e-6}
    return {edge for edge, hit in touching.items() if hit}


# PINS AGAINST THE INTERFACE TABLE
misses = []
expected = set()
for port in interface.ports():
    for name in interface.bits(port):
        expected.add(name)
        pin = pins.get(name)
        if pin is None:
            misses.append(f"{name} is missing from the LEF")
            continue
        if pin["direction"] != DIRECTIONS.get(port["direction"]):
            misses.append(f"{name} is {pin['direction']} instead of {DIRECTIONS.get(port['direction'], port['direction'])}")
        if not pin["shapes"]:
            misses.append(f"{name} has no shape")
            continue
        edges = set().union(*(edges_of(shape) for shape in pin["shapes"]))
        if edges != {port["edge"]}:
            misses.append(f"{name} is on {sorted(edges) or 'no edge'} instead of {port['edge']}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {layer_of_edge[port["edge"]]}:
            misses.append(f"{name} is on {sorted(layers)} instead of {layer_of_edge[port['edge']]}")
extra = sorted(set(pins) - expected)
misses += [f"{name} is in the LEF but not in the interface table" for name in extra]

for text in misses:
    print("FAIL " + text)
print(f"{len(expected)} pins of the interface table against {len(pins)} signal pins of {lef_path}: {len(misses)} faults")
sys.exit(1 if misses else 0)
