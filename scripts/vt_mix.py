import os
import re
import sys

SLVT_LIMIT = 25.0   # percent of cells, the specification's Vt cap

source, report = sys.argv[1], sys.argv[2]
stage = os.path.splitext(os.path.basename(source))[0]
flavours = [entry.split(":") for entry in os.environ["VT_SUFFIXES"].split()]

# CELLS OF THE STAGE
if source.endswith(".v"):
    masters = re.findall(r"^\s*(\w+)\s+[\\\w]", open(source).read(), re.M)
    masters = [name for name in masters if name not in ("module", "input", "output", "wire", "inout", "assign", "endmodule")]
else:
    import odb
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    masters = [inst.getMaster().getName() for inst in design.getBlock().getInsts()]

# SHARE BY VT
counts = {name: 0 for name, _ in flavours}
for master in masters:
    for name, suffix in flavours:
        if master.endswith(suffix):
            counts[name] += 1
            break
    else:
        sys.exit(f"{stage}: cell {master} has no known Vt suffix")
total = len(masters)
shares = {name: 100.0 * count / total for name, count in counts.items()}
line = f"{stage:<14} {total:>8} " + " ".join(f"{shares[name]:>6.1f}" for name, _ in flavours)

# REPORT, ONE LINE A STAGE
header = f"{'stage':<14} {'cells':>8} " + " ".join(f"{name + '%':>6}" for name, _ in flavours)
lines = [header]
if os.path.exists(report):
    lines = [old for old in open(report).read().splitlines() if not old.startswith(stage + " ")]
    lines = lines or [header]
lines.append(line)
open(report, "w").write("\n".join(lines) + "\n")
print(line)

if shares.get("SLVT", 0.0) > SLVT_LIMIT:
    sys.exit(f"{stage}: SLVT is {shares['SLVT']:.1f}% of cells, above {SLVT_LIMIT}%")
