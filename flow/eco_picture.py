import os
import sys

import odb
from openroad import Design, Tech

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.QtCore as QtCore
import klayout.QtGui as QtGui

# The unit picture's scale, so that the marks land on its map
WIDTH = 900
MARGIN = 10
CELL = "#000000"
NET = "#0050ff"
CLOCK_NET = "#00a000"

# Arguments: database, the ECO stage's list of changes, the unit picture, the
# picture to write and the release's name for its legend.
if len(sys.argv) != 6:
    sys.exit("usage: eco_picture.py DATABASE CHANGES UNITS_PNG TARGET RELEASE")
database, changes, unit_png, target, release = sys.argv[1:6]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = (WIDTH - 2 * MARGIN) / ((die.xMax() - die.xMin()) / dbu)


def to_pixels(x, y):
    return MARGIN + (x / dbu - die.xMin() / dbu) * scale, MARGIN + (die.yMax() / dbu - y / dbu) * scale


# CHANGES
# A removed cell is counted in the legend; it is no longer in the database.
cells = []
nets = []
removed = []
with open(changes) as handle:
    for line in handle:
        kind, name = line.split()[:2]
        if kind not in ("cell", "net", "removed"):
            sys.exit(f"eco_picture: unknown line in {changes}: {line.strip()}")
        if kind == "removed":
            if block.findInst(name) is not None:
                sys.exit(f"eco_picture: removed cell {name} of {changes} is still in {database}")
            removed.append(name)
            continue
        found = block.findInst(name) if kind == "cell" else block.findNet(name)
        if found is None:
            sys.exit(f"eco_picture: {kind} {name} of {changes} is not in {database}")
        (cells if kind == "cell" else nets).append(found)
if not cells:
    sys.exit(f"eco_picture: no cell in {changes}")

app = QtGui.QGuiApplication([])
units = QtGui.QImage(unit_png)
if units.isNull():
    sys.exit(f"eco_picture: {unit_png} cannot be read")
image = QtGui.QImage(units.width(), units.height() + 24, QtGui.QImage.Format_ARGB32)
image.fill(QtGui.QColor("#ffffff"))
painter = QtGui.QPainter(image)
painter.drawImage(QtCore.QPointF(0, 0), units)
painter.setRenderHint(QtGui.QPainter.Antialiasing, True)

# ROUTED NETS
# Each rerouted net is drawn as its wires' segments, clock nets apart.
segments = 0
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    colour = CLOCK_NET if net.getSigType() == "CLOCK" else NET
    painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor(colour)), 0.8))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and point != previous:
                painter.drawLine(QtCore.QPointF(*to_pixels(*previous)), QtCore.QPointF(*to_pixels(*point)))
                segments += 1
            previous = point

# NEW CELLS
# A cell is drawn at least 3 pixels wide, so each one shows.
painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor("#ffffff")), 0.5))
painter.setBrush(QtGui.QBrush(QtGui.QColor(CELL)))
for inst in cells:
    box = inst.getBBox()
    x0, y1 = to_pixels(box.xMin(), box.yMin())
    x1, y0 = to_pixels(box.xMax(), box.yMax())
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_width = max((x1 - x0) / 2, 1.5)
    half_height = max((y1 - y0) / 2, 1.5)
    painter.drawRect(QtCore.QRectF(cx - half_width, cy - half_height, 2 * half_width, 2 * half_height))

# LEGEND
painter.setFont(QtGui.QFont("DejaVu Sans", 11))
painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor("#202020")), 1.0))
text = f"Release {release} ECO: {len(cells)} new cells (black), "
if removed:
    text += f"{len(removed)} removed, "
text += f"{len(nets)} rerouted nets (blue, clock leaves green)"
painter.drawText(QtCore.QRectF(MARGIN, image.height() - 22, WIDTH - 2 * MARGIN, 18),
                 int(QtCore.Qt.AlignLeft | QtCore.Qt.AlignVCenter), text)
painter.end()
if not image.save(target):
    sys.exit(f"eco_picture: {target} was not written")
print(f"eco_picture: {len(cells)} cells, {len(nets)} nets, {segments} wire segments drawn in {target}")
