import os

import pya

COLOURS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3]

# PLACED CELLS FROM DEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()

# ONE LAYER A UNIT
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
outline = picture.layer(0, 0, "die")
canvas.shapes(outline).insert(pya.Box(placed.top_cell().bbox()))
units = {}
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or inst.bbox().empty():
        continue
    unit = name.split(".")[0] if "." in name else "top level"
    if unit not in units:
        units[unit] = (picture.layer(len(units) + 1, 0, unit), pya.DPoint(), 0)
    layer, total, count = units[unit]
    canvas.shapes(layer).insert(inst.bbox())
    center = inst.bbox().center()
    units[unit] = (layer, total + pya.DVector(center.x, center.y), count + 1)

# LABELS AT EACH UNIT'S MEAN CELL POSITION
labels = picture.layer(100, 0, "labels")
for unit, (layer, total, count) in units.items():
    if unit != "top level" and count >= 100:
        canvas.shapes(labels).insert(pya.Text(unit, int(total.x / count), int(total.y / count)))

# Distinct colours go to the largest units, grey to the rest and to cells outside any unit.
ranked = sorted((unit for unit in units if unit != "top level" and units[unit][2] >= 100), key=lambda unit: -units[unit][2])
colour_of = {units[unit][0]: COLOURS[rank % len(COLOURS)] for rank, unit in enumerate(ranked)}

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "2")
view.set_config("default-text-size", str(picture.top_cell().bbox().height() * picture.dbu / 40))
index = view.show_layout(picture, False)
view.max_hier()
for number, node in enumerate(view.each_layer()):
    source = node.source_layer
    if source == 0:
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    elif source == 100:
        node.frame_color = 0x000000
    else:
        colour = colour_of.get(picture.layer(source, 0), 0xb0b0b0)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
view.zoom_fit()
view.save_image(os.environ["OUTPUT"], 1400, 1200)
