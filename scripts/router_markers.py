import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

KIND = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)$")
RULES = ["Lef58EolKeepOut", "Metal Spacing", "Corner Spacing", "Lef58SpacingEndOfLine", "Min Width"]


class ReportError(Exception):
    pass


# REPORT OF drt::check_drc
# Three lines a marker. An empty file is a clean check, a missing one is an error.
def read_markers(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    while lines and not lines[-1].strip():
        lines.pop()
    if len(lines) % 3:
        raise ReportError(f"{path}: {len(lines)} lines do not make whole markers of three lines")
    markers = []
    for start in range(0, len(lines), 3):
        kind, sources, box = lines[start:start + 3]
        kind_match, sources_match, box_match = KIND.match(kind), SOURCES.match(sources), BOX.match(box)
        if not (kind_match and sources_match and box_match):
            raise ReportError(f"{path}:{start + 1}: unparsed marker\n{kind}\n{sources}\n{box}")
        names = sources_match.group(1).split()
        for name in names:
            if not name.startswith(("net:", "inst:", "obs:", "pin:", "iterm:", "bterm:", "blockage:")):
                raise ReportError(f"{path}:{start + 2}: unknown source {name}")
        x0, y0, x1, y1 = (float(value) for value in box_match.groups()[:4])
        markers.append({
            "rule": kind_match.group(1),
            "layer": box_match.group(5),
            "box": (x0, y0, x1, y1),
            "sources": tuple(sorted(names)),
        })
    return markers


def marker_key(marker):
    return (marker["rule"], marker["layer"], marker["box"], marker["sources"])


def by_rule(markers):
    return collections.Counter(marker["rule"] for marker in markers)


def print_table(columns, title_of_rows="rule"):
    rules = list(RULES)
    for counts in columns.values():
        rules += [rule for rule in counts if rule not in rules]
    names = list(columns)
    print("\t".join([title_of_rows] + names))
    for rule in rules:
        print("\t".join([rule] + [str(columns[name].get(rule, 0)) for name in names]))
    print("\t".join(["total"] + [str(sum(columns[name].values())) for name in names]))


# COMMANDS
def count(args):
    columns = {}
    for path in args.reports:
        markers = read_markers(path)
        columns[path] = by_rule(markers)
    print_table(columns)
    if args.layers:
        for path in args.reports:
            layers = collections.Counter((marker["rule"], marker["layer"]) for marker in read_markers(path))
            print(f"\n{path}")
            for (rule, layer), number in sorted(layers.items()):
                print(f"{rule}\t{layer}\t{number}")


def compare(args):
    before = collections.Counter(marker_key(marker) for marker in read_markers(args.before))
    after = collections.Counter(marker_key(marker) for marker in read_markers(args.after))
    common = before & after
    gone = before - after
    new = after - before
    columns = {
        "both": collections.Counter(key[0] for key in common.elements()),
        "before only": collections.Counter(key[0] for key in gone.elements()),
        "after only": collections.Counter(key[0] for key in new.elements()),
    }
    print_table(columns)
    for key in sorted(new):
        print("new", key[0], key[1], "(%.4f, %.4f) - (%.4f, %.4f)" % key[2], " ".join(key[3]))


# A shift moves every window off its marker, for a control run of the deck at sites without one.
def shifted(marker, shift):
    x0, y0, x1, y1 = marker["box"]
    return x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1]


def windows(args):
    markers = read_markers(args.report)
    for number, marker in enumerate(markers):
        x0, y0, x1, y1 = shifted(marker, args.shift)
        print(number, marker["rule"].replace(" ", "_"), marker["layer"], "%.4f %.4f %.4f %.4f" % (x0, y0, x1, y1),
              "%.4f %.4f %.4f %.4f" % (x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin))


# The deck's results come from windows cut out of the layout, so a result is taken only where it
# touches a marker grown by the reach, well inside its window, and never near the cut edges.
def judge(args):
    markers = read_markers(args.report)
    try:
        tree = ElementTree.parse(args.results)
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{args.results}: {error}")
    root = tree.getroot()
    if root.tag != "report-database":
        raise ReportError(f"{args.results}: not a KLayout report database")
    results = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if not (value.text or "").strip() or len(numbers) < 2:
                raise ReportError(f"{args.results}: unparsed result value {value.text!r}")
            xs, ys = numbers[0::2], numbers[1::2]
            results.append((category, (min(xs), min(ys), max(xs), max(ys))))
    layers = tuple(args.layers.split(","))
    seen = collections.Counter()
    flagged = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = shifted(marker, args.shift)
        reach = args.reach
        hits = sorted({category for category, (a0, b0, a1, b1) in results
                       if category.startswith(layers)
                       and a0 <= x1 + reach and a1 >= x0 - reach and b0 <= y1 + reach and b1 >= y0 - reach})
        seen[marker["rule"]] += 1
        if hits:
            flagged[marker["rule"]] += 1
        print(marker["rule"], marker["layer"], "(%.4f, %.4f) - (%.4f, %.4f)" % (x0, y0, x1, y1),
              " ".join(marker["sources"]), "deck:", ",".join(hits) or "none")
    all_categories = collections.Counter(category for category, _ in results)
    print("\ndeck results in all windows by rule")
    for category, number in sorted(all_categories.items()):
        print(f"{category}\t{number}")
    print()
    print_table({"markers": seen, "deck flags": flagged})


# MEASUREMENTS OF scripts/marker_windows.py
def measured(args):
    try:
        with open(args.measure) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{args.measure}: {error.strerror}")
    header = "number\trule\tlayer\tfilled\tnarrow\tclose\tcorner"
    if not lines or lines[0] != header:
        raise ReportError(f"{args.measure}: no header line {header!r}")
    columns = {name: collections.Counter() for name in ("markers", "filled", "on an edge", "narrow", "close", "corner")}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[3] not in ("yes", "no", "edge") or not all(field.isdigit() for field in fields[4:]):
            raise ReportError(f"{args.measure}:{number}: unparsed line {line!r}")
        rule = fields[1].replace("_", " ")
        columns["markers"][rule] += 1
        columns["filled"][rule] += fields[3] == "yes"
        columns["on an edge"][rule] += fields[3] == "edge"
        for name, field in zip(("narrow", "close", "corner"), fields[4:]):
            columns[name][rule] += int(field) > 0
    print_table(columns)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("count")
    command.add_argument("reports", nargs="+")
    command.add_argument("--layers", action="store_true")
    command.set_defaults(run=count)
    command = commands.add_parser("compare")
    command.add_argument("before")
    command.add_argument("after")
    command.set_defaults(run=compare)
    command = commands.add_parser("windows")
    command.add_argument("report")
    command.add_argument("--margin", type=float, default=0.6)
    command.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0))
    command.set_defaults(run=windows)
    command = commands.add_parser("measured")
    command.add_argument("measure")
    command.set_defaults(run=measured)
    command = commands.add_parser("judge")
    command.add_argument("report")
    command.add_argument("results")
    command.add_argument("--reach", type=float, default=0.05)
    command.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0))
    command.add_argument("--layers", default="M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6")
    command.set_defaults(run=judge)
    args = parser.parse_args()
    try:
        args.run(args)
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
