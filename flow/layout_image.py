import os
import re

import pya

# INPUTS
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [os.path.abspath(lef) for lef in os.environ["IMAGE_LEFS"].split()]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.instance_property_name = 1
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_routing = False
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()

# UNITS
# Cells are coloured by the unit in front of the first dot of their name.
# Cells that placement and repair added carry no unit and share one colour.
colours = ["#e6194b", "#3cb44b", "#ffe119", "#4363d8", "#f58231", "#911eb4", "#46f0f0",
           "#f032e6", "#bcf60c", "#fabebe", "#008080", "#e6beff", "#9a6324", "#fffac8"]
repair_colour = "#707070"
own_colour = "#c0c0c0"

def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "own logic"
    unit = name.split(".")[0]
    unit = re.sub(r"\[\d+\]$", "[*]", unit) if unit.startswith("g_") else unit
    return unit

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {}
counts = {}
macro_layer = picture.layer(1000, 0)
pin_layer = picture.layer(1001, 0)
die_layer = picture.layer(1002, 0)
text_layer = picture.layer(1003, 0)
repair_layer = picture.layer(999, 0)

for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    cell_name = inst.cell.name
    if cell_name.startswith("TAPCELL"):
        continue
    box = inst.bbox()
    if box.empty():
        continue
    if not re.search(r"_ASAP7_75t_", cell_name):
        canvas.shapes(macro_layer).insert(box)
        continue
    if re.match(r"^(rebuffer|load_slew|split|wire|max_length|hold|clkbuf|input|output)\d*", name):
        canvas.shapes(repair_layer).insert(box)
        counts["placement and repair"] = counts.get("placement and repair", 0) + 1
        continue
    unit = unit_of(name)
    if unit not in layers:
        layers[unit] = picture.layer(len(layers) + 1, 0)
    canvas.shapes(layers[unit]).insert(box)
    counts[unit] = counts.get(unit, 0) + 1

# PINS
# Signal pins on the die edge are drawn a micron deep, so that they show at
# this scale. Supply pins lie inside the die and are left out.
die = top.bbox()
margin = int(round(1.0 / layout.dbu))
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.top >= die.top:
            box = pya.Box(box.left, die.top - margin, box.right, die.top)
        elif box.left <= die.left:
            box = pya.Box(die.left, box.bottom, die.left + margin, box.top)
        elif box.bottom <= die.bottom:
            box = pya.Box(box.left, die.bottom, box.right, die.bottom + margin)
        elif box.right >= die.right:
            box = pya.Box(die.right - margin, box.bottom, die.right, box.top)
        else:
            continue
        canvas.shapes(pin_layer).insert(box)
canvas.shapes(die_layer).insert(die)

# LEGEND
# Below the die, a swatch and the cell count of each unit, largest first.
entries = sorted(counts.items(), key=lambda item: -item[1])
swatch = int(round(min(die.height(), die.width() / 3) * 0.03))
columns = 3
column_width = die.width() // columns
legend_top = die.bottom - 2 * swatch
for position, (unit, count) in enumerate(entries):
    x = die.left + (position % columns) * column_width
    y = legend_top - (position // columns) * 2 * swatch
    layer = repair_layer if unit == "placement and repair" else layers[unit]
    canvas.shapes(layer).insert(pya.Box(x, y - swatch, x + swatch, y))
    text = pya.Text("%s  %d" % (unit, count), pya.Trans(x + int(1.5 * swatch), y - swatch))
    canvas.shapes(text_layer).insert(text)

# DRAWING
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(0.8 * swatch * layout.dbu))
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
cellview = view.cellview(index)
cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()

def show(layer_index, fill, frame, dither):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer_index).layer
    properties.source_datatype = 0
    properties.source_cellview = index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

show(die_layer, "#000000", "#ffffff", 1)
show(macro_layer, "#303048", "#a0a0ff", 0)
show(repair_layer, repair_colour, repair_colour, 0)
for position, (unit, layer_index) in enumerate(layers.items()):
    colour = own_colour if unit == "own logic" else colours[position % len(colours)]
    show(layer_index, colour, colour, 0)
show(pin_layer, "#ffffff", "#ffffff", 0)
show(text_layer, "#ffffff", "#ffffff", 1)

view.max_hier()
view.zoom_fit()
bounds = canvas.bbox()
height = int(width * bounds.height() / bounds.width())
view.save_image(os.environ["IMAGE_PNG"], width, height)
