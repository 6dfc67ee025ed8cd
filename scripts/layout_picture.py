# Draws a placement by unit from the dump of placement_dump.tcl, as a PNG.
#   $PYTHON_EXE scripts/layout_picture.py DUMP OUT.png WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

dump, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#aec7e8", "#ffbb78"]
fixed = {"macro": "#404040", "other": "#d8d8d8"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
die = None
with open(dump) as lines:
    for line in lines:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if group == "die":
            die = box
            continue
        if group == "tap":
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)
outline = layout.layer(1000, 0, "die")
top.shapes(outline).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.add_missing_layers()
colours = iter(palette)
legend = []
for node in view.each_layer():
    group = layout.get_info(node.layer_index()).name
    colour = "#000000" if group == "die" else fixed.get(group) or next(colours, "#7f7f7f")
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if group == "die" else 0
    node.width = 1
    if group != "die":
        legend.append(f"{group} {colour}")
view.max_hier()
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
height = max(1, int(width * die.height() / die.width()))
view.save_image(out, width, height)
print("\n".join(legend))
