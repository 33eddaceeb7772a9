import os
import re
import sys

import odb
from openroad import Design, Tech

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.QtCore as QtCore
import klayout.QtGui as QtGui

# The unit picture's scale, so that the marks land on its map
WIDTH = 900
MARGIN = 10
PORT = "core_clk"
DEPTH = 3
TRUNK = "#000000"
LEVELS = ["#e8001c", "#0058e0", "#00a040", "#e07800"]
TAPS = "#a000c8"
LINE_WIDTH = {"trunk": 3.0, 1: 2.4, 2: 2.0, 3: 1.7, "taps": 1.0}

if len(sys.argv) != 4:
    sys.exit("usage: openroad -no_init -exit -python flow/tree_picture.py DB.odb UNITS.png OUT.png")
database, unit_png, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = (WIDTH - 2 * MARGIN) / ((die.xMax() - die.xMin()) / dbu)


def to_pixels(x, y):
    return MARGIN + (x / dbu - die.xMin() / dbu) * scale, MARGIN + (die.yMax() / dbu - y / dbu) * scale


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def find(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"tree_picture: {name} is not in {database}")
    return inst


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]


# A repair buffer has one input and one output and none of the tree's own names.
def is_repair(inst):
    if re.match(r"clk(buf|tap|relay|feed|pad)_", inst.getName()):
        return False
    terms = [term for term in inst.getMaster().getMTerms() if term.getSigType() == "SIGNAL"]
    return len(terms) == 2 and output_net(inst) is not None


# A net and the nets behind any repair buffers on it
def follow(net):
    nets, repairs, ends = [], [], []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        nets.append(current)
        for inst in loads(current):
            if is_repair(inst):
                repairs.append(inst)
                pending.append(output_net(inst))
            else:
                ends.append(inst)
    return nets, repairs, ends


# PORT AND TRUNK
bterm = block.findBTerm(PORT)
if bterm is None or bterm.getNet() is None:
    sys.exit(f"tree_picture: {database} has no connected port {PORT}")
port_buffer = find(f"clkbuf_port_{PORT}")
root = find(f"clkbuf_0_{PORT}")
if port_buffer.getName() not in [inst.getName() for inst in loads(bterm.getNet())]:
    sys.exit(f"tree_picture: clkbuf_port_{PORT} is not on port {PORT}")
trunk_nets, trunk_repairs, trunk_ends = follow(output_net(port_buffer))
trunk_names = [inst.getName() for inst in trunk_ends]
if root.getName() not in trunk_names:
    sys.exit(f"tree_picture: the trunk from clkbuf_port_{PORT} does not reach clkbuf_0_{PORT}")
trunk_nets.insert(0, bterm.getNet())

# TAP BRANCH
# The head exists only where the port buffer drives the taps apart from the trunk.
head = block.findInst(f"clkbuf_taps_{PORT}")
branch_nets, branch_repairs, branch_ends = [], [], []
if head is not None:
    if head.getName() not in trunk_names:
        sys.exit(f"tree_picture: clkbuf_taps_{PORT} is not driven from the trunk")
    branch_nets, branch_repairs, branch_ends = follow(output_net(head))
taps = [inst for inst in trunk_ends + branch_ends if inst.getName().startswith("clktap_early_")]
relays = []
tap_nets = []
for tap in taps:
    pending = [output_net(tap)]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        tap_nets.append(net)
        for inst in loads(net):
            if inst.getName().startswith("clkrelay_early_"):
                relays.append(inst)
                pending.append(output_net(inst))
known = {inst.getName() for inst in taps + [root] + ([head] if head is not None else [])}
others = [inst.getName() for inst in trunk_ends + branch_ends if inst.getName() not in known]
if others:
    print(f"tree_picture: {len(others)} other loads on the trunk and tap branch, for example {others[0]}")

# UPPER LEVELS
# Buffers are named clkbuf_LEVEL_INDEX_STEP, so a level can hold a chain of
# steps. A net takes the colour of the lowest level it feeds.
levels = {level: [] for level in range(DEPTH + 1)}
level_of = {}
for inst in block.getInsts():
    match = re.fullmatch(rf"clkbuf_(\d+)_[0-9_]*{PORT}", inst.getName())
    if match and int(match.group(1)) <= DEPTH:
        levels[int(match.group(1))].append(inst)
        level_of[inst.getName()] = int(match.group(1))
for level, buffers in levels.items():
    if not buffers:
        sys.exit(f"tree_picture: no level {level} buffer of {PORT} in {database}")

level_nets = []
level_repairs = []
level_taps = []
for level in range(DEPTH + 1):
    for inst in levels[level]:
        nets, repairs, ends = follow(output_net(inst))
        fed = [level_of[end.getName()] for end in ends if end.getName() in level_of]
        if fed:
            level_nets += [(net, min(fed)) for net in nets]
            level_repairs += [(repair, min(fed)) for repair in repairs]
            level_taps += [end for end in ends if end.getName().startswith("clktap_early_")]

# CANVAS
app = QtGui.QGuiApplication([])
units = QtGui.QImage(unit_png)
if units.isNull():
    sys.exit(f"tree_picture: {unit_png} cannot be read")
if units.width() != WIDTH:
    sys.exit(f"tree_picture: {unit_png} is {units.width()} px wide, not the unit picture's {WIDTH}")
image = QtGui.QImage(units.width(), units.height() + 26, QtGui.QImage.Format_ARGB32)
image.fill(QtGui.QColor("#ffffff"))
painter = QtGui.QPainter(image)
painter.drawImage(QtCore.QPointF(0, 0), units)
painter.setRenderHint(QtGui.QPainter.Antialiasing, True)

# The units are washed out so that the tree reads over them.
x0, y1 = to_pixels(die.xMin(), die.yMin())
x1, y0 = to_pixels(die.xMax(), die.yMax())
painter.fillRect(QtCore.QRectF(x0, y0, x1 - x0, y1 - y0), QtGui.QColor(255, 255, 255, 150))

# LANE GAPS
lanes = sorted((inst.getBBox() for inst in block.getInsts()
                if re.fullmatch(r"u_mac_array\.u_lane\[\d+\]", inst.getName().replace("\\", ""))),
               key=lambda box: box.xMin())
gaps = [(left.xMax(), max(left.yMin(), right.yMin()), right.xMin(), min(left.yMax(), right.yMax()))
        for left, right in zip(lanes, lanes[1:])]


# Length of a segment inside a gap, clipped by Liang and Barsky's method
def length_in_gaps(start, end):
    total = 0.0
    dx, dy = end[0] - start[0], end[1] - start[1]
    for gap_x0, gap_y0, gap_x1, gap_y1 in gaps:
        low, high = 0.0, 1.0
        for step, room in ((-dx, start[0] - gap_x0), (dx, gap_x1 - start[0]),
                           (-dy, start[1] - gap_y0), (dy, gap_y1 - start[1])):
            if step == 0:
                if room < 0:
                    high = -1.0
            elif step < 0:
                low = max(low, room / step)
            else:
                high = min(high, room / step)
        if high > low:
            total += (high - low) * (abs(dx) + abs(dy)) / dbu
    return total


# NET SEGMENTS
# Routed nets give their wires' segments, others straight lines from the
# driver to each load.
def segments_of(net):
    found = []
    wire = net.getWire()
    if wire is not None:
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
                point = tuple(decoder.getPoint()[:2])
                if previous is not None and point != previous:
                    found.append((previous, point))
                previous = point
    if found:
        return found, True
    drivers = [center(iterm.getInst().getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [center(pin.getBBox()) for term in net.getBTerms() for pin in term.getBPins()]
    if drivers:
        found = [(drivers[0], center(iterm.getInst().getBBox())) for iterm in net.getITerms() if iterm.isInputSignal()]
    return found, False


groups = [("taps", TAPS, tap_nets + branch_nets)]
groups += [(level, LEVELS[level], [net for net, fed in level_nets if fed == level]) for level in range(DEPTH, 0, -1)]
groups.append(("trunk", TRUNK, trunk_nets))
drawn = []
routed = 0
nets_drawn = 0
for kind, colour, nets in groups:
    lines = []
    for net in nets:
        found, from_wire = segments_of(net)
        lines += found
        routed += from_wire
        nets_drawn += 1
    drawn.append((kind, colour, lines))
segments = sum(len(lines) for _, _, lines in drawn)
if segments == 0:
    painter.end()
    sys.exit(f"tree_picture: nothing of the {PORT} tree was drawn from {database}")

# A white edge under the trunk and the levels keeps them apart from the taps.
for kind, colour, lines in drawn:
    width = LINE_WIDTH[kind]
    passes = [(colour, 190, width)] if kind == "taps" else [("#ffffff", 255, width + 1.6), (colour, 255, width)]
    for pass_colour, alpha, pass_width in passes:
        shade = QtGui.QColor(pass_colour)
        shade.setAlpha(alpha)
        painter.setPen(QtGui.QPen(QtGui.QBrush(shade), pass_width,
                                  QtCore.Qt.SolidLine, QtCore.Qt.RoundCap))
        for start, end in lines:
            painter.drawLine(QtCore.QPointF(*to_pixels(*start)), QtCore.QPointF(*to_pixels(*end)))

# CELLS
# Marks have a fixed size, since most clock buffers are a pixel or two wide here.
def mark(inst, colour, size, shape="square", hollow=False):
    x, y = to_pixels(*center(inst.getBBox()))
    painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor(colour if hollow else "#ffffff")), 1.2 if hollow else 0.8))
    painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff" if hollow else colour)))
    rect = QtCore.QRectF(x - size / 2, y - size / 2, size, size)
    if shape == "diamond":
        corners = [QtCore.QPointF(x, y - size / 2), QtCore.QPointF(x + size / 2, y),
                   QtCore.QPointF(x, y + size / 2), QtCore.QPointF(x - size / 2, y)]
        painter.drawPolygon(QtGui.QPolygonF(corners))
    elif shape == "circle":
        painter.drawEllipse(rect)
    else:
        painter.drawRect(rect)


for inst in relays:
    mark(inst, TAPS, 6, "circle")
for inst in level_taps:
    mark(inst, TAPS, 6, "diamond", hollow=True)
for inst in taps:
    mark(inst, TAPS, 7, "diamond")
for inst in branch_repairs:
    mark(inst, TAPS, 7, hollow=True)
if head is not None:
    mark(head, TAPS, 9)
for inst, level in level_repairs:
    mark(inst, LEVELS[level], 6, hollow=True)
for level in range(DEPTH, -1, -1):
    for inst in levels[level]:
        mark(inst, LEVELS[level], 11 if level == 0 else 8)
for inst in trunk_repairs:
    mark(inst, TRUNK, 7, hollow=True)
mark(port_buffer, TRUNK, 9)

# The port pin is a small triangle on the die edge, pointing into the die.
painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor(TRUNK)), 1.0))
painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff")))
for pin in bterm.getBPins():
    x, y = to_pixels(*center(pin.getBBox()))
    painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(x, y - 6), QtCore.QPointF(x + 9, y),
                                         QtCore.QPointF(x, y + 6)]))

# LEGEND
repairs = len(trunk_repairs)
entries = [(TRUNK, f"port, port buffer, trunk, {repairs} repair buffer{'s' if repairs != 1 else ''}"),
           (LEVELS[0], "root")]
entries += [(LEVELS[level], f"level {level} ({len(levels[level])})") for level in range(1, DEPTH + 1)]
entries.append((TAPS, f"{'tap head, ' if head is not None else 'no tap head, '}{len(taps)} taps, "
                      f"{len(relays)} relays ({len(level_taps)} more on levels, hollow)"))
font = QtGui.QFont("DejaVu Sans")
font.setPixelSize(11)
painter.setFont(font)
metrics = QtGui.QFontMetrics(font)
x = MARGIN
y = image.height() - 20
for colour, text in entries:
    painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor("#ffffff")), 0.5))
    painter.setBrush(QtGui.QBrush(QtGui.QColor(colour)))
    painter.drawRect(QtCore.QRectF(x, y + 2, 10, 10))
    painter.setPen(QtGui.QPen(QtGui.QBrush(QtGui.QColor("#202020")), 1.0))
    painter.drawText(QtCore.QPointF(x + 14, y + 11), text)
    x += 14 + metrics.horizontalAdvance(text) + 12
painter.end()
if x - 12 > WIDTH - MARGIN:
    print(f"tree_picture: the legend runs {x - 12 - WIDTH + MARGIN:.0f} px past the picture")
if not image.save(target):
    sys.exit(f"tree_picture: {target} was not written")

# FIGURES
def place(inst):
    x, y = center(inst.getBBox())
    return f"{x / dbu:.1f} {y / dbu:.1f}"


print(f"tree_picture: port buffer at {place(port_buffer)} um, trunk {len(trunk_nets)} nets, "
      f"repair buffers at {', '.join(place(inst) for inst in trunk_repairs) or 'none'}")
for level in range(DEPTH + 1):
    places = ", ".join(place(inst) for inst in sorted(levels[level], key=lambda inst: inst.getName()))
    print(f"tree_picture: level {level}: {len(levels[level])} buffers at {places}")
trunk_taps = sum(1 for inst in trunk_ends if inst.getName().startswith("clktap_early_"))
print(f"tree_picture: tap head {'at ' + place(head) if head is not None else 'absent'}, {len(taps)} taps "
      f"({trunk_taps} on the trunk), {len(relays)} relays, {len(level_taps)} taps on the level nets")

# Straight lines of a database before routing give only a rough length here.
wiring = "routed" if routed == nets_drawn else "straight-line" if routed == 0 else "partly routed"
for kind, _, lines in drawn:
    inside = sum(length_in_gaps(start, end) for start, end in lines)
    if inside > 0:
        name = {"taps": "tap branch", "trunk": "trunk"}.get(kind, f"level {kind}")
        print(f"tree_picture: {inside:.1f} um of {wiring} {name} wire in the gap between lanes")
cells = [port_buffer, root] + trunk_repairs + branch_repairs + taps + relays + level_taps
cells += [inst for level in range(1, DEPTH + 1) for inst in levels[level]] + [inst for inst, _ in level_repairs]
cells += [head] if head is not None else []
for inst in cells:
    x, y = center(inst.getBBox())
    if any(gap_x0 < x < gap_x1 and gap_y0 < y < gap_y1 for gap_x0, gap_y0, gap_x1, gap_y1 in gaps):
        print(f"tree_picture: {inst.getName()} stands in the gap between lanes at {place(inst)} um")
print(f"tree_picture: {nets_drawn} nets ({routed} routed), {segments} segments drawn in {target}")
