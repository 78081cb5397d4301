# Unit picture

import os
import pya

unit_map = os.environ["UNIT_MAP"]
picture = os.environ["IMAGE"]

# read the cells' boxes
boxes = []
with open(unit_map) as lines:
    for line in lines:
        fields = line.split()
        boxes.append((fields[0], pya.DBox(*(float(value) for value in fields[1:5]))))

# Colour per unit, drawn in this order, with as many lanes as the map holds
lane_colours = [0x1f77b4, 0x17becf, 0x2ca02c, 0xbcbd22]
lanes = sorted({int(name[4:]) for name, box in boxes if name.startswith("lane")})
if lanes != list(range(len(lanes))) or len(lanes) > len(lane_colours):
    raise RuntimeError(f"render_units: lanes {lanes} in {unit_map}, expected 1 to {len(lane_colours)} lanes from lane 0")
colours = [("other", 0xb0b0b0)]
colours += [(f"lane{lane}", lane_colours[lane]) for lane in lanes]
colours += [
    ("read", 0xd62728),
    ("order", 0x9467bd),
    ("control", 0xff7f0e),
    ("macro", 0x505050),
    ("spare", 0x000000),
    ("spare_used", 0xff00ff),
]

# build a layout with one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
for index, (name, colour) in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0)
outline = layout.layer(100, 0)

for name, box in boxes:
    if name == "die":
        top.shapes(outline).insert(box)
    elif name in layers:
        top.shapes(layers[name]).insert(box)
    else:
        raise RuntimeError(f"render_units: unit {name} in {unit_map} has no colour")

# draw filled boxes, the die as a frame
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
for number, (name, colour) in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = f"100/0@{index + 1}"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 606)
print("wrote " + picture)
