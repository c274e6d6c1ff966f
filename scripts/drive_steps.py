import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", action="extend", required=True)
parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True)
parser.add_argument("--dont-use", required=True, metavar="PATTERNS")
parser.add_argument("--tie-corner", default="TT", metavar="NAME",
                    help="corner whose leakage picks between members of equal drive and width (default TT)")
mode = parser.add_mutually_exclusive_group()
mode.add_argument("--masters", metavar="NETLIST", help="list steps only for the masters of this netlist")
mode.add_argument("--check", metavar="FILE", help="verify a list of steps instead of writing one")
arguments = parser.parse_args()

corners = [name for name, _ in arguments.corner]
if arguments.tie_corner not in corners:
    sys.exit(f"tie corner {arguments.tie_corner} is not among the corners {' '.join(corners)}")
if not os.environ.get("VT_SUFFIXES"):
    sys.exit("VT_SUFFIXES is empty: this level has no Vt choice")
suffixes = [entry.split(":")[1] for entry in os.environ["VT_SUFFIXES"].split()]
dont_use = arguments.dont_use.split()

# LEF MACROS
macros = {}
for path in arguments.lef:
    text = re.sub(r"#.*", "", open(path).read())
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size is None:
            sys.exit(f"{path}: MACRO {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            pins[pin.group(1)] = direction.group(1) if direction else None
        macro = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
        if macros.get(name, macro) != macro:
            sys.exit(f"MACRO {name} differs between the LEF files")
        macros[name] = macro
if not macros:
    sys.exit("no MACRO found in " + " ".join(arguments.lef))

# LIBERTY
leakages = {corner: cell_library.leakage(paths.split()) for corner, paths in arguments.corner}
liberty_pins = cell_library.cell_pins(arguments.corner[0][1].split())


def suffix_of(name):
    return next((suffix for suffix in sorted(suffixes, key=len, reverse=True) if name.endswith(suffix)), None)


def missing(name):
    gaps = [corner for corner in corners if name not in leakages[corner]]
    return gaps + (["LEF"] if name not in macros else [])


library = sorted(name for name in liberty_pins if suffix_of(name))
for name in library:
    if missing(name):
        sys.exit(f"cell {name} is missing from {', '.join(missing(name))}")


# FAMILIES
def dont_use_pattern(name):
    return next((pattern for pattern in dont_use if fnmatch.fnmatchcase(name, pattern)), None)


def drive_value(name):
    return cell_library.drive_order(cell_library.family_of(name, suffixes)[1])[0]


# Don't-use members are left out before the steps are found, so a step passes over them
# (NAND2x2 goes to NAND2x1, not to NAND2x1p5).
families = {}
for name in library:
    if dont_use_pattern(name) is None:
        families.setdefault(cell_library.family_of(name, suffixes)[0], []).append(name)


def step_of(name):
    lower = [member for member in families.get(cell_library.family_of(name, suffixes)[0], [])
             if drive_value(member) < drive_value(name)]
    if not lower:
        return None
    nearest = max(drive_value(member) for member in lower)
    return min((member for member in lower if drive_value(member) == nearest),
               key=lambda member: (macros[member]["width"], leakages[arguments.tie_corner][member], member))


# RULES
def describe_pins(name):
    return ",".join(f"{pin}:{direction}" for pin, (direction, _) in sorted(liberty_pins[name].items()))


def refusals(source, target):
    reasons = []
    pattern = dont_use_pattern(target)
    if pattern:
        reasons.append(f"{target} is don't-use ({pattern})")
    if describe_pins(source) != describe_pins(target):
        reasons.append(f"Liberty pins differ ({describe_pins(source)} against {describe_pins(target)})")
    elif macros[source]["pins"] != macros[target]["pins"]:
        reasons.append("LEF pins differ")
    else:
        for pin, (direction, function) in sorted(liberty_pins[source].items()):
            other = liberty_pins[target][pin][1]
            if direction != "input" and function != other:
                reasons.append(f"function of {pin} differs ({function} against {other})")
    source_macro, target_macro = macros[source], macros[target]
    if abs(source_macro["height"] - target_macro["height"]) > 1e-6:
        reasons.append(f"height {target_macro['height']:.3f} um against {source_macro['height']:.3f} um")
    if target_macro["width"] > source_macro["width"] + 1e-6:
        reasons.append(f"wider ({target_macro['width']:.3f} um against {source_macro['width']:.3f} um)")
    for corner in corners:
        if leakages[corner][target] >= leakages[corner][source]:
            reasons.append(f"leaks no less at {corner} ({leakages[corner][target]:.4f} nW against "
                           f"{leakages[corner][source]:.4f} nW)")
    return reasons


def figures(source, target):
    words = [f"{macros[source]['width']:.3f}", f"{macros[target]['width']:.3f}"]
    for corner in corners:
        words += [f"{leakages[corner][source]:.4f}", f"{leakages[corner][target]:.4f}"]
    return words


# CHECK OF A GIVEN LIST
if arguments.check:
    if not os.path.isfile(arguments.check):
        sys.exit(f"{arguments.check}: no such file")
    violations, sources, steps = [], {}, 0
    for number, line in enumerate(open(arguments.check), 1):
        words = line.split()
        if words[:2] == ["#", "dont-use"] and words[2:] != dont_use:
            violations.append(f"line {number}: the list was written for don't-use {' '.join(words[2:])}, not {' '.join(dont_use)}")
        if not words or words[0].startswith("#") or (number == 1 and line.strip() == "generated by scripts/drive_steps.py"):
            continue
        steps += 1
        where = f"line {number}"
        if len(words) not in (2, 4 + 2 * len(corners)):
            violations.append(f"{where}: malformed, {len(words)} columns instead of 2 or {4 + 2 * len(corners)}")
            continue
        source, target = words[:2]
        where = f"line {number} {source} {target}"
        unknown = [f"{name} (not in {', '.join(missing(name) or ['the Liberty'])})" for name in (source, target)
                   if name not in liberty_pins or missing(name)]
        if unknown:
            violations.append(f"{where}: unknown cell " + " and ".join(unknown))
            continue
        if not suffix_of(source) or not suffix_of(target):
            violations.append(f"{where}: a cell has none of the Vt suffixes {' '.join(suffixes)}")
            continue
        if source in sources:
            violations.append(f"{where}: {source} already has a step on line {sources[source]}")
        sources.setdefault(source, number)
        if cell_library.family_of(source, suffixes)[0] != cell_library.family_of(target, suffixes)[0]:
            violations.append(f"{where}: not of the same family")
        elif dont_use_pattern(source):
            violations.append(f"{where}: {source} is don't-use ({dont_use_pattern(source)}), so it has no step")
        elif step_of(source) != target:
            violations.append(f"{where}: not one drive step down (the step of {source} is {step_of(source) or 'none'})")
        violations += [f"{where}: {reason}" for reason in refusals(source, target)]
        if len(words) > 2 and words[2:] != figures(source, target):
            violations.append(f"{where}: figures {' '.join(words[2:])} differ from the kit ({' '.join(figures(source, target))})")
    if steps == 0:
        sys.exit(f"FAIL {arguments.check} holds no step")
    for violation in violations:
        print(violation)
    if violations:
        sys.exit(f"FAIL {len(violations)} violations in {arguments.check}")
    print(f"PASS {steps} steps in {arguments.check} meet the rules for corners {' '.join(corners)}")
    sys.exit(0)

# STEPS
if arguments.masters:
    scope = sorted({master for master, _ in cell_library.instances(arguments.masters)})
    for name in scope:
        if not suffix_of(name):
            sys.exit(f"{arguments.masters}: cell {name} has none of the Vt suffixes {' '.join(suffixes)}")
        if name not in liberty_pins or missing(name):
            sys.exit(f"{arguments.masters}: cell {name} is missing from {', '.join(missing(name) or ['the Liberty'])}")
else:
    scope = library

allowed, rejected, skipped = [], [], []
for source in scope:
    if dont_use_pattern(source):
        skipped.append(f"# no step {source}: don't-use ({dont_use_pattern(source)})")
        continue
    target = step_of(source)
    if target is None:
        skipped.append(f"# no step {source}: lowest drive of {cell_library.family_of(source, suffixes)[0]}")
        continue
    reasons = refusals(source, target)
    if reasons:
        rejected.append(f"# rejected {source} {target}: {'; '.join(reasons)}")
    else:
        allowed.append(f"{source:<24} {target:<24} " + " ".join(f"{word:>12}" for word in figures(source, target)))

print("generated by scripts/drive_steps.py")
print("# dont-use " + " ".join(dont_use))
print(f"# {'from':<22} {'to':<24} {'width_from':>12} {'width_to':>12} "
      + " ".join(f"{'leak_' + corner + '_' + end:>12}" for corner in corners for end in ("from", "to")) + "  (um, nW)")
for line in allowed + rejected + skipped:
    print(line)
