import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import interface

EDGE_SPAN = 0.8     # share of the west and east edges that the buses spread over
SOUTH_PITCH = 8     # tracks between neighbouring south pins


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last)]


# Branch 0 above branch 1 on the west and lane 0 at the top on the east, each with the handshake between its halves.
# The south edge runs west to east with the clock in the middle.
ORDER = {
    "west": bus("s_axis_tdata", 0, 20) + ["s_axis_tvalid", "s_axis_tready", "s_axis_tuser", "s_axis_tlast"] + bus("s_axis_tdata", 20, 40),
    "east": bus("m_axis_tdata", 0, 18) + ["m_axis_tvalid", "m_axis_tready", "m_axis_tuser", "m_axis_tlast"] + bus("m_axis_tdata", 18, 36),
    "south": bus("scan_in", 0, 8) + ["scan_en", "clk", "rst_n"] + bus("scan_out", 0, 8),
}

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
layers = block.getDb().getTech()
die = block.getDieArea()

# ORDER AGAINST THE INTERFACE PAGE
for edge, names in ORDER.items():
    expected = [bit for port in interface.ports() if port["edge"] == edge for bit in interface.bits(port)]
    if sorted(names) != sorted(expected):
        sys.exit(f"pin order for the {edge} edge does not match the interface page")
    for name in names:
        if block.findBTerm(name) is None:
            sys.exit(f"port {name} of the interface page is missing from the netlist")


def snap(value, grid, used):
    """The free track nearest to value."""
    for candidate in sorted(grid, key=lambda track: abs(track - value)):
        if candidate not in used:
            used.add(candidate)
            return candidate
    sys.exit("no free track left for a pin")


def pin_length(layer):
    width = layer.getWidth()
    area = layer.getArea() * block.getDbUnitsPerMicron() ** 2
    length = max(4 * width, math.ceil(area / width))
    return length + length % 2


def place(name, layer, x_low, y_low, x_high, y_high):
    bterm = block.findBTerm(name)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x_low, y_low, x_high, y_high)
    pin.setPlacementStatus("FIRM")


# WEST AND EAST
layer = layers.findLayer(os.environ["PIN_LAYER_HORIZONTAL"])
grid = block.findTrackGrid(layer).getGridY()
half_width = layer.getWidth() // 2
length = pin_length(layer)
for edge in ("west", "east"):
    names = ORDER[edge]
    used = set()
    top = die.yMax() - (1 - EDGE_SPAN) / 2 * die.dy()
    step = EDGE_SPAN * die.dy() / (len(names) - 1)
    for index, name in enumerate(names):
        y = snap(top - index * step, grid, used)
        if edge == "west":
            place(name, layer, die.xMin(), y - half_width, die.xMin() + length, y + half_width)
        else:
            place(name, layer, die.xMax() - length, y - half_width, die.xMax(), y + half_width)

# SOUTH
layer = layers.findLayer(os.environ["PIN_LAYER_VERTICAL"])
grid = sorted(block.findTrackGrid(layer).getGridX())
half_width = layer.getWidth() // 2
length = pin_length(layer)
names = ORDER["south"]
middle = min(range(len(grid)), key=lambda index: abs(grid[index] - (die.xMin() + die.xMax()) / 2))
clock = names.index("clk")
for index, name in enumerate(names):
    x = grid[middle + (index - clock) * SOUTH_PITCH]
    place(name, layer, x - half_width, die.yMin(), x + half_width, die.yMin() + length)

design.writeDb(os.environ["OUTPUT"])
