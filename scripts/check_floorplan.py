import os
import re
import subprocess
import sys

import odb

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")
BUFFER = re.compile(r"^(BUF|HB)")
FIRST_STAGE = re.compile(r"(_sync|_reset)\.stage1(\b|$)")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

TOP = "whistler_csi"
LANE = "csi_mac_lane"
SRAM_ROW = ["u_chan[%d]." % index for index in range(8)] + ["gram[%d]." % index for index in range(4)]

# Targets of each level: starting utilization, the signal layers, the layers that the grid must reach, and the chains.
TARGETS = {
    TOP: {"utilization": 0.53, "signal_layers": ("M1", "M7"), "supply_layers": ("M8", "M9"), "chains": 16},
    LANE: {"utilization": 0.65, "signal_layers": ("M2", "M5"), "supply_layers": ("M6",), "chains": 1},
}

UTILIZATION_TOLERANCE = 0.015

failures = []
label = "floorplan"  # prefix of printed lines


def fail(message):
    failures.append(message)
    print(f"{label}: FAIL {message}")


def note(message):
    print(f"{label}: {message}")


def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"{label}: FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"{label}: FAIL {path} holds no design")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    match = re.fullmatch(r"M(\d)", name or "")
    if not match:
        sys.exit(f"{label}: FAIL cannot read the layer {name}")
    return int(match.group(1))


def read_settings(level):
    path = f"flow/settings/{level}.tcl"
    if not os.path.isfile(path):
        sys.exit(f"{label}: FAIL cannot read {path}")
    names = ["core_utilization", "signal_layers"]
    script = f"source {path}\nforeach name {{{' '.join(names)}}} {{ if {{[info exists $name]}} {{ puts \"$name=[set $name]\" }} }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{label}: FAIL tclsh cannot read {path}: {result.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if name not in settings]
    if missing:
        sys.exit(f"{label}: FAIL {path} does not set {', '.join(missing)}")
    return settings


def box_of(block, inst):
    box = inst.getBBox()
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# UTILIZATION
def check_utilization(level, block, floorplan, settings):
    target = TARGETS[level]["utilization"]
    if abs(float(settings["core_utilization"]) - target) > 0.001:
        fail(f"the flow's core_utilization is {settings['core_utilization']}, and the plan's starting utilization {target}")
    for name, each in (("starting", floorplan), ("placed", block)):
        core = each.getCoreArea()
        core_area = microns(each, core.dx()) * microns(each, core.dy())
        used = 0.0
        for inst in each.getInsts():
            master = inst.getMaster()
            if master.getType() not in PHYSICAL:
                used += microns(each, master.getWidth()) * microns(each, master.getHeight())
        share = used / core_area
        note(f"{name} utilization {100 * share:.1f}% of a {core_area:.0f} um2 core")
        if name == "starting":
            starting = share
            if abs(share - target) > UTILIZATION_TOLERANCE:
                fail(f"starting utilization is {100 * share:.1f}%, and the plan's {100 * target:.0f}%")
    if level == TOP:
        die = block.getDieArea()
        ratio = die.dx() / die.dy()
        if abs(ratio - 1.5) > 0.03:
            fail(f"the die is {microns(block, die.dx()):.1f} by {microns(block, die.dy()):.1f} um, not 3:2")
    return starting


# KEEP-OUTS
# SRAMs block M1 to M4 alone, so the south pins cross them on M5 and M7. A lane blocks up to its M6 supply pins.
HIGHEST_OBSTRUCTION = {"fakeram_256x128": 4, "fakeram7_256x32": 4, "fakeregfile_128x64": 4, LANE: 6}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(level, block):
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        own = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        halo = inst.getHalo()
        if halo is not None:
            own = (own[0] - halo.xMin(), own[1] - halo.yMin(), own[2] + halo.xMax(), own[3] + halo.yMax())
        keepouts.append(own)
        if own[0] < core_box[0] or own[1] < core_box[1] or own[2] > core_box[2] or own[3] > core_box[3]:
            fail(f"{inst.getName()} lies outside the core")
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
    for master in {inst.getMaster() for inst in macros}:
        highest = HIGHEST_OBSTRUCTION.get(master.getName())
        if highest is None:
            fail(f"the plan has no macro {master.getName()}")
            continue
        layers = {shape.getTechLayer() for shape in master.getObstructions() if shape.getTechLayer() is not None}
        for layer in sorted(layer.getName() for layer in layers if layer.getType() == "ROUTING"):
            if layer_number(layer) > highest:
                fail(f"{master.getName()} blocks {layer}, so nothing can cross it")
    for first, box in enumerate(keepouts):
        for other, second in zip(macros[first + 1:], keepouts[first + 1:]):
            if overlap(box, second):
                fail(f"{macros[first].getName()} and {other.getName()} overlap")
    keepouts += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
                 (blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())]
    crowded = 0
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        own = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        crowded += any(overlap(own, keepout) for keepout in keepouts)
    # Global placement still overlaps cells with macros, and legalization moves them out, so only a legal
    # placement is held to the keep-outs.
    if crowded and legalized(block):
        fail(f"{crowded} cells lie inside a macro, its halo or a placement blockage")
    elif crowded:
        note(f"{crowded} cells overlap keep-outs before legalization, which is judged on the legal placement")
    note(f"{len(macros)} macros inside the core")


def legalized(block):
    rows = {row.getOrigin()[1]: row for row in block.getRows()}
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        row = rows.get(y)
        if row is None or (x - row.getOrigin()[0]) % row.getSite().getWidth():
            return False
    return True


# PINS
def pin_places(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"the port {bterm.getName()} has no pin")
            continue
        box = boxes[0]
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        edge = next((edge for edge, touches in edges.items() if touches), None)
        layer = box.getTechLayer().getName() if box.getTechLayer() else None
        places[bterm.getName()] = (edge, microns(block, x), microns(block, y), layer)
    return places


def bus_of(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(level, block, judge_layers=True):
    places = pin_places(block)
    top_layer = layer_number(TARGETS[level]["signal_layers"][1])
    for name, (edge, _, _, layer) in sorted(places.items()):
        if edge is None:
            fail(f"the pin {name} is on no edge")
        elif judge_layers and layer_number(layer) > top_layer:
            fail(f"the pin {name} is on {layer}")
    buses = {}
    for name, place in places.items():
        bus, bit = bus_of(name)
        buses.setdefault(bus, []).append((bit, place))
    for bus, bits in buses.items():
        bits.sort()
        along = [place[1] if place[0] in ("south", "north") else place[2] for _, place in bits]
        if len({place[0] for _, place in bits}) > 1:
            fail(f"the bus {bus} spans more than one edge")
        elif any(later <= earlier for earlier, later in zip(along, along[1:])):
            fail(f"the bus {bus} is not in bit order, LSB westmost or southmost")
    if level != TOP:
        note(f"{len(places)} pins read")
        return
    die = block.getDieArea()
    width = microns(block, die.dx())
    west = microns(block, die.xMin())
    sides = {"south": ("srs_", "rd_", "res_"), "west": ("ring_in_", "ring_out_", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"),
             "north": ("scan_", "test_mode")}
    thirds = {"srs_": 0, "rd_": 1, "res_": 2}
    for name, (edge, x, _, _) in sorted(places.items()):
        wanted = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), None)
        if wanted is None:
            fail(f"the plan gives the port {name} no edge")
        elif edge != wanted:
            fail(f"the pin {name} is on the {edge} edge, and belongs on the {wanted}")
        elif edge == "south":
            third = next(index for prefix, index in thirds.items() if name.startswith(prefix))
            if not west + third * width / 3 <= x <= west + (third + 1) * width / 3:
                fail(f"the pin {name} lies outside its third of the south edge")
    note(f"{len(places)} pins read")


# MACRO ORIENTATION
def pin_side(block, inst):
    """Which side of the macro its signal pins face, from their placed shapes."""
    box = box_of(block, inst)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append(microns(block, (shape.xMin() + shape.xMax()) / 2))
    if not xs:
        fail(f"{inst.getName()} has no signal pin")
        return None
    middle = sum(xs) / len(xs)
    return "east" if middle > (box[0] + box[2]) / 2 else "west"


def plain_name(inst):
    return inst.getName().replace("\\", "")


def find_macro(block, pattern):
    found = [inst for inst in block.getInsts() if inst.isBlock() and pattern in plain_name(inst)]
    if len(found) != 1:
        fail(f"{len(found)} macros match {pattern}")
        return None
    return found[0]


def channel_blocked(block, west, east, bottom, top):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() and blockage.getMaxDensity() == 0 and \
                microns(block, box.xMin()) <= west + 0.01 and microns(block, box.xMax()) >= east - 0.01 and \
                microns(block, box.yMin()) <= bottom + 0.01 and microns(block, box.yMax()) >= top - 0.01:
            return True
    return False


def check_macros(level, block):
    if level != TOP:
        return
    row = [find_macro(block, name) for name in SRAM_ROW]
    if None in row:
        return
    boxes = [box_of(block, inst) for inst in row]
    core = block.getCoreArea()
    south = microns(block, core.yMin())
    if any(abs(box[1] - boxes[0][1]) > 0.01 for box in boxes) or boxes[0][1] - south > 5.0:
        fail("the twelve 256x128 macros do not stand in one row on the south edge")
    if any(later[0] <= earlier[0] for earlier, later in zip(boxes, boxes[1:])):
        fail("the macro row is not u_chan[0..7] then u_gram[0..3], west to east")
    for pair in range(6):
        west, east = row[2 * pair], row[2 * pair + 1]
        channel = boxes[2 * pair + 1][0] - boxes[2 * pair][2]
        pair_names = f"{plain_name(west)} and {plain_name(east)}"
        if west.getOrient() == east.getOrient():
            fail(f"{pair_names} are not mirrored")
        if pin_side(block, west) != "east" or pin_side(block, east) != "west":
            fail(f"the pins of {pair_names} do not face their shared channel")
        if not 12.0 <= channel <= 16.0:
            fail(f"the channel between {pair_names} is {channel:.1f} um wide")
        if not channel_blocked(block, boxes[2 * pair][2], boxes[2 * pair + 1][0], boxes[2 * pair][1], boxes[2 * pair][3]):
            fail(f"no soft placement blockage covers the channel between {pair_names}")
    gram_west, gram_top = boxes[8][0], boxes[8][3]
    for name in ["u_factor[%d]." % index for index in range(4)] + ["u_norm."]:
        inst = find_macro(block, name)
        if inst is None:
            continue
        box = box_of(block, inst)
        if box[1] < gram_top or box[0] < gram_west:
            fail(f"{name.rstrip('.')} does not stand north of the Gram end of the row")
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LANE),
                   key=lambda inst: int(re.search(r"u_lane\[(\d+)\]", plain_name(inst)).group(1)))
    if not lanes:
        fail("the top holds no lane")
    else:
        lane_boxes = [box_of(block, inst) for inst in lanes]
        if any(abs(box[1] - lane_boxes[0][1]) > 0.01 for box in lane_boxes) or lane_boxes[0][1] < boxes[0][3]:
            fail("the lanes do not stand side by side above the macro row")
        if any(later[0] <= earlier[0] for earlier, later in zip(lane_boxes, lane_boxes[1:])):
            fail("the lanes are not in index order, west to east")
    note(f"{len(row)} macros in the south row, {len(lanes)} lanes above it")


# SCAN CHAINS
def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            iterm = inst.findITerm("CLK")
        elif CLOCK_BUFFER.match(master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def chain_sinks(net, depth=0):
    """The scan elements and output ports that a chain net feeds, through the buffers that repair puts on it."""
    elements = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and SCAN_FLOP.match(inst.getMaster().getName()) or pin == "scan_in" and inst.isBlock():
            elements.append(inst)
        elif pin == "A" and BUFFER.match(inst.getMaster().getName()) and depth < 16:
            output = inst.findITerm("Y").getNet()
            if output is not None:
                more_elements, more_ports = chain_sinks(output, depth + 1)
                elements += more_elements
                ports += more_ports
    return elements, ports


def check_chains(level, block):
    wanted = TARGETS[level]["chains"]
    names = [("scan_in", "scan_out")] if wanted == 1 else [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(wanted)]
    on_chain = set()
    for index, (start, end) in enumerate(names):
        bterm = block.findBTerm(start)
        if bterm is None or bterm.getNet() is None:
            fail(f"no chain starts at {start}")
            continue
        net, chain, domains, reached = bterm.getNet(), [], set(), False
        while True:
            elements, ports = chain_sinks(net)
            if end in ports and not elements:
                reached = True
                break
            if len(elements) != 1 or ports or elements[0].getName() in on_chain:
                fail(f"the chain from {start} does not reach {end} ({len(chain)} elements traced)")
                break
            inst = elements[0]
            chain.append(inst)
            on_chain.add(inst.getName())
            domains.add(clock_source(inst.findITerm("clk" if inst.isBlock() else "CLK")))
            net = inst.findITerm("scan_out" if inst.isBlock() else "QN").getNet()
            if net is None:
                fail(f"the chain from {start} ends at {inst.getName()}")
                break
        if not reached:
            continue
        expected = "ring_clk" if level == TOP and index == 0 else "core_clk" if level == TOP else "clk"
        if not chain:
            fail(f"the chain from {start} holds no flop")
        elif FIRST_STAGE.search(chain[-1].getName()):
            fail(f"the chain from {start} ends on a synchronizer's first stage, {chain[-1].getName()}")
        elif domains != {expected}:
            fail(f"the chain from {start} is clocked by {', '.join(sorted(map(str, domains)))}, not {expected} alone")
        note(f"{start} to {end}: {len(chain)} elements")
    left = [inst.getName() for inst in block.getInsts()
            if (SCAN_FLOP.match(inst.getMaster().getName()) or inst.isBlock() and inst.getMaster().findMTerm("scan_in"))
            and inst.getName() not in on_chain]
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    if left:
        fail(f"{len(left)} scan elements are on no chain, first {left[0]}")
    if plain:
        fail(f"{len(plain)} flops have no scan twin, first {plain[0]}")


# ROUTING LAYERS
def check_supply(level, block):
    supply_layers = set()
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        supply_layers.add(layer.getName())
    missing = [name for name in TARGETS[level]["supply_layers"] if name not in supply_layers]
    highest = max(TARGETS[level]["supply_layers"], key=layer_number)
    above = [name for name in supply_layers if layer_number(name) > layer_number(highest)]
    if missing:
        fail(f"the power grid has no straps on {', '.join(missing)}")
    if above:
        fail(f"the power grid reaches {', '.join(sorted(above))}")
    return sorted(supply_layers, key=layer_number)


def check_layers(level, block, settings):
    wanted = TARGETS[level]["signal_layers"]
    routed = settings["signal_layers"].split("-")
    if len(routed) != 2 or layer_number(routed[0]) < layer_number(wanted[0]) or routed[1] != wanted[1]:
        fail(f"the flow routes signals on {settings['signal_layers']}, and the plan on {'-'.join(wanted)}")
    top_signal = layer_number(wanted[1])
    for net in block.getNets():
        if net.isSpecial():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top_signal:
                        fail(f"the signal net {net.getName()} has special wires on {layer.getName()}")
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top_signal:
                    fail(f"the signal net {net.getName()} is routed on {layer.getName()}")
                    break
    supply_layers = check_supply(level, block)
    note(f"signals on {settings['signal_layers']}, supplies on {', '.join(supply_layers)}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py LEVEL_DIR/PLACED.odb")
    path = sys.argv[1]
    block = open_block(path)
    level = block.getName()
    if level not in TARGETS:
        sys.exit(f"{label}: FAIL {path} holds {level}, which is no level of this design")
    floorplan = open_block(os.path.join(os.path.dirname(path), "2_floorplan.odb"))
    settings = read_settings(level)

    check_utilization(level, block, floorplan, settings)
    check_keepouts(level, block)
    check_pins(level, block)
    check_macros(level, block)
    check_chains(level, block)
    check_layers(level, block, settings)

    if failures:
        sys.exit(f"floorplan: {level}: {len(failures)} failed")
    print(f"floorplan: {level}: all passed")


if __name__ == "__main__":
    main()
