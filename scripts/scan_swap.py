import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = block.getDb()

pairs = dict(pair.split(":") for pair in os.environ["SCAN_PAIRS"].split())
twins = {flop: db.findMaster(twin) for flop, twin in pairs.items()}
flops = liberty.flop_cells(os.environ["SLOW_LIBS"].split())
enable_pin = os.environ["SCAN_ENABLE_PIN"]
data_pin = os.environ["SCAN_DATA_PIN"]

# SCAN ENABLE AND DATA TIE
scan_en = block.findBTerm("scan_en")
enable_net = scan_en.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_en.connect(enable_net)

tie_cell, tie_port = os.environ["TIELO_CELL_AND_PORT"].split()
tie = odb.dbInst_create(block, db.findMaster(tie_cell), "scan_data_tie")
tie_net = odb.dbNet_create(block, "scan_data_tie")
tie.findITerm(tie_port).connect(tie_net)

# SWAP
# swapMaster refuses a twin with more pins, so the twin is a new instance on the same nets under the same name.
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name in twins:
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
        label = inst.getName()
        twin = odb.dbInst_create(block, twins[name], label + "_scan")
        odb.dbInst_destroy(inst)
        twin.rename(label)
        for pin, net in nets.items():
            twin.findITerm(pin).connect(net)
        twin.findITerm(enable_pin).connect(enable_net)
        twin.findITerm(data_pin).connect(tie_net)
        swapped += 1
    elif name in flops and name not in pairs.values():
        sys.exit(f"{inst.getName()}: {name} has no scan twin in the settings")

design.evalTclString("global_connect")
print(f"swapped {swapped} flops for their scan twins")
design.writeDb(os.environ["OUTPUT"])
