import os
import sys

import pya

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
WIDTH_NM = 18
SPACING_NM = 18
CORNER_NM = 20

gds_path = os.environ["GDS"]
windows_path = os.environ["WINDOWS"]
for path in (gds_path, windows_path):
    if not os.path.isfile(path):
        print(f"error: no file {path}")
        sys.exit(1)

# WINDOWS
# One line a marker: number, rule, layer, the marker's box and its window, in um.
markers = []
with open(windows_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 11 or fields[2] not in LAYERS:
            print(f"error: {windows_path}:{number}: unparsed window line {line.rstrip()}")
            sys.exit(1)
        values = [float(value) for value in fields[3:]]
        markers.append((fields[0], fields[1], fields[2], pya.DBox(*values[:4]), pya.DBox(*values[4:])))
if not markers:
    print(f"error: {windows_path} names no window")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu


def metal(name, box):
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        print(f"error: {gds_path} has no layer {name}")
        sys.exit(1)
    return pya.Region(top.begin_shapes_rec_touching(index, box.to_itype(dbu))).merged() & pya.Region(box.to_itype(dbu))


# MEASURE
# The merged metal of every net around a marker, against the layer's plain width, spacing and corner
# rules: is the marker's box filled with metal, and is anything narrower or closer within 30 nm of it.
if os.environ.get("MEASURE"):
    with open(os.environ["MEASURE"], "w") as report:
        print("number\trule\tlayer\tfilled\tnarrow\tclose\tcorner", file=report)
        for number, rule, layer, box, window in markers:
            shapes = metal(layer, window)
            near = pya.Region(box.enlarged(0.03, 0.03).to_itype(dbu))
            # A marker of no area lies on an edge and cannot be filled.
            if box.area() > 0:
                filled = "yes" if (pya.Region(box.to_itype(dbu)) - shapes).is_empty() else "no"
            else:
                filled = "edge"
            narrow = shapes.width_check(round(WIDTH_NM / 1000 / dbu)).polygons().interacting(near).count()
            close = shapes.space_check(round(SPACING_NM / 1000 / dbu), False, pya.Metrics.Projection)
            # A corner pair has no projection of one edge on the other.
            corner = shapes.space_check(round(CORNER_NM / 1000 / dbu), False, pya.Metrics.Euclidian, None, None, 1)
            print(number, rule, layer, filled, narrow,
                  close.polygons().interacting(near).count(), corner.polygons().interacting(near).count(),
                  sep="\t", file=report)
    print(f"wrote {os.environ['MEASURE']}: {len(markers)} markers")

# CUT
# Every layer of the flattened layout is cut to the union of the windows for the kit's deck.
if os.environ.get("OUTPUT"):
    area = pya.Region()
    for *_, window in markers:
        area.insert(window.to_itype(dbu))
    area.merge()
    cut = pya.Layout()
    cut.dbu = dbu
    cut_top = cut.create_cell(top.name)
    for index in layout.layer_indexes():
        shapes = pya.Region()
        for piece in area.each():
            shapes += pya.Region(top.begin_shapes_rec_touching(index, piece.bbox())) & pya.Region(piece)
        if not shapes.is_empty():
            cut_top.shapes(cut.layer(layout.get_info(index))).insert(shapes.merged())
    cut.write(os.environ["OUTPUT"])
    print(f"wrote {os.environ['OUTPUT']}: {len(markers)} windows")
