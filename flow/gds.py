import os
import re
import sys

import pya

top = os.environ["DESIGN"]
def_file, gds_file = sys.argv[1:3]

# LAYERS AND VIEWS
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split() + os.environ.get("BLOCK_GDS", "").split():
    layout.read(gds)

# MERGE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# SRAM macros have no layout in the kit, so they stay empty cells here.
allowed_empty = re.compile(r"^(fakeram|fakeregfile)")
empty = [c.name for c in result.each_cell()
         if c.is_empty() and c.name != top and not allowed_empty.match(c.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
# Cell timestamps are written as zero, so that the same layout gives the same
# file and the top's final stage is not run again for a lane rebuilt unchanged.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
