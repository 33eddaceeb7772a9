import os
import re
import sys
from collections import Counter

import numpy as np
from openroad import Design, Tech

# Qt draws off screen, since the flow runs without a display.
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.QtCore as QtCore
import klayout.QtGui as QtGui

# UNITS
# First hierarchy level of an instance name, grouped by unit
UNITS = [
    ("SRS ingest", "#9467bd", ["u_ingest"]),
    ("channel store", "#17becf", ["u_chan_store"]),
    ("read port", "#1f4e9c", ["u_read_port"]),
    ("Gram tracker", "#2ca02c", ["u_tracker"]),
    ("MAC array", "#e6b000", ["u_mac_array"]),
    ("greedy selector", "#d62728", ["u_selector"]),
    ("result stream", "#ff7f0e", ["u_result_tx"]),
    ("control", "#8c564b", ["u_scheduler"]),
    ("register ring", "#e377c2", ["u_ring_node", "u_regs"]),
    ("clock tree, resets", "#8a8a8a", ["u_core_reset", "u_ring_reset"]),
]
CLOCK_UNIT = len(UNITS) - 1
UNIT_OF = {instance: index for index, (_, _, instances) in enumerate(UNITS) for instance in instances}

# SRAM KINDS
SRAM_KINDS = [
    (r"u_chan_store\.u_chan\[(\d+)\]", "channel store SRAMs", "u_chan_store.u_chan[0..7]", "u_chan[{}]"),
    (r"u_tracker\.g_gram\[(\d+)\]", "Gram SRAMs", "u_tracker.g_gram[0..3]", "u_gram[{}]"),
    (r"u_selector\.u_factor\[(\d+)\]", "factor SRAMs", "u_selector.u_factor[0..3]", "u_factor[{}]"),
    (r"u_tracker\.u_norm()", "norm SRAM", "u_tracker.u_norm", "u_norm"),
]

CENTER = int(QtCore.Qt.AlignCenter)
WIDTH = 900
MARGIN = 10
BACKGROUND = "#ffffff"
CORE_FILL = "#f2f2f0"
SRAM_FILL = "#4a5561"
LANE_FILL = "#9c7a00"
TEXT = "#202020"


def first_level(name):
    return name.replace("\\", "").split(".")[0]


def box_blur(values, radius):
    size = 2 * radius + 1
    padded = np.pad(values, radius)
    total = np.zeros((padded.shape[0] + 1, padded.shape[1] + 1))
    total[1:, 1:] = padded.cumsum(0).cumsum(1)
    window = total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]
    return window / (size * size)


def channels(text):
    return [int(text[start:start + 2], 16) for start in (1, 3, 5)]


def font(pixels, bold=False):
    result = QtGui.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def colour(text, alpha=255):
    result = QtGui.QColor(text)
    result.setAlpha(alpha)
    return result


def brush(text, alpha=255):
    return QtGui.QBrush(colour(text, alpha))


def pen(text, width=1.0):
    return QtGui.QPen(QtGui.QBrush(colour(text)), width)


def label_rect(center, text, pixels, bold):
    metrics = QtGui.QFontMetrics(font(pixels, bold))
    width = metrics.horizontalAdvance(text) + 8
    height = metrics.height() + 2
    return QtCore.QRectF(center[0] - width / 2, center[1] - height / 2, width, height)


def draw_label(painter, rect, text, pixels, bold, edge):
    painter.setPen(pen(edge, 2))
    painter.setBrush(brush("#ffffff", 220))
    painter.drawRoundedRect(rect, 3, 3)
    painter.setPen(pen(TEXT))
    painter.setFont(font(pixels, bold))
    painter.drawText(rect, CENTER, text)


def clear(rect, taken):
    inside = rect.left > MARGIN + 1 and rect.right < MARGIN + die_pixels[0] - 1 and rect.top > MARGIN + 1
    return inside and not any(rect.intersects(other.adjusted(-3, -3, 3, 3)) for other in taken)


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu

# SEED UNITS FROM NAMES
# Synthesis flattened the top, so only flops, clock gates and macros keep a
# hierarchical name. Every other cell is given a unit through its nets below.
cells = []
macros = []
labels = []
index_of = {}
unknown = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() != "CORE":
        continue
    else:
        cells.append(inst)
    name = inst.getName()
    unit = None
    level = first_level(name)
    if "." in name and level.startswith("u_"):
        if level not in UNIT_OF:
            unknown[level] += 1
        unit = UNIT_OF.get(level)
    index_of[inst.getId()] = len(labels)
    labels.append(unit)
if unknown:
    sys.exit(f"unit_picture: instances outside the unit table: {dict(unknown)}")
if not cells or not macros:
    sys.exit(f"unit_picture: {source} holds {len(cells)} cells and {len(macros)} macros")
unplaced = sum(1 for inst in cells + macros if not inst.isPlaced())
if unplaced or die_width <= 0:
    sys.exit(f"unit_picture: {source} has no die area or {unplaced} unplaced instances")

# CLOCK TREE CELLS
for inst in cells:
    position = index_of[inst.getId()]
    if labels[position] is None and any(
        term.getNet() is not None and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms()
    ):
        labels[position] = CLOCK_UNIT

# PROPAGATE THROUGH SIGNAL NETS
# An unnamed cell takes the unit most common among its nearest named neighbours.
members = []
nets_of = [[] for _ in labels]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    on_net = {index_of.get(term.getInst().getId()) for term in net.getITerms()}
    on_net = sorted(on_net - {None})
    if len(on_net) < 2:
        continue
    for position in on_net:
        nets_of[position].append(len(members))
    members.append(on_net)

frontier = {position for position, unit in enumerate(labels) if unit is not None}
while frontier:
    candidates = {other for position in frontier for net in nets_of[position] for other in members[net]}
    decided = {}
    for position in sorted(candidates):
        if labels[position] is not None:
            continue
        votes = Counter(labels[other] for net in nets_of[position] for other in members[net])
        del votes[None]
        decided[position] = votes.most_common(1)[0][0]
    for position, unit in decided.items():
        labels[position] = unit
    frontier = set(decided)

unreached = [inst.getName() for inst in cells if labels[index_of[inst.getId()]] is None]
if unreached:
    sys.exit(f"unit_picture: {len(unreached)} cells reach no named cell, for example {unreached[0]}")

# PICTURE SCALE
scale = (WIDTH - 2 * MARGIN) / die_width
die_pixels = (WIDTH - 2 * MARGIN, int(round(die_height * scale)))


def to_pixels(x, y):
    return MARGIN + (x - die.xMin() / dbu) * scale, MARGIN + (die.yMax() / dbu - y) * scale


def rect_of(box):
    x0, y1 = to_pixels(box.xMin() / dbu, box.yMin() / dbu)
    x1, y0 = to_pixels(box.xMax() / dbu, box.yMax() / dbu)
    return QtCore.QRectF(x0, y0, x1 - x0, y1 - y0)


# UNIT MAP
# Cell area is binned by pixel and smoothed over about 1.5 um, and each
# pixel takes the unit with most area, so units read as regions. Pixels
# under a tenth of cell area stay empty, which keeps the channels open.
area = np.zeros((len(UNITS), die_pixels[1], die_pixels[0]))
counts = Counter()
for inst in cells:
    unit = labels[index_of[inst.getId()]]
    counts[unit] += 1
    box = inst.getBBox()
    x, y = to_pixels((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    column = min(int(x - MARGIN), die_pixels[0] - 1)
    row = min(int(y - MARGIN), die_pixels[1] - 1)
    area[unit, row, column] += box.getDX() * box.getDY() / dbu / dbu

radius = max(1, int(round(1.5 * scale)))
pixel_area = 1 / scale**2
smooth = np.stack([box_blur(plane, radius) for plane in area]) / pixel_area
density = smooth.sum(0)
winner = smooth.argmax(0)
filled = density > 0.1

rgb = np.zeros(die_pixels[::-1] + (3,))
rgb[:] = channels(CORE_FILL)
for unit, (_, hex_colour, _) in enumerate(UNITS):
    where = filled & (winner == unit)
    strength = 0.9 * np.clip((density - 0.1) / 0.15, 0.5, 1)[where][:, None]
    rgb[where] = strength * channels(hex_colour) + (1 - strength) * rgb[where]
unit_image = np.ascontiguousarray(rgb.astype(np.uint8))

# MACRO KINDS
lanes = []
srams = []
for inst in macros:
    name = inst.getName().replace("\\", "")
    lane = re.fullmatch(r"u_mac_array\.(u_lane\[\d+\])", name)
    if lane:
        lanes.append((inst.getBBox(), lane.group(1)))
        continue
    for pattern, kind, span, short in SRAM_KINDS:
        match = re.match(pattern, name)
        if match:
            srams.append((inst.getBBox(), kind, span, short.format(match.group(1))))
            break
    else:
        sys.exit(f"unit_picture: macro {name} is neither a lane nor a known SRAM")

# LEGEND ENTRIES
entries = [(name, hex_colour, ", ".join(instances)) for name, hex_colour, instances in UNITS[:CLOCK_UNIT]]
entries.append((UNITS[CLOCK_UNIT][0], UNITS[CLOCK_UNIT][1], ""))
entries.append(("SRAM", SRAM_FILL, ""))
entries.append(("MAC lane partition", LANE_FILL, "csi_mac_lane"))

# CANVAS
LEGEND_ROW = 18
legend_top = MARGIN + die_pixels[1] + 30
legend_rows = -(-len(entries) // 3)
height = legend_top + legend_rows * LEGEND_ROW + 24 + MARGIN
app = QtGui.QGuiApplication([])
image = QtGui.QImage(WIDTH, height, QtGui.QImage.Format_ARGB32)
image.fill(QtGui.QColor(BACKGROUND))
painter = QtGui.QPainter(image)
painter.setRenderHint(QtGui.QPainter.Antialiasing, True)
painter.setRenderHint(QtGui.QPainter.TextAntialiasing, True)
# QImage keeps no copy of these bytes, so they are held until drawn.
unit_bytes = unit_image.tobytes()
unit_qimage = QtGui.QImage(unit_bytes, die_pixels[0], die_pixels[1], 3 * die_pixels[0], QtGui.QImage.Format_RGB888)
painter.drawImage(QtCore.QPointF(MARGIN, MARGIN), unit_qimage)

# MACROS AND LANES
taken = []
painter.setBrush(brush(LANE_FILL))
for box, lane in lanes:
    rect = rect_of(box)
    taken.append(rect)
    painter.setPen(pen("#202020", 1))
    painter.drawRect(rect)
    painter.setPen(pen("#ffffff"))
    painter.setFont(font(13, True))
    painter.drawText(rect, CENTER, f"MAC lane\n{lane}")

groups = {}
for box, kind, span, short in srams:
    rect = rect_of(box)
    taken.append(rect)
    groups.setdefault((kind, span), []).append(box)
    painter.setPen(pen("#202020", 1))
    painter.setBrush(brush(SRAM_FILL))
    painter.drawRect(rect)

    # Labels run up the macro, since the macros are tall and narrow.
    painter.save()
    painter.translate(rect.center())
    painter.rotate(-90)
    painter.setPen(pen("#ffffff"))
    painter.setFont(font(12 if rect.width > 30 else 10, True))
    painter.drawText(QtCore.QRectF(-rect.height / 2, -rect.width / 2, rect.height, rect.width), CENTER, short)
    painter.restore()

# SRAM KIND LABELS
# The south row is named under the die, the raised macros beside them.
core_bottom = block.getCoreArea().yMin() / dbu
die_bottom = MARGIN + die_pixels[1]
for (kind, span), boxes in groups.items():
    rects = [rect_of(box) for box in boxes]
    left = min(rect.left for rect in rects)
    right = max(rect.right for rect in rects)
    top = min(rect.top for rect in rects)
    bottom = max(rect.bottom for rect in rects)
    text = f"{kind} {span}"
    if min(box.yMin() for box in boxes) / dbu - core_bottom < 5:
        painter.setPen(pen(TEXT, 1))
        painter.drawLine(QtCore.QLineF(left, die_bottom + 5, right, die_bottom + 5))
        painter.drawLine(QtCore.QLineF(left, die_bottom + 2, left, die_bottom + 5))
        painter.drawLine(QtCore.QLineF(right, die_bottom + 2, right, die_bottom + 5))
        painter.setFont(font(12))
        painter.drawText(QtCore.QRectF(left, die_bottom + 6, right - left, 18), CENTER, text)
        continue
    size = label_rect((0, 0), text, 12, False)
    centers = [
        ((left + right) / 2 + shift, y)
        for shift in sorted(range(-300, 301, 5), key=abs)
        for y in (top - size.height / 2 - 3, bottom + size.height / 2 + 3)
    ]
    for center in centers:
        rect = label_rect(center, text, 12, False)
        if clear(rect, taken):
            draw_label(painter, rect, text, 12, False, SRAM_FILL)
            taken.append(rect)
            break
    else:
        painter.end()
        sys.exit(f"unit_picture: no room to name the {kind}")

# DIE OUTLINE
painter.setBrush(QtCore.Qt.NoBrush)
painter.setPen(pen("#202020", 1.5))
painter.drawRect(rect_of(die))

# UNIT LABELS
# Each unit is named where its own cells are densest, clear of macros and
# of labels already drawn. Units under about 60 um2 are named in the legend only.
reach = max(2, int(round(8 * scale)))
for unit, (name, hex_colour, _) in enumerate(UNITS[:CLOCK_UNIT]):
    own = filled & (winner == unit)
    if own.sum() / scale**2 < 60:
        continue
    score = box_blur(own.astype(float), reach)
    for flat in np.argsort(score, axis=None)[::-1][:20000]:
        row, column = divmod(int(flat), die_pixels[0])
        if score[row, column] < 0.3:
            break
        if not own[row, column]:
            continue
        rect = label_rect((MARGIN + column, MARGIN + row), name, 12, True)
        if clear(rect, taken):
            draw_label(painter, rect, name, 12, True, hex_colour)
            taken.append(rect)
            break

# LEGEND
column_width = (WIDTH - 2 * MARGIN) / 3
painter.setFont(font(12))
for position, (name, hex_colour, detail) in enumerate(entries):
    row, column = divmod(position, 3)
    x = MARGIN + column * column_width
    y = legend_top + row * LEGEND_ROW
    painter.setPen(pen("#202020", 0.5))
    painter.setBrush(brush(hex_colour))
    painter.drawRect(QtCore.QRectF(x, y + 2, 12, 12))
    painter.setPen(pen(TEXT))
    painter.drawText(QtCore.QPointF(x + 18, y + 13), f"{name} ({detail})" if detail else name)

# SOURCE AND SCALE
bar = 50 * scale
y = legend_top + legend_rows * LEGEND_ROW + 4
painter.setPen(pen(TEXT, 1.5))
painter.drawLine(QtCore.QLineF(MARGIN, y + 7, MARGIN + bar, y + 7))
painter.drawLine(QtCore.QLineF(MARGIN, y + 3, MARGIN, y + 11))
painter.drawLine(QtCore.QLineF(MARGIN + bar, y + 3, MARGIN + bar, y + 11))
painter.setFont(font(11))
painter.drawText(QtCore.QPointF(MARGIN + bar + 6, y + 11), "50 um")
caption = f"{block.getName()}, {os.path.basename(source)}, die {die_width:.1f} x {die_height:.1f} um"
right = int(QtCore.Qt.AlignRight | QtCore.Qt.AlignVCenter)
painter.drawText(QtCore.QRectF(MARGIN, y, WIDTH - 2 * MARGIN, 16), right, caption)
painter.end()

if not image.save(target, "PNG"):
    sys.exit(f"unit_picture: could not write {target}")
for unit, (name, _, _) in enumerate(UNITS):
    print(f"unit_picture: {name}: {counts[unit]} cells")
print(f"unit_picture: wrote {target} ({WIDTH} x {height} px)")
