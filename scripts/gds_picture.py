# Draws the routing metal of a GDS as a PNG, one colour per layer from M2 up.
#   $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png WIDTH
import sys

import klayout.lay as lay

gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ASAP7 stream numbers of M2 to M7, lowest first, so that upper layers draw on top
metals = [(20, 0xd62728), (30, 0x2ca02c), (40, 0x1f77b4), (50, 0xff7f0e), (60, 0x9467bd), (70, 0x8c564b)]

view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for number, colour in metals:
    layer = lay.LayerProperties()
    layer.source = f"{number}/0"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
view.set_config("text-visible", "false")
view.set_config("cell-box-flag", "false")
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}")
