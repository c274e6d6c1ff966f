import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

from bank_loads import bank_of

MIN_FLOPS = 8
MAX_LOAD = 0.5
TILE_UM = 40.0
MIN_SHARE = 0.05
AGREEMENT = 0.02


def fail(message):
    sys.exit(f"bank_power: {message}")


def read_table(path, columns, numbers=(), comment=False):
    """Rows of a TSV file as dicts, with the named columns parsed as floats."""
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as handle:
        lines = (line for line in handle if not (comment and line.startswith("#")))
        reader = csv.reader(lines, delimiter="\t")
        header = next(reader, None)
        if header is None or not set(columns) <= set(header):
            fail(f"{path}: header lacks {sorted(set(columns) - set(header or []))}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            for column in numbers:
                if row[column] == "-":
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path}:{number}: {column} is {row[column]!r}")
                if not math.isfinite(row[column]):
                    fail(f"{path}:{number}: {column} is {row[column]}")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


# INPUTS
def read_inputs(arguments):
    data = arguments.data
    signoff = {row["instance"]: row for row in read_table(
        arguments.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
        ["internal_w", "switching_w", "leakage_w", "total_w"])}
    cells = {row["instance"]: row for row in read_table(
        data / "cells.tsv", ["instance", "cell", "kind", "x_um", "y_um", "internal_w", "switching_w"],
        ["x_um", "y_um", "internal_w", "switching_w"])}
    pins = read_table(data / "pins.tsv", ["instance", "pin", "direction", "net", "clock", "density", "net_cap_f"],
                      ["density", "net_cap_f"])
    loads = {row["bank"]: row for row in read_table(
        arguments.loads, ["bank", "cycles", "payload_cycles", "loads", "payload_loads"],
        ["cycles", "payload_cycles", "loads", "payload_loads"], comment=True)}

    missing = set(signoff) ^ set(cells)
    if missing:
        fail(f"{len(missing)} instances are in one of instances.tsv and cells.tsv only, such as {sorted(missing)[0]}")
    for name, cell in cells.items():
        if cell["cell"] != signoff[name]["cell"]:
            fail(f"{name} is {cell['cell']} in the layout and {signoff[name]['cell']} in instances.tsv")
    registers = [name for name, cell in cells.items() if cell["kind"] == "register"]
    clock_internal = {name: cells[name]["internal_w"] for name in registers}

    # The power of the other cells, recomputed with the same inputs, must be the sign-off
    # power, or the liberty, the parasitics or the activity differ. The drivers of output
    # ports are left out because the port loads of the constraints are not set here.
    port_nets = {pin["net"] for pin in pins if pin["instance"] == "PORT" and pin["direction"] == "output"}
    port_drivers = {pin["instance"] for pin in pins if pin["net"] in port_nets and pin["direction"] == "output"}
    others = [name for name, cell in cells.items()
              if cell["kind"] not in ("register", "physical") and name not in port_drivers]
    ours = sum(cells[name]["internal_w"] + cells[name]["switching_w"] for name in others)
    theirs = sum(signoff[name]["internal_w"] + signoff[name]["switching_w"] for name in others)
    if abs(ours - theirs) > 1e-4 * theirs:
        fail(f"the dynamic power of cells other than registers is {ours:.6g} W here and {theirs:.6g} W in instances.tsv")
    banks = {bank_of(name) for name in registers}
    if banks != set(loads):
        fail(f"the load counts cover {len(loads)} banks and the layout has {len(banks)}")
    return signoff, cells, pins, clock_internal, loads


# CONNECTIVITY
class Netlist:
    def __init__(self, cells, pins):
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for pin in pins:
            if pin["instance"] != "PORT" and pin["instance"] not in cells:
                fail(f"pins.tsv names {pin['instance']}, which cells.tsv does not")
            if pin["direction"] == "output" and pin["instance"] != "PORT" or \
                    pin["direction"] == "input" and pin["instance"] == "PORT":
                self.drivers[pin["net"]].append(pin)
                if pin["instance"] != "PORT":
                    self.outputs[pin["instance"]].append(pin)
            elif pin["direction"] in ("input", "output"):
                self.sinks[pin["net"]].append(pin)
                if pin["instance"] != "PORT":
                    self.inputs[pin["instance"]].append(pin)
            else:
                fail(f"pins.tsv: {pin['instance']}/{pin['pin']} is {pin['direction']}")

    def loads(self, net):
        return [pin["instance"] for pin in self.sinks[net]]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            fail(f"net {net} has {len(found)} drivers")
        return found[0]["instance"]


def clock_tree(cells, netlist, signoff):
    """Clock cells above each register, and the power that each clock cell carries."""
    parent = {}
    path_of = {}
    stops = set()
    roots = set()
    for name, cell in cells.items():
        if cell["kind"] != "register":
            continue
        clocks = [pin for pin in netlist.inputs[name] if pin["clock"] == "1"]
        if len(clocks) != 1:
            fail(f"register {name} has {len(clocks)} clock pins")
        path = []
        net = clocks[0]["net"]
        while True:
            source = netlist.driver(net)
            if source == "PORT":
                roots.add(net)
                break
            if cells[source]["kind"] not in ("buffer", "inverter", "clock_gate"):
                stops.add(source)
                break
            path.append(source)
            if source in path_of:
                path.extend(path_of[source][1:])
                break
            feeds = [pin for pin in netlist.inputs[source]
                     if cells[source]["kind"] != "clock_gate" or pin["clock"] == "1"]
            if len(feeds) != 1:
                fail(f"clock cell {source} has {len(feeds)} clock inputs")
            net = feeds[0]["net"]
        for index, cell_name in enumerate(path):
            path_of.setdefault(cell_name, path[index:])
        parent[name] = path
    if stops:
        fail(f"the clocks of registers pass through logic, such as {sorted(stops)[0]}")

    # Cells hanging on a clock net with no register below them (the tree builder's dummy
    # loads) are charged to the cell driving that net.
    tree = set(path_of)
    clock_nets = {pin["net"] for name in tree for pin in netlist.outputs[name]}
    carried = {name: signoff[name]["total_w"] for name in tree}
    dummies = {}
    root = 0.0
    for net in clock_nets | {pin["net"] for name in tree for pin in netlist.inputs[name] if pin["clock"] == "1"}:
        for instance in netlist.loads(net):
            if instance == "PORT" or instance in tree or cells[instance]["kind"] == "register":
                continue
            if cells[instance]["kind"] not in ("buffer", "inverter"):
                fail(f"{instance} ({cells[instance]['cell']}) hangs on the clock net {net}")
            dummies[instance] = signoff[instance]["total_w"]
            source = netlist.driver(net)
            if source in tree:
                carried[source] += dummies[instance]
            else:
                root += dummies[instance]
    densities = {pin["density"] for net in roots for pin in netlist.sinks[net] if pin["instance"] != "PORT"}
    if len(roots) != 1 or len(densities) != 1:
        fail(f"the registers hang on {len(roots)} clock roots with {len(densities)} activities")
    return parent, carried, dummies, root, densities.pop()


def logic_cones(cells, netlist, clock_cells):
    """Banks feeding each logic cell, by forward propagation in topological order."""
    logic = {name for name, cell in cells.items()
             if cell["kind"] in ("logic", "buffer", "inverter") and name not in clock_cells}
    banks = sorted({bank_of(name) for name, cell in cells.items() if cell["kind"] == "register"})
    index = {bank: position for position, bank in enumerate(banks)}
    feeders = defaultdict(int)
    for name, cell in cells.items():
        if cell["kind"] == "register":
            for pin in netlist.outputs[name]:
                for sink in netlist.loads(pin["net"]):
                    if sink in logic:
                        feeders[sink] |= 1 << index[bank_of(name)]

    waiting = {name: 0 for name in logic}
    fanout = defaultdict(set)
    for name in logic:
        for pin in netlist.outputs[name]:
            for sink in netlist.loads(pin["net"]):
                if sink in logic:
                    fanout[name].add(sink)
    for name in logic:
        for sink in fanout[name]:
            waiting[sink] += 1
    ready = [name for name, count in waiting.items() if count == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        for sink in fanout[name]:
            feeders[sink] |= feeders[name]
            waiting[sink] -= 1
            if waiting[sink] == 0:
                ready.append(sink)
    if done != len(logic):
        fail(f"{len(logic) - done} logic cells sit on combinational loops")
    return {name: [banks[bit] for bit in range(len(banks)) if feeders[name] >> bit & 1] for name in logic}


# BANK TABLE
def bank_table(signoff, cells, netlist, clock_internal, loads):
    parent, carried, dummies, root, clock_density = clock_tree(cells, netlist, signoff)
    tree_cells = set(carried)

    below = defaultdict(lambda: defaultdict(int))
    for register, path in parent.items():
        for cell in path:
            below[cell][bank_of(register)] += 1
    tree = defaultdict(float)
    for cell, counts in below.items():
        total = sum(counts.values())
        for bank, count in counts.items():
            tree[bank] += carried[cell] * count / total
    registers = len(parent)
    for register in parent:
        tree[bank_of(register)] += root / registers

    cones = logic_cones(cells, netlist, tree_cells | set(dummies))
    logic = defaultdict(float)
    unattributed = 0.0
    for name, banks in cones.items():
        power = signoff[name]["internal_w"] + signoff[name]["switching_w"]
        if not banks:
            unattributed += power
        for bank in banks:
            logic[bank] += power / len(banks)

    rows = {}
    for register in parent:
        bank = bank_of(register)
        row = rows.setdefault(bank, dict(bank=bank, flops=0, clock=0.0, data=0.0, clocked=0.0))
        row["flops"] += 1
        row["clock"] += clock_internal[register]
        row["data"] += signoff[register]["internal_w"] - clock_internal[register] + signoff[register]["switching_w"]
        clock_pin = next(pin for pin in netlist.inputs[register] if pin["clock"] == "1")
        row["clocked"] += clock_pin["density"] / clock_density
        output = netlist.outputs[register][0]["density"] * 2 / clock_density
        row["bits_max"] = max(row.get("bits_max", 0.0), output)
        row["bits_sum"] = row.get("bits_sum", 0.0) + output
    for bank, row in rows.items():
        count = loads[bank]
        row["clocked"] /= row["flops"]
        row["tree"] = tree[bank]
        row["logic"] = logic[bank]
        row["load_payload"] = count["payload_loads"] / count["payload_cycles"]
        row["load_all"] = count["loads"] / count["cycles"]
        # The RTL run and the gate-level activity are one workload, so a bank must change at
        # least as often as its busiest flop and at most as often as all its flops together.
        if not row["bits_max"] * (1 - AGREEMENT) - 1e-3 <= row["load_all"] <= row["bits_sum"] * (1 + AGREEMENT) + 1e-3:
            fail(f"{bank} loads on {row['load_all']:.4f} of the cycles, and its flops toggle on "
                 f"{row['bits_max']:.4f} to {row['bits_sum']:.4f} in the sign-off activity")
        row["gated"] = row["flops"] >= MIN_FLOPS and row["load_payload"] < MAX_LOAD
        keep = 1.0 - row["load_payload"]
        row["saving_clock"] = (row["clock"] + row["tree"]) * keep if row["gated"] else 0.0
        row["saving_logic"] = row["logic"] * keep if row["gated"] else 0.0
        # The same clock saving, counting the cycles on which the bank's clock now runs
        clocked_cycles = row["clocked"] * count["cycles"]
        kept = min(1.0, count["loads"] / clocked_cycles) if clocked_cycles > 0 else 1.0
        row["saving_clocked"] = (row["clock"] + row["tree"]) * (1.0 - kept) if row["gated"] else 0.0
    summary = dict(tree=sum(carried.values()) + root, clock_cells=tree_cells | set(dummies), unattributed=unattributed)
    order = sorted(rows.values(), key=lambda row: (-row["saving_clock"], -row["clock"] - row["tree"], row["bank"]))
    return order, summary


# ISLANDS
def pin_switching(signoff, netlist, name):
    """The sign-off switching power of a cell, split over its outputs by activity and load."""
    outputs = netlist.outputs[name]
    if len(outputs) == 1:
        return {outputs[0]["net"]: signoff[name]["switching_w"]}
    weights = [pin["density"] * pin["net_cap_f"] for pin in outputs]
    total = sum(weights)
    power = signoff[name]["switching_w"]
    if total == 0:
        return {pin["net"]: power / len(outputs) for pin in outputs}
    return {pin["net"]: power * weight / total for pin, weight in zip(outputs, weights)}


def unit_of(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else None


def islands(cells):
    """Island of every unit cell: 40 um tiles joined at edges or corners, as unit_islands.py finds them."""
    tiles = defaultdict(lambda: defaultdict(int))
    for name, cell in cells.items():
        unit = unit_of(name)
        if unit and cell["kind"] != "physical":
            tiles[unit][(int(cell["x_um"] // TILE_UM), int(cell["y_um"] // TILE_UM))] += 1
    island_of_tile = {}
    shares = {}
    for unit, counts in tiles.items():
        total = sum(counts.values())
        seen = set()
        for start in sorted(counts):
            if start in seen:
                continue
            number = len([key for key in shares if key[0] == unit])
            stack, cells_in = [start], 0
            seen.add(start)
            while stack:
                tile = stack.pop()
                island_of_tile[unit, tile] = number
                cells_in += counts[tile]
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        near = (tile[0] + dx, tile[1] + dy)
                        if near in counts and near not in seen:
                            seen.add(near)
                            stack.append(near)
            shares[unit, number] = cells_in / total
    island = {}
    for name, cell in cells.items():
        unit = unit_of(name)
        if unit and cell["kind"] != "physical":
            island[name] = island_of_tile[unit, (int(cell["x_um"] // TILE_UM), int(cell["y_um"] // TILE_UM))]
    return island, shares


def island_table(signoff, cells, netlist, units, clock_cells):
    island, shares = islands(cells)
    # Buffers that placement and repair put on a net keep no unit in their name, so a net is
    # followed through them to the cells it joins, and their switching is added to it.
    repeater = {name for name, cell in cells.items()
                if cell["kind"] in ("buffer", "inverter") and unit_of(name) is None and name not in clock_cells}
    crossing = defaultdict(float)
    large = defaultdict(float)
    nets = defaultdict(int)
    for name, cell in cells.items():
        if cell["kind"] == "physical" or name in repeater or name in clock_cells or not netlist.outputs[name]:
            continue
        for net, power in pin_switching(signoff, netlist, name).items():
            ends = {name}
            stack = [net]
            while stack:
                for sink in netlist.loads(stack.pop()):
                    if sink in repeater:
                        power += sum(pin_switching(signoff, netlist, sink).values())
                        stack.extend(pin["net"] for pin in netlist.outputs[sink])
                    elif sink != "PORT":
                        ends.add(sink)
            for unit in units:
                joined = {island[end] for end in ends if unit_of(end) == unit}
                if len(joined) > 1:
                    nets[unit] += 1
                    crossing[unit] += power
                    if len({number for number in joined if shares[unit, number] >= MIN_SHARE}) > 1:
                        large[unit] += power
    rows = []
    for unit in units:
        members = [name for name in cells if unit_of(name) == unit and cells[name]["kind"] != "physical"]
        if not members:
            fail(f"no cell of {unit} in the layout")
        counts = sorted((share for (owner, _), share in shares.items() if owner == unit), reverse=True)
        rows.append(dict(unit=unit, cells=len(members), islands=len(counts),
                         large=[share for share in counts if share >= MIN_SHARE],
                         power=sum(signoff[name]["total_w"] for name in members),
                         nets=nets[unit], crossing=crossing[unit], crossing_large=large[unit]))
    return rows


# REPORTS
def microwatts(value):
    return f"{value * 1e6:.2f}"


def write_banks(path, header, rows, summary, signoff, loads, level):
    cycles = next(iter(loads.values()))
    total = sum(row["total_w"] for row in signoff.values())
    gated = [row for row in rows if row["gated"]]
    lines = [header, ""]
    lines.append(f"Level {level}: {len(rows)} register banks, {sum(row['flops'] for row in rows)} flops.")
    lines.append(f"Workload run: {cycles['cycles']:.0f} cycles, {cycles['payload_cycles']:.0f} of them payload "
                 f"(u_config.state == PAYLOAD), payload share {cycles['payload_cycles'] / cycles['cycles']:.3f}.")
    lines.append("")
    lines.append("TOTALS (mW)")
    totals = [
        ("total power, instances.tsv", total),
        ("clock tree: buffers, inverters, clock gates and dummy loads", summary["tree"]),
        ("flop clock pin internal power", sum(row["clock"] for row in rows)),
        ("flop data power: other internal and Q switching", sum(row["data"] for row in rows)),
        ("logic internal and switching, fed by banks", sum(row["logic"] for row in rows)),
        ("logic internal and switching, fed by no bank", summary["unattributed"]),
        (f"banks gated (>= {MIN_FLOPS} flops, payload load < {MAX_LOAD}): {len(gated)} of {len(rows)}, "
         f"{sum(row['flops'] for row in gated)} flops", None),
        ("  their flop clock power", sum(row["clock"] for row in gated)),
        ("  their clock tree share", sum(row["tree"] for row in gated)),
        ("  their logic power", sum(row["logic"] for row in gated)),
        ("predicted saving, clock: (flop clock + tree share) x (1 - payload load)",
         sum(row["saving_clock"] for row in gated)),
        ("  the same, from the cycles each bank is clocked now", sum(row["saving_clocked"] for row in gated)),
        ("upper estimate of logic saving: logic x (1 - payload load)", sum(row["saving_logic"] for row in gated)),
    ]
    for label, value in totals:
        lines.append(f"{label:<86} {'' if value is None else f'{value * 1e3:8.3f}'}")
    lines.append("")
    lines.append("A bank loads in a cycle when its value changes at the edge that ends it. The flop clock power is")
    lines.append("the internal power left with every other pin of the flops held still. The tree share divides each")
    lines.append("clock cell among the banks below it by flop count, and a dummy load goes with the cell driving it.")
    lines.append("A logic cell is divided evenly among the banks whose fanout cone holds it. The clock saving takes")
    lines.append("the whole tree share as saved and leaves out the new clock gates, and the logic saving is an upper")
    lines.append("estimate, because a bank's outputs already change on its load cycles only.")
    lines.append("")
    lines.append("Columns: load_pay and load_all are the load fractions over payload cycles and over all cycles,")
    lines.append("clocked is the fraction of cycles in which the flops' clock runs now, and save_clkd is save_clk")
    lines.append("counted against those cycles instead of the payload. save_logic_max is the upper estimate.")
    lines.append("")
    lines.append("BANKS (uW), by predicted clock saving")
    columns = ("bank", "flops", "load_pay", "load_all", "clocked", "flop_clk", "flop_data", "tree", "logic",
               "save_clk", "save_clkd", "save_logic_max")
    lines.append(f"{columns[0]:<42}" + "".join(f"{column:>15}" for column in columns[1:]))
    for row in rows:
        values = [str(row["flops"]), f"{row['load_payload']:.3f}", f"{row['load_all']:.3f}", f"{row['clocked']:.3f}",
                  microwatts(row["clock"]), microwatts(row["data"]), microwatts(row["tree"]), microwatts(row["logic"])]
        values += [microwatts(row[key]) if row["gated"] else "-" for key in ("saving_clock", "saving_clocked", "saving_logic")]
        lines.append(f"{row['bank']:<42}" + "".join(f"{value:>15}" for value in values))
    lines.append("")
    lines.append(f"The load fractions agree with the sign-off activity within {AGREEMENT:.0%}: for every bank, load_all lies between")
    lines.append("the toggle rate of its busiest flop and the sum over its flops.")
    path.write_text("\n".join(lines) + "\n")


def write_islands(path, header, rows, signoff, level):
    total = sum(row["total_w"] for row in signoff.values())
    lines = [header, ""]
    lines.append(f"Level {level}, total power {total * 1e3:.3f} mW.")
    lines.append("")
    lines.append(f"An island is a group of {TILE_UM:.0f} um tiles holding cells of one unit, joined at edges or corners. A net")
    lines.append("crosses when the cells it joins, followed through repeaters, lie in two or more islands of one unit.")
    lines.append("Its switching is the sign-off switching of its driver and repeaters. The unit power is that of the")
    lines.append("cells named in the unit, without repeaters and clock tree. The large columns count only nets that")
    lines.append(f"join two islands of at least {MIN_SHARE:.0%} of the unit's cells.")
    lines.append("")
    columns = ("unit", "cells", "islands", "large (>= 5%)", "unit mW", "nets", "cross mW", "of unit", "of total",
               "large mW", "of unit", "of total")
    lines.append(f"{columns[0]:<14}" + "".join(f"{column:>14}" for column in columns[1:4]) + "  "
                 + "".join(f"{column:>10}" for column in columns[4:]))
    for row in rows:
        shares = " ".join(f"{share:.0%}" for share in row["large"])
        values = [f"{row['power'] * 1e3:.3f}", str(row["nets"]), f"{row['crossing'] * 1e3:.3f}", f"{row['crossing'] / row['power']:.1%}",
                  f"{row['crossing'] / total:.2%}", f"{row['crossing_large'] * 1e3:.3f}",
                  f"{row['crossing_large'] / row['power']:.1%}", f"{row['crossing_large'] / total:.2%}"]
        lines.append(f"{row['unit']:<14}{row['cells']:>14}{row['islands']:>14}{shares:>14}  "
                     + "".join(f"{value:>10}" for value in values))
    for row in rows:
        if row["islands"] == 1:
            lines.append(f"{row['unit']} lies in one island, so no net of it crosses.")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("data", type=Path, help="folder written by bank_power.tcl")
    parser.add_argument("instances", type=Path, help="sign-off per-instance power, instances.tsv")
    parser.add_argument("loads", type=Path, help="load counts written by bank_loads.py")
    parser.add_argument("report", type=Path)
    parser.add_argument("--source", required=True, help="name of the build in the report's first line")
    parser.add_argument("--islands", type=Path, help="island report")
    parser.add_argument("--units", nargs="+", default=["u_derotator0", "u_derotator1", "u_lms", "u_config"])
    arguments = parser.parse_args()

    signoff, cells, pins, clock_internal, loads = read_inputs(arguments)
    netlist = Netlist(cells, pins)
    rows, summary = bank_table(signoff, cells, netlist, clock_internal, loads)
    inputs = (f"{arguments.source} ({arguments.level}: final layout, typical corner liberty and SPEF, sign-off "
              f"workload activity, sign-off instances.tsv) and the workload run of scripts/bank_loads.py")
    write_banks(arguments.report, f"Generated by scripts/bank_power.tcl and scripts/bank_power.py from {inputs}.",
                rows, summary, signoff, loads, arguments.level)
    if arguments.islands:
        rows = island_table(signoff, cells, netlist, arguments.units, summary["clock_cells"])
        write_islands(arguments.islands, f"Generated by scripts/bank_power.tcl and scripts/bank_power.py from {inputs}.",
                      rows, signoff, arguments.level)


if __name__ == "__main__":
    main()
