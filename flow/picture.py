import os
import re

import pya

# INPUTS
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu

# Outlines come from each macro's SIZE in the LEFs, since the reader leaves the cells empty.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(),
                                               re.MULTILINE | re.DOTALL):
            sizes[name] = pya.Box(0, 0, int(round(float(width) / dbu)), int(round(float(height) / dbu)))
with open(def_file) as design:
    x1, y1, x2, y2 = (int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design.read()).groups())
units = int(round(1 / dbu))
die = pya.Box(x1 * units // 1000, y1 * units // 1000, x2 * units // 1000, y2 * units // 1000)

# CELL CLASSES
# Instance outlines are redrawn flat in a layout of their own, one layer a class.
classes = [
    ("macros", r"^RM_", 0x8a8a8a),
    ("registers", r"^sg13g2_(s?df|dl)", 0x2f6fd0),
    ("clock gates and muxes", r"^sg13g2_(slgcp|lgcp|mux2_2)", 0xe0a000),
    ("buffers and inverters", r"^sg13g2_(buf|inv|dlygate)", 0x30a050),
    ("logic", r".", 0xc04040),
]
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("pcr_core")
layers = [picture.layer(index + 1, 0) for index in range(len(classes))]
outline_layer = picture.layer(20, 0)
pin_layer = picture.layer(21, 0)
text_layer = picture.layer(22, 0)
density_layers = [picture.layer(30 + level, 0) for level in range(5)]
congestion_layer = picture.layer(40, 0)

cell_boxes = []
placed = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.cplx_trans)
    placed.append((name, box))
    for index, (label, pattern, color) in enumerate(classes):
        if re.match(pattern, name):
            canvas.shapes(layers[index]).insert(box)
            if index > 0:
                cell_boxes.append(box)
            break
canvas.shapes(outline_layer).insert(pya.Box(die))

# PINS
# Pins are under a micron wide, so each is drawn as a 12 by 24 um mark on the block's edge.
mark_width = int(12 / dbu)
mark_height = int(24 / dbu)
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if "PIN" not in info.name.upper():
        continue
    for shape in top.shapes(layer_index).each():
        if shape.is_text():
            continue
        centre = shape.bbox().center()
        y = die.bottom if centre.y - die.bottom < die.top - centre.y else die.top - mark_height
        canvas.shapes(pin_layer).insert(pya.Box(centre.x - mark_width // 2, y, centre.x + mark_width // 2, y + mark_height))

# LEGEND
x = die.left
y = die.bottom - int(60 / dbu)
for layer, label in [(layers[index], classes[index][0]) for index in range(len(classes))] + [(pin_layer, "pins")]:
    canvas.shapes(layer).insert(pya.Box(x, y, x + int(30 / dbu), y + int(30 / dbu)))
    canvas.shapes(text_layer).insert(pya.Text(label, pya.Trans(x + int(40 / dbu), y + int(8 / dbu))))
    x += int((80 + 18 * len(label)) / dbu)

# MACRO CHANNEL
# The channel lies between the FIFO row (pins north) and the re-binner row (pins south).
macros = sorted([box for name, box in placed if name.startswith("RM_IHPSG13_2P")], key=lambda box: box.bottom)
channel = pya.Box(min(box.left for box in macros), macros[0].top, die.right, macros[-1].bottom)

# Cell density in 20 um bins, over the rows' area, in five levels.
bin_size = int(20 / dbu)
region = pya.Region(cell_boxes)
bins = []
for x in range(channel.left, channel.right, bin_size):
    for y in range(channel.bottom, channel.top, bin_size):
        tile = pya.Box(x, y, min(x + bin_size, channel.right), min(y + bin_size, channel.top))
        used = (region & pya.Region(tile)).area()
        bins.append((tile, used / tile.area()))
for tile, density in bins:
    level = min(4, int(density * 5))
    canvas.shapes(density_layers[level]).insert(tile)
channel_density = sum(density * tile.area() for tile, density in bins) / channel.area()

# Global-route congestion: each reported box, as 'bbox = ( x1, y1 ) - ( x2, y2 )' in microns.
hot = 0
if os.path.exists(congestion):
    with open(congestion) as report:
        for match in re.finditer(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", report.read()):
            x1, y1, x2, y2 = (int(float(value) / dbu) for value in match.groups())
            box = pya.Box(x1, y1, x2, y2)
            canvas.shapes(congestion_layer).insert(box)
            if box.overlaps(channel):
                hot += 1

with open(out + "_channel.txt", "w") as summary:
    summary.write("channel %.1f x %.1f um at (%.1f, %.1f)\n" % (channel.width() * dbu, channel.height() * dbu,
                                                             channel.left * dbu, channel.bottom * dbu))
    summary.write("cell_density_pct %.1f\n" % (100 * channel_density))
    summary.write("densest_bin_pct %.1f\n" % (100 * max(density for tile, density in bins)))
    summary.write("congested_gcell_boxes_in_channel %d\n" % hot)

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()


def render(path, box, width, styles):
    view.clear_layers()
    for layer, color, pattern in styles:
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@1" % (picture.get_info(layer).layer, picture.get_info(layer).datatype)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(box)
    view.save_image(path, width, int(width * box.height() / box.width()))


# Whole block, with a legend under it.
frame = pya.DBox(die.left * dbu - 20, die.bottom * dbu - 80, die.right * dbu + 20, die.top * dbu + 40)
styles = [(layers[index], color, 0) for index, (label, pattern, color) in enumerate(classes)]
styles += [(outline_layer, 0x000000, 1), (pin_layer, 0x000000, 0), (text_layer, 0x000000, 0)]
render(out + ".png", frame, 1200, styles)

# Macro channel: density from pale (under 20%) to red (80% and over), congested boxes hatched.
channel_frame = pya.DBox(channel.left * dbu - 20, macros[0].bottom * dbu - 20, channel.right * dbu + 20,
                         macros[-1].top * dbu + 20)
shades = [0xf0f0ff, 0xb0c8f0, 0x70a0e0, 0xe09040, 0xc02020]
styles = [(layers[0], 0x8a8a8a, 0)] + [(density_layers[level], color, 0) for level, color in enumerate(shades)]
styles += [(congestion_layer, 0xff00ff, 5), (outline_layer, 0x000000, 1)]
render(out + "_channel.png", channel_frame, 1200, styles)
