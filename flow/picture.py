import sys

import klayout.db as db
import klayout.lay as lay

# Flops take the colour of their unit, other cells one colour.
COLORS = {
    "die": 0x808080, "sram": 0x3c3c3c, "lane": 0xc8a000, "logic": 0x35506e, "clock": 0xffffff,
    "flop:u_selector": 0xe41a1c, "flop:u_tracker": 0x4daf4a, "flop:u_ingest": 0xb15fd3,
    "flop:u_result_tx": 0xff7f00, "flop:u_chan_store": 0x00d0d0, "flop:u_regs": 0xf781bf,
    "flop:u_ring_node": 0xf781bf, "flop:u_scheduler": 0xa65628, "flop:u_read_port": 0x7fffd4,
}
ORDER = ["die", "sram", "lane", "logic", "clock"]

boxes_file, png_file = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
numbers = {}
for line in open(boxes_file):
    kind, *coords = line.split()
    x0, y0, x1, y1 = (float(c) for c in coords)
    if kind not in numbers:
        numbers[kind] = len(numbers) + 1
    shapes = top.shapes(layout.layer(numbers[kind], 0))
    if kind == "die":
        points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        shapes.insert(db.DPath(points, 0.6))
    else:
        shapes.insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in sorted(numbers, key=lambda k: ORDER.index(k) if k in ORDER else len(ORDER)):
    props = lay.LayerPropertiesNode()
    props.source = f"{numbers[kind]}/0"
    color = COLORS.get(kind, 0x1f78b4)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
print(f"picture: wrote {png_file}")
