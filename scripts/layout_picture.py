# usage: klayout -zz -rd def=DEF -rd lefs="LEF.." -rd out=PNG -rd width=600 -r scripts/layout_picture.py
import sys

import pya


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


for name in ("def", "lefs", "out", "width"):
    if not globals().get(name):
        fail(f"-rd {name}= is missing")

# sizes and classes of the lef macros; fill, decap and taps are left out of the picture
sizes = {}
blocks = set()
physical = set()
macro = None
for path in lefs.split():
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) > 3 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) > 1 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(macro)
        elif macro and len(words) > 2 and words[0] == "CLASS" and words[2] in ("SPACER", "WELLTAP"):
            physical.add(macro)
        elif macro and words[:2] == ["END", macro]:
            macro = None

# placements only: no wires, vias or pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False
config.create_other_layers = False

layout = pya.Layout()
layout.read(globals()["def"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{globals()['def']} gives {len(tops)} top cells")
top = tops[0]

# flat boxes: standard cells, macros and the die
cells_layer = layout.layer(pya.LayerInfo(1, 0, "cells"))
macros_layer = layout.layer(pya.LayerInfo(2, 0, "macros"))
die_layer = layout.layer(pya.LayerInfo(3, 0, "die"))
macros = 0
cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name in physical:
        continue
    size_x, size_y = sizes[name]
    box = pya.Box(0, 0, int(round(size_x / layout.dbu)), int(round(size_y / layout.dbu))).transformed(instance.trans)
    if name in blocks:
        top.shapes(macros_layer).insert(box)
        macros += 1
    else:
        top.shapes(cells_layer).insert(box)
        cells += 1
if cells == 0 or macros == 0:
    fail(f"{cells} cells and {macros} macros found")
die = top.bbox()
top.shapes(die_layer).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.show_layout(layout, False)
view.clear_layers()
for layer, color, frame in ((die_layer, 0xffffff, 0x303030), (cells_layer, 0x4f7fbf, 0x4f7fbf),
                            (macros_layer, 0xc8b560, 0x6b5a1e)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 2 if layer == die_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

image_width = int(width)
image_height = int(round(image_width * die.height() / die.width()))
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, die.to_dtype(layout.dbu).enlarged(1.0, 1.0), False)
print(f"layout_picture: {cells} cells and {macros} macros of {top.name}, {image_width} x {image_height} pixels, written to {out}")
