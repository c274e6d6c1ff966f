import os
import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points
import interface
import liberty

OUTLINE_RATIO = 1.2          # die width to height
OUTLINE_TOLERANCE = 0.01
CHAINS = 8
RAILS = {"mrc_asap7": {"M1", "M2"}, "mrc_ihp": {"Metal1"}}
STRAPS = {"mrc_asap7": {"M8", "M9"}, "mrc_ihp": {"Metal5", "TopMetal1"}}

level, database = sys.argv[1], sys.argv[2]
root = pathlib.Path(__file__).resolve().parent.parent
limits = tomllib.loads((root / "signoff" / f"{level}.limits.toml").read_text())
misses = []


def verdict(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        misses.append(text)


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is not in the environment: run the check through make")
    return os.environ[name]


tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
layers = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# OUTLINE
ratio = die.dx() / die.dy()
verdict(abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE,
        f"outline {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {ratio:.4f} (target {OUTLINE_RATIO} within {OUTLINE_TOLERANCE:.0%})")

# UTILIZATION
insts = list(block.getInsts())
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
verdict(not unplaced, f"{len(insts)} cells, {len(unplaced)} unplaced" + (f" (first {unplaced[0]})" if unplaced else ""))
# Fill and decap cells are left out of the utilization.
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                if inst.getMaster().getType() != "CORE_SPACER")
utilization = 100.0 * cell_area / core.area()
low, high = (float(bound) for bound in setting("CHECK_UTILIZATION").split())
verdict(low <= utilization <= high, f"utilization {utilization:.1f}% (window {low:g} to {high:g}%)")

# PINS
wrong = []
pins = 0
by_edge = {"west": 0, "east": 0, "south": 0, "north": 0}
for port in interface.ports():
    for name in interface.bits(port):
        pins += 1
        bterm = block.findBTerm(name)
        boxes = [box for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} is missing or unplaced")
            continue
        box = boxes[0]
        edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        touching = [edge for edge, hit in edges.items() if hit]
        if touching != [port["edge"]]:
            wrong.append(f"{name} is on {touching or 'no edge'} instead of {port['edge']}")
        else:
            by_edge[port["edge"]] += 1
verdict(not wrong, f"{pins - len(wrong)} of {pins} pins on the edges of the interface page ("
        + ", ".join(f"{edge} {count}" for edge, count in by_edge.items()) + ")" + "".join(f"; {text}" for text in wrong[:5]))

# ROUTING LAYERS
top_layer = layers.findLayer(limits["routing"]["top_layer"])
top_supply = layers.findLayer(limits["routing"]["top_supply_layer"])
highest_signal = layers.findLayer(setting("MAX_ROUTING_LAYER"))
verdict(highest_signal is not None and highest_signal.getRoutingLevel() <= top_layer.getRoutingLevel(),
        f"signal layers up to {setting('MAX_ROUTING_LAYER')} (limit {top_layer.getName()})")
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
verdict(all(layers.findLayer(name).getRoutingLevel() <= top_layer.getRoutingLevel() for name in pin_layers),
        f"signal pins on {sorted(pin_layers)}")
verdict(set(setting("PDN_STRAP_LAYERS").split()) == STRAPS[level],
        f"straps in the settings on {setting('PDN_STRAP_LAYERS')} (expected {sorted(STRAPS[level])})")

straps, supply_pins = set(), set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        verdict(False, f"supply net {name} is missing")
        continue
    net_rails, net_straps = set(), set()
    for wire in net.getSWires():
        for box in wire.getWires():
            kind = str(box.getWireShapeType())
            if box.isVia() or kind == "DRCFILL":
                continue
            (net_rails if kind == "FOLLOWPIN" else net_straps).add(box.getTechLayer().getName())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            supply_pins.update(box.getTechLayer().getName() for box in pin.getBoxes())
    straps |= net_straps
    verdict(net_rails == RAILS[level] and net_straps == STRAPS[level] and setting("PDN_PIN_LAYER") in net_straps,
            f"{name} rails on {sorted(net_rails)}, straps on {sorted(net_straps)} (expected {sorted(RAILS[level])} and {sorted(STRAPS[level])})")
verdict(supply_pins == {setting("PDN_PIN_LAYER")} and all(layers.findLayer(name).getRoutingLevel() <= top_supply.getRoutingLevel() for name in straps),
        f"grid pins on {sorted(supply_pins)}, nothing above {top_supply.getName()}")

# TOP STRAPS
# Every top strap runs north to south across the whole die, so that the chip's straps of the same layer
# and pitch join it at both edges (integration notes, Power).
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    tops = [box for wire in (net.getSWires() if net else []) for box in wire.getWires()
            if not box.isVia() and box.getTechLayer().getName() == setting("PDN_PIN_LAYER")
            and str(box.getWireShapeType()) not in ("DRCFILL", "FOLLOWPIN")]
    short = [box for box in tops if box.yMin() != die.yMin() or box.yMax() != die.yMax()]
    inside = max((max(box.yMin() - die.yMin(), die.yMax() - box.yMax()) for box in short), default=0)
    verdict(tops and not short, f"{len(tops) - len(short)} of {len(tops)} {setting('PDN_PIN_LAYER')} straps of {name} reach the south and north die edges"
            + (f"; ends up to {inside / dbu:.2f} um inside them" if short else ""))

# FEED POINTS
# The sign-off configuration's power sources are written from the floorplan by scripts/feed_points.py,
# and must still be the feed points of this layout's top straps, which move when the die does.
config = tomllib.loads((root / "signoff" / f"{level}.toml").read_text())
for name in ("VDD", "VSS"):
    expected = feed_points.feed_points(block, setting("PDN_PIN_LAYER"), name)
    given = config.get("power", {}).get("sources", {}).get(name)
    verdict(expected is not None and given == expected,
            f"{len(given or [])} feed points of {name} in signoff/{level}.toml"
            + ("" if given == expected else f" differ from the {len(expected or [])} of this layout's straps"))

# SCAN
twins = {pair.split(":")[1] for pair in setting("SCAN_PAIRS").split()}
flop_cells = liberty.flop_cells(setting("SLOW_LIBS").split())
flops = [inst for inst in insts if inst.getMaster().getName() in flop_cells]
plain = [inst.getName() for inst in flops if inst.getMaster().getName() not in twins]
verdict(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f" (first {plain[0]})" if plain else ""))

data_pin = setting("SCAN_DATA_PIN")
tie_cells = setting("TIE_CELLS").split()


def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_tie(inst):
    return inst is not None and any(pathlib.PurePath(inst.getMaster().getName()).match(pattern) for pattern in tie_cells)


scan_flops = [inst for inst in flops if inst.getMaster().getName() in twins]
tied = [inst for inst in scan_flops if is_tie(driver(inst.findITerm(data_pin).getNet()))]
if len(tied) == len(scan_flops):
    print(f"NOTE scan chains are not stitched yet: {len(tied)} scan data inputs are tied")
elif tied:
    verdict(False, f"scan chains partly stitched: {len(tied)} scan data inputs still tied")
else:
    scan_names = {inst.getName() for inst in scan_flops}
    out_ports = {f"scan_out[{chain}]" for chain in range(CHAINS)}

    def scan_loads(net):
        return [iterm.getInst() for iterm in net.getITerms()
                if iterm.getMTerm().getName() == data_pin and iterm.getInst().getName() in scan_names]

    # Buffers and inverters by their Liberty function, since the check session loads no Liberty.
    cell_texts = liberty.cells(setting("SLOW_LIBS").split())
    kinds = {}

    def kind(master):
        name = master.getName()
        if name not in kinds:
            pins = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
            functions = re.findall(r'^\s*function\s*:\s*"([^"]*)"', cell_texts.get(name, ""), re.M)
            single = len(pins) == 2 and name not in flop_cells and len(functions) == 1
            kinds[name] = ("inverter" if "!" in functions[0] else "buffer") if single else None
        return kinds[name]

    def repeaters(net):
        return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal() and kind(iterm.getInst().getMaster())]

    def output_net(inst):
        return next(out.getNet() for out in inst.getITerms() if out.isOutputSignal())

    def leads_on(net, depth=8):
        # A flop output also feeds its functional loads, so the chain continues where a scan input or a scan port is
        # reached through a few buffers at most (hold repair strings them between Q and the next scan input).
        if net is None:
            return False
        if scan_loads(net) or {bterm.getName() for bterm in net.getBTerms()} & out_ports:
            return True
        return depth > 0 and any(leads_on(output_net(inst), depth - 1) for inst in repeaters(net))

    def trace(chain):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        members, inversions, seen = [], 0, set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            if f"scan_out[{chain}]" in {bterm.getName() for bterm in net.getBTerms()}:
                return members, inversions, True
            loads = scan_loads(net)
            if loads:
                members.append(loads[0].getName())
                outputs = [out for out in loads[0].getITerms() if out.isOutputSignal() and leads_on(out.getNet())]
                if not outputs:
                    break
                inversions += outputs[0].getMTerm().getName() in ("QN", "Q_N")
                net = outputs[0].getNet()
                continue
            steps = [inst for inst in repeaters(net) if leads_on(output_net(inst))]
            if not steps:
                break
            inversions += kind(steps[0].getMaster()) == "inverter"
            net = output_net(steps[0])
        return members, inversions, False

    # The chain report is read back and compared with what the database connects.
    report = pathlib.Path(setting("REPORTS")) / "scan_chains.txt"
    recorded = {}
    if not report.exists():
        verdict(False, f"chain report {report} is missing")
    else:
        for line in report.read_text().splitlines():
            if line.startswith("#") or line.startswith("chain"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit():
                verdict(False, f"unparsed line in {report}: {line}")
                continue
            recorded[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3], fields[4])

    lengths, stitched = [], set()
    for chain in range(CHAINS):
        members, inversions, closed = trace(chain)
        lengths.append(len(members))
        stitched.update(members)
        verdict(closed, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops, {inversions} inversions")
        found = (len(members), inversions, members[0] if members else "-", members[-1] if members else "-")
        verdict(recorded.get(chain) == found, f"chain {chain} in the report {recorded.get(chain)} matches the database {found}")
    verdict(len(stitched) == len(scan_flops) == sum(lengths) and max(lengths) - min(lengths) <= 1,
            f"chains hold {len(stitched)} of {len(scan_flops)} flops, lengths {min(lengths)} to {max(lengths)}")

if misses:
    print(f"{len(misses)} target(s) missed in {database}")
    sys.exit(1)
print(f"every target met in {database}")
