#!/usr/bin/env python3
import argparse
import glob
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIMEOUT = 600   # seconds, for each tool run
SCAN_DATA_PINS = {"SI", "SCD"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)|sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    if report_path:
        report_path.parent.mkdir(parents=True, exist_ok=True)
        report_path.write_text(f"Scan shift simulation of {args.level}\n\n{message}\nFAIL\n")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on the PATH")
    return path


def run(command, log, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, env=env)
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        fail(f"{pathlib.Path(command[0]).name} timed out after {TIMEOUT} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def without_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def spaced(name):
    # An escaped identifier ends at white space.
    return name + " " if name.startswith("\\") else name


def statements(text):
    # Escaped identifiers may hold any character up to the next white space.
    found = re.findall(r"(?:\\\S*\s|[^;\\])*;", text)
    return found, text[sum(len(statement) for statement in found):]


# ARGUMENTS
parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist.")
parser.add_argument("level")
parser.add_argument("netlist", help="gate-level Verilog, or an OpenDB database that is written out first")
parser.add_argument("chains", help="chain report of scripts/scan_stitch.py")
parser.add_argument("report", help="summary written here")
parser.add_argument("--work", help="scratch folder (default build/scan_shift/LEVEL)")
parser.add_argument("--full", action="store_true", help="simulate every cell, not only the cone of the scan paths")
report_path = None
args = parser.parse_args()
report_path = pathlib.Path(args.report)
started = time.time()

design_file = need_file(ROOT / "designs" / f"{args.level}.json", "design file")
design = json.loads(design_file.read_text())
platform = design["platform"]
top = design["top"]
need_file(args.netlist, "netlist")
need_file(args.chains, "chain report")
iverilog = need_tool("iverilog")
vvp = need_tool("vvp")

# Icarus 12 leaves the delayed signals of $setuphold undriven, and every kit flop then stays X.
version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()[0]
major = re.search(r"version (\d+)", version)
if not major or int(major.group(1)) < 13:
    fail(f"{iverilog} is {version!r}, and Icarus 13 or later is needed")
work = pathlib.Path(args.work or ROOT / "build" / "scan_shift" / args.level)
work.mkdir(parents=True, exist_ok=True)

# KIT CELL MODELS
if platform == "asap7":
    flow_home = os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set")
    model_dir = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = [sorted(glob.glob(str(model_dir / f"asap7sc7p5t_{group}_RVT_TT_*.v"))) for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")]
    if not all(models):
        fail(f"ASAP7 RVT cell models are incomplete in {model_dir}")
    models = [group[-1] for group in models]
elif platform == "ihp-sg13g2":
    pdk_root = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    model_dir = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    models = [need_file(model_dir / name, "cell model") for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
else:
    fail(f"no cell models for platform {platform}")

# Ports and kind of every cell
cells = {}
for path in models:
    text = without_comments(pathlib.Path(path).read_text(errors="replace"))
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        ports = {"input": set(), "output": set()}
        for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
            ports[direction] |= {word for word in re.split(r"[\s,]+", re.sub(r"\[.*?\]|\breg\b", " ", names)) if word}
        sequential = "flop" if re.search(r"\b\w*dff\w*\s*\(", body) else "latch" if re.search(r"\b\w*latch\w*\s*\(", body) else None
        cells[name] = {"inputs": ports["input"], "outputs": ports["output"], "sequential": sequential}

# CHAIN REPORT
chains = []
for number, line in enumerate(pathlib.Path(args.chains).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#") or line.split()[:3] == ["chain", "length", "inversions"]:
        continue
    fields = line.split()
    if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
        fail(f"{args.chains}:{number}: unparsed line: {line!r}")
    chains.append({"chain": int(fields[0]), "length": int(fields[1]), "inversions": int(fields[2]),
                   "first": fields[3], "last": fields[4]})
if not chains:
    fail(f"{args.chains} lists no chain")
if [chain["chain"] for chain in chains] != list(range(len(chains))):
    fail(f"{args.chains} does not number its chains 0 to {len(chains) - 1} in order")
for chain in chains:
    if chain["length"] < 1 or chain["inversions"] > chain["length"]:
        fail(f"{args.chains}: chain {chain['chain']} has length {chain['length']} and {chain['inversions']} inversions")

# NETLIST FROM A DATABASE
netlist = pathlib.Path(args.netlist)
if netlist.suffix == ".odb":
    need_tool("openroad")
    written = work / (netlist.stem + ".v")
    script = work / "write_verilog.tcl"
    script.write_text("read_db $::env(SCAN_SHIFT_DB)\nwrite_verilog $::env(SCAN_SHIFT_NETLIST)\n")
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)], work / "write_verilog.log",
                 env=dict(os.environ, SCAN_SHIFT_DB=str(netlist), SCAN_SHIFT_NETLIST=str(written)))
    if result.returncode != 0 or not written.is_file():
        fail(f"openroad could not write {written} from {netlist}, see {work / 'write_verilog.log'}")
    netlist = written

# NETLIST CLEANUP
# Fillers, taps, decaps and antenna diodes are dropped, known by name or by a model without an
# output, because the ASAP7 taps and fillers have no behavioural model. ASAP7 has models for
# RVT only, so LVT and SLVT cells take the RVT model of the same function.
text = without_comments(netlist.read_text())
modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\bendmodule", text, re.S)
if [name for name, _ in modules] != [top]:
    fail(f"{netlist} must hold exactly the flat module {top}, it holds {[name for name, _ in modules] or 'none'}")
body = modules[0][1]
declarations = []
assigns = []
instances = {}
nets = set()
dropped = {}
renamed = {}
missing = {}
for statement in statements(body.split(";", 1)[1])[0]:
    statement = statement.strip()
    words = statement.split(None, 1)
    if not words:
        continue
    if words[0] in KEYWORDS:
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(.*?)\s*;", statement, re.S)
            if not match:
                fail(f"{netlist}: unparsed statement {statement[:80]!r}")
            assigns.append((match.group(1).strip(), match.group(2).strip()))
        else:
            declarations.append(statement)
            names = re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement).rstrip(";")
            nets |= {name.strip() for name in names.split(",")}
        continue
    match = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*;", statement, re.S)
    if not match:
        fail(f"{netlist}: unparsed statement {statement[:80]!r}")
    cell, name, connections = match.groups()
    if PHYSICAL_ONLY.fullmatch(cell):
        dropped[cell] = dropped.get(cell, 0) + 1
        continue
    if cell not in cells:
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) if platform == "asap7" else cell
        if base == cell or base not in cells:
            missing[cell] = missing.get(cell, 0) + 1
            continue
        renamed[cell] = renamed.get(cell, 0) + 1
        cell = base
    if not cells[cell]["outputs"]:
        dropped[cell] = dropped.get(cell, 0) + 1
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections)}
    instances[name] = {"cell": cell, "pins": pins}
if missing:
    fail("no simulation model for " + ", ".join(f"{cell} ({count})" for cell, count in sorted(missing.items())))

# CHAIN COUNT, ENDS AND FLOPS
for port in ("scan_in", "scan_out"):
    match = re.search(r"\b(?:input|output)\s*\[(\d+):0\]\s*" + port + r"\s*;", text)
    if not match:
        fail(f"{netlist} has no bus {port}")
    if int(match.group(1)) + 1 != len(chains):
        fail(f"{netlist} has {int(match.group(1)) + 1} {port} bits, {args.chains} lists {len(chains)} chains")
for chain in chains:
    for end in ("first", "last"):
        # OpenDB escapes the brackets of a flop named after a register bit.
        name = chain[end].replace("\\[", "[").replace("\\]", "]")
        if name not in instances and "\\" + name not in instances:
            fail(f"chain {chain['chain']}: {end} flop {name} of the report is not in {netlist}")
scan_flops = sum(1 for instance in instances.values() if cells[instance["cell"]]["inputs"] & SCAN_DATA_PINS)
if scan_flops != sum(chain["length"] for chain in chains):
    fail(f"{netlist} has {scan_flops} scan flops, {args.chains} puts {sum(chain['length'] for chain in chains)} on chains")

# CONE OF THE SCAN PATHS
# In shift the data pin D of a flop is not selected, so only the logic that reaches scan_out,
# a scan input, a scan enable, a clock or a reset is simulated. The whole block (--full) gives
# the same result in four to six times the run time.
drivers = {}
for name, instance in instances.items():
    for pin, net in instance["pins"].items():
        if pin in cells[instance["cell"]]["outputs"] and net:
            drivers[net] = name
for target, source in assigns:
    drivers[target] = source


def sources(name):
    instance = instances[name]
    model = cells[instance["cell"]]
    skip = {"D"} if model["sequential"] == "flop" else set()
    return [net for pin, net in instance["pins"].items() if pin in model["inputs"] and pin not in skip and net]


kept = {name for name, instance in instances.items() if cells[instance["cell"]]["sequential"]}
pending = [f"scan_out[{index}]" for index in range(len(chains))]
for name in kept:
    pending += sources(name)
visited = set()
while pending:
    net = pending.pop()
    if net in visited:
        continue
    visited.add(net)
    driver = drivers.get(net)
    if driver is None:
        continue
    if driver not in instances:
        pending.append(driver)
    elif driver not in kept:
        kept.add(driver)
        pending += sources(driver)
if args.full:
    kept = set(instances)

# SIMULATION NETLIST
# Every flop output is delayed by 50 ps, so that no flop takes the value that its neighbour
# captured on the same edge, whatever order Icarus picks for zero-delay clock buffers and gates.
lines = ["`timescale 1ns/1ps", f"module {top} (" + body.split(";", 1)[0].strip() + ";"]
lines += ["  " + declaration for declaration in declarations]
lines += [f"  assign {spaced(target)} = {spaced(source)};" for target, source in assigns]
delayed = 0
clashes = 0
for name, instance in instances.items():
    if name not in kept:
        continue
    model = cells[instance["cell"]]
    connections = []
    for pin, net in instance["pins"].items():
        if model["sequential"] == "flop" and pin in model["outputs"] and net:
            delayed += 1
            lines.append(f"  wire scan_shift_q{delayed};")
            lines.append(f"  assign #0.05 {spaced(net)} = scan_shift_q{delayed};")
            net = f"scan_shift_q{delayed}"
        connections.append(f".{pin}({spaced(net)})")
    # OpenROAD names tie cells after their nets, which Verilog does not allow in one scope.
    label = name
    if name in nets:
        label = name + "_cell"
        clashes += 1
    lines.append(f"  {instance['cell']} {spaced(label)} ({', '.join(connections)});")
lines.append("endmodule")
cleaned = work / "netlist.v"
cleaned.write_text("\n".join(lines) + "\n")

# COMPILE
simulator = work / "scan_shift.vvp"
command = [iverilog, "-g2012", "-o", str(simulator), "-s", "scan_shift_tb",
           f"-DSCAN_CHAINS={len(chains)}", f"-DSCAN_TOP={top}",
           str(ROOT / "tb" / "scan_shift_tb.sv"), str(cleaned)]
for path in models:
    command += ["-l", str(path)]
result = run(command, work / "compile.log")
if result.returncode != 0:
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    print("\n".join(errors[:20]), file=sys.stderr)
    fail(f"{netlist} does not compile, see {work / 'compile.log'}")
compiled = time.time()

# SIMULATE
plusargs = []
for chain in chains:
    plusargs += [f"+length{chain['chain']}={chain['length']}", f"+invert{chain['chain']}={chain['inversions'] % 2}"]
result = run([vvp, "-n", str(simulator)] + plusargs, work / "sim.log")
log = result.stdout + result.stderr
finished = time.time()

# VERDICT
summary = {}
for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) invert (\d) measured (-?\d+) compared (\d+) mismatches (\d+)$", log, re.M):
    chain, length, invert, measured, compared, errors = map(int, match.groups())
    summary[chain] = (length, invert, measured, compared, errors)
mismatches = re.findall(r"^SCAN (?:MISMATCH|ERROR) .*$", log, re.M)
verdict = re.findall(r"^SCAN (PASS|FAIL.*)$", log, re.M)
problems = []
if sorted(summary) != list(range(len(chains))):
    problems.append(f"the simulation reported {len(summary)} of {len(chains)} chains")
if verdict != ["PASS"]:
    problems.append("the simulation did not pass" if verdict else "the simulation gave no verdict")
if result.returncode != 0:
    problems.append(f"vvp exited with {result.returncode}")

lines = [f"Scan shift simulation of {args.level}", "",
         f"netlist       {args.netlist}",
         f"chain report  {args.chains}",
         f"simulator     {version}",
         "cell models   " + " ".join(str(path) for path in models),
         "dropped       " + (", ".join(f"{cell} {count}" for cell, count in sorted(dropped.items())) or "none"),
         "renamed       " + (", ".join(f"{cell} {count}" for cell, count in sorted(renamed.items())) or "none"),
         f"clashes       {clashes} instances renamed apart from their nets",
         f"scan flops    {scan_flops}",
         f"simulated     {len(kept)} of {len(instances)} cells ({'all' if args.full else 'cone of the scan paths'}), {delayed} flop outputs delayed by 50 ps",
         f"run time      {compiled - started:.0f} s setup and compile, {finished - compiled:.0f} s simulation", "",
         f"{'chain':<6} {'length':>6} {'invert':>6} {'measured':>8} {'compared':>8} {'mismatches':>10}"]
for chain in chains:
    length, invert, measured, compared, errors = summary.get(chain["chain"], (chain["length"], chain["inversions"] % 2, -1, 0, -1))
    lines.append(f"{chain['chain']:<6} {length:>6} {invert:>6} {measured:>8} {compared:>8} {errors:>10}")
lines += [""] + mismatches[:40] + problems
lines.append("PASS" if not problems else "FAIL")
report_path.parent.mkdir(parents=True, exist_ok=True)
report_path.write_text("\n".join(lines) + "\n")

for line in mismatches[:20] + problems:
    print(line)
print(f"scan_shift: {args.level} {'passed' if not problems else 'FAILED'} "
      f"({len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, {finished - started:.0f} s), see {args.report}")
sys.exit(1 if problems else 0)
