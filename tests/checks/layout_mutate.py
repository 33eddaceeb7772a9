import math
import re
import sys

import odb


def cell_area(master):
    return master.getWidth() * master.getHeight()


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]


def to_slvt(database, block):
    swapped = 0
    for inst in standard_cells(block):
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L"):
            twin = database.findMaster(name[:-1] + "SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    return f"{swapped} cells swapped to SLVT"


# Unplaced hold buffers up to 12% of the cell area
def add_hold(database, block):
    master = database.findMaster("HB4xp67_ASAP7_75t_R")
    total = sum(cell_area(inst.getMaster()) for inst in standard_cells(block))
    count = math.ceil(0.12 * total / cell_area(master))
    for index in range(count):
        odb.dbInst_create(block, master, f"hold{900000 + index}")
    return f"{count} hold buffers added"


def routed_net(block):
    for net in block.getNets():
        if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire() is not None:
            return net
    sys.exit("layout mutate: no routed signal net")


# One net rerouted as a single segment on the given layer
def reroute(database, block, layer_name):
    net = routed_net(block)
    layer = database.getTech().findLayer(layer_name)
    x, y = net.getITerms()[0].getInst().getLocation()
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2000, y)
    encoder.end()
    return f"{net.getName()} rerouted on {layer_name}"


def pin_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"layout mutate: no port {name}")
    pin = list(bterm.getBPins())[0]
    return bterm, pin, list(pin.getBoxes())[0]


def place_pin(bterm, layer, x0, y0, x1, y1):
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x0, y0, x1, y1)
    pin.setPlacementStatus("FIRM")


def swap_pins(database, block, first, second):
    places = []
    for name in (first, second):
        bterm, _, box = pin_box(block, name)
        places.append((bterm, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    place_pin(places[0][0], *places[1][1:])
    place_pin(places[1][0], *places[0][1:])
    return f"{first} and {second} swapped"


def nudge_pin(database, block, name, distance):
    bterm, _, box = pin_box(block, name)
    place_pin(bterm, box.getTechLayer(), box.xMin() + distance, box.yMin(), box.xMax() + distance, box.yMax())
    return f"{name} moved {distance} database units east"


# One signal net given a wire on the named layer across the first lane's outline
def cross_lane(database, block, layer_name):
    lanes = [inst for inst in block.getInsts() if inst.isBlock() and inst.getMaster().getName() == "csi_mac_lane"]
    if not lanes:
        sys.exit("layout mutate: no lane")
    box = lanes[0].getBBox()
    net = next((net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL"
                and not any(term.getInst().isBlock() for term in net.getITerms())), None)
    if net is None:
        sys.exit("layout mutate: no signal net away from the lanes")
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(database.getTech().findLayer(layer_name), "ROUTED")
    middle = (box.yMin() + box.yMax()) // 2
    encoder.addPoint(box.xMin() - 1000, middle)
    encoder.addPoint(box.xMax() + 1000, middle)
    encoder.end()
    return f"{net.getName()} wired across {lanes[0].getName()} on {layer_name}"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_mutate.py slvt|hold|reroute LAYER|cross LAYER|swap PIN PIN|nudge PIN DBU SOURCE.odb TARGET.odb")
    kind, arguments, source, target = sys.argv[1], sys.argv[2:-2], sys.argv[-2], sys.argv[-1]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    if kind == "slvt":
        message = to_slvt(database, block)
    elif kind == "hold":
        message = add_hold(database, block)
    elif kind == "reroute":
        message = reroute(database, block, arguments[0])
    elif kind == "swap":
        message = swap_pins(database, block, arguments[0], arguments[1])
    elif kind == "cross":
        message = cross_lane(database, block, arguments[0])
    elif kind == "nudge":
        message = nudge_pin(database, block, arguments[0], int(arguments[1]))
    else:
        sys.exit(f"layout mutate: unknown change {kind}")
    odb.write_db(database, target)
    print(f"layout mutate: {message}")


main()
