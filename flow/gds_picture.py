"""Draws a GDS's signal routing layers, M2 to M7, into a PNG for the run records.

Usage: python3 flow/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import sys

import klayout.lay as lay

# GDS layer numbers of the kit's routing layers, datatype 0, lowest first.
# M8 and M9 carry only the grid's straps and would hide the rest.
METALS = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
COLORS = [0x4060ff, 0x20b020, 0xe03030, 0xc0a000, 0xa040c0, 0x00b0b0]

gds, png = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for (name, number), color in zip(METALS, COLORS):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} px")
