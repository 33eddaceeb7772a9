import math
import re
import sys

import odb
from openroad import Design, Tech


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def find(block, master, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        match = re.search(pattern, inst.getName().replace("\\", ""))
        if match:
            found[int(match.group(1)) if match.groups() else 0] = inst
    if not found:
        sys.exit(f"macros: no {master} matches {pattern}")
    return [found[k] for k in sorted(found)]


def main():
    source, settings_file, target = sys.argv[1:4]
    setting = read_settings(settings_file)
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    def um(value):
        return int(round(value * dbu))

    # Macro origins go on the placement grid, so rows and tracks line up beside them.
    site_width = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()

    # The SRAMs' M4 pins lie at two phases of the M4 pitch (0 and 36 nm past a
    # track, counted from the macro's origin). Detailed routing found no path
    # to a pin a quarter pitch off its track, so a macro's origin goes on a
    # common multiple of the M4 pitch and of a row pair (2.16 um), which puts
    # the first phase on the tracks.
    layers = tech.getDB().getTech()
    m4 = block.findTrackGrid(layers.findLayer("M4")).getGridPatternY(0)[2]
    y_step = math.lcm(2 * row_height, m4)

    def on_grid(x, y):
        x = core.xMin() + round((x - core.xMin()) / site_width) * site_width
        y = -(-y // y_step) * y_step
        return x, y

    def place(inst, x, y, orient):
        x, y = on_grid(x, y)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"macros: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
        return box

    # SRAM ROW
    # West to east the channel macros, then the Gram macros, in pairs whose
    # pins face a shared channel. A macro's pins are on its west edge, so the
    # west macro of each pair is mirrored.
    row = find(block, "fakeram_256x128", r"u_chan\[(\d+)\]") + \
        find(block, "fakeram_256x128", r"gram\[(\d+)\]")
    channel = um(setting["sram_channel"])
    width = row[0].getMaster().getWidth()
    row_width = len(row) * width + len(row) // 2 * channel
    x = core.xMin() + (core.dx() - row_width) // 2
    boxes = []
    for index, inst in enumerate(row):
        west_of_pair = index % 2 == 0
        boxes.append(place(inst, x, core.yMin(), "MY" if west_of_pair else "R0"))
        x = boxes[-1].xMax() + (channel if west_of_pair else 0)
    row_top = max(box.yMax() for box in boxes)

    # The placer filled the channels with logic, and global routing then
    # overflowed in them, so they are kept for wires and repair buffers.
    for west, east in zip(boxes[0::2], boxes[1::2]):
        blockage = odb.dbBlockage_create(block, west.xMax(), core.yMin(), east.xMin(), row_top)
        blockage.setSoft()
        print(f"macros: soft blockage over the channel at x {west.xMax() / dbu:.3f}")

    # CHANNEL MOUTHS
    # Each channel's nets leave it at its north end, beside the pins of the
    # cells there. Over each mouth, from mouth_side um beyond both channel
    # edges up to mouth_depth um above the row, global placement may fill only
    # mouth_density percent of the sites, so that the room goes to the wires.
    # The blockage is soft, since the legalizer takes any other blockage as
    # closed and then finds the tap cells under it outside the rows.
    side = um(setting["mouth_side"])
    depth = um(setting["mouth_depth"])
    for west, east in zip(boxes[0::2], boxes[1::2]):
        blockage = odb.dbBlockage_create(block, west.xMax() - side, row_top, east.xMin() + side, row_top + depth)
        blockage.setSoft()
        blockage.setMaxDensity(setting["mouth_density"])
        print(f"macros: {setting['mouth_density']:g}% blockage over the mouth at x {west.xMax() / dbu:.3f}")

    # The strips between the row's ends and the core's edges are too narrow
    # for logic: the placer packed the ingest there, far from its loads, and
    # its wires crowded the west end of the row. They too keep only buffers.
    for west, east in ((core.xMin(), boxes[0].xMin()), (boxes[-1].xMax(), core.xMax())):
        if east > west:
            blockage = odb.dbBlockage_create(block, west, core.yMin(), east, row_top)
            blockage.setSoft()
            print(f"macros: soft blockage over the strip at x {west / dbu:.3f}")

    # LANES
    # The lanes stand side by side above the point where the west and east
    # halves of the channel macros meet, since both operand halves end there.
    lanes = find(block, "csi_mac_lane", r"u_lane\[(\d+)\]")
    middle = (boxes[3].xMax() + boxes[4].xMin()) // 2
    lane_width = lanes[0].getMaster().getWidth()
    lane_gap = um(setting["lane_gap"])
    span = len(lanes) * lane_width + (len(lanes) - 1) * lane_gap
    x = middle - span // 2
    lane_y = row_top + um(setting["lane_row_gap"])
    # A lane's pins sit on its own tracks, which start where the top's do, so
    # its origin goes on a common multiple of the site and of the vertical
    # tracks of its pin layers. Off their tracks by half a pitch, two M5 pins
    # had no access point in detailed routing.
    step = site_width
    for layer in ("M3", "M5"):
        grid = block.findTrackGrid(layers.findLayer(layer))
        step = math.lcm(step, grid.getGridPatternX(0)[2])
    for inst in lanes:
        x = round(x / step) * step
        box = place(inst, x, lane_y, "R0")
        if box.xMin() % step:
            sys.exit(f"macros: {inst.getName()} is off the tracks of its pins")
        x = box.xMax() + lane_gap
    lanes_east = box.xMax()

    # FACTOR AND NORM MACROS
    # They stand in one row above the Gram macros, pins west, flush with the
    # core's east edge so that no short rows are left beside them.
    small = find(block, "fakeregfile_128x64", r"u_factor\[(\d+)\]") + \
        find(block, "fakeram7_256x32", r"u_norm\.")
    gap = um(setting["small_macro_gap"])
    x = core.xMax()
    y = row_top + um(setting["small_macro_row_gap"])
    for inst in reversed(small):
        x -= inst.getMaster().getWidth()
        box = place(inst, x, y, "R0")
        x = box.xMin() - gap
    if box.xMin() < lanes_east + gap:
        sys.exit("macros: the factor and norm macros overlap the lanes")

    odb.write_db(tech.getDB(), target)


main()
