import collections
import os
import re
import sys
import tomllib

import odb

import check_floorplan as floorplan
import pin_order

TOP = floorplan.TOP
HOLD_AREA_PCT = 10.0
SLVT_CELLS_PCT = 32.0

# Hold repair names every buffer it inserts hold<N>. Delay cells are barred from mapping and from every other
# repair, so an HB cell under another name also counts, unless it leads to clock pins as part of the tree.
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
HOLD_MASTER = re.compile(r"^(HB\d|BUF)")
DELAY_CELL = re.compile(r"^HB\d")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")

figures = []
details = []


def figure(name, value, limit, passed=None):
    verdict = "" if passed is None else "PASS" if passed else "FAIL"
    line = f"{name:<26} {value:>14} {limit:>14}  {verdict}".rstrip()
    figures.append(line)
    print(f"{floorplan.label}: {line}")


def detail(line):
    details.append(line)


def area(block, inst):
    master = inst.getMaster()
    return floorplan.microns(block, master.getWidth()) * floorplan.microns(block, master.getHeight())


def failed_since(count):
    return len(floorplan.failures) > count


# HOLD BUFFERS
# A cell is part of the tree when its output reaches a clock pin through tree cells alone.
def in_clock_tree(inst, depth=0):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        if iterm.getNet().getSigType() == "CLOCK":
            return True
        for sink in iterm.getNet().getITerms():
            if sink.isOutputSignal():
                continue
            if sink.getMTerm().getSigType() == "CLOCK":
                return True
            master = sink.getInst().getMaster()
            if depth < 32 and not master.isBlock() and TREE_CELL.match(master.getName()) and \
                    in_clock_tree(sink.getInst(), depth + 1):
                return True
    return False


def check_hold_buffers(block, cells):
    total = sum(area(block, inst) for inst in cells)
    delay_cells = [inst for inst in cells
                   if DELAY_CELL.match(inst.getMaster().getName()) and not HOLD_NAME.search(inst.getName())]
    tree = {inst.getName() for inst in delay_cells if in_clock_tree(inst)}
    hold = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    hold += [inst for inst in delay_cells if inst.getName() not in tree]
    strange = [inst for inst in hold if not HOLD_MASTER.match(inst.getMaster().getName())]
    for inst in strange[:10]:
        floorplan.fail(f"{inst.getName()} is named as a hold buffer but is a {inst.getMaster().getName()}")
    hold_area = sum(area(block, inst) for inst in hold)
    share = 100 * hold_area / total
    if share >= HOLD_AREA_PCT:
        floorplan.fail(f"hold buffers take {share:.2f}% of the standard-cell area")
    figure("hold_buffer_area_pct", f"{share:.2f}", f"< {HOLD_AREA_PCT:g}", share < HOLD_AREA_PCT and not strange)

    masters = collections.Counter(inst.getMaster().getName() for inst in hold)
    detail(f"standard-cell area {total:.2f} um2 in {len(cells)} cells")
    detail(f"hold buffers {len(hold)}, {hold_area:.2f} um2 ({share:.2f}%)")
    for name, count in sorted(masters.items()):
        detail(f"  {name:<28} {count:>7}")
    unnamed = sum(1 for inst in hold if not HOLD_NAME.search(inst.getName()))
    detail(f"  of them delay cells under other names {unnamed}")
    detail(f"delay cells in the clock tree, not counted {len(tree)}")


# THRESHOLD VOLTAGE
def check_vt(block, cells):
    count = collections.Counter()
    cell_area = collections.Counter()
    for inst in cells:
        match = VT.search(inst.getMaster().getName())
        if match is None:
            floorplan.fail(f"cannot tell the threshold voltage of {inst.getName()} ({inst.getMaster().getName()})")
            return
        count[match.group(1)] += 1
        cell_area[match.group(1)] += area(block, inst)
    by_count = 100 * count["SL"] / sum(count.values())
    by_area = 100 * cell_area["SL"] / sum(cell_area.values())
    if by_count > SLVT_CELLS_PCT:
        floorplan.fail(f"{by_count:.2f}% of the standard cells are SLVT")
    figure("slvt_cells_pct", f"{by_count:.2f}", f"<= {SLVT_CELLS_PCT:g}", by_count <= SLVT_CELLS_PCT)
    figure("slvt_area_pct", f"{by_area:.2f}", "no limit")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        detail(f"{name:<5} {count[vt]:>7} cells {cell_area[vt]:>10.2f} um2")


# FLOORPLAN AND PINS
def check_floorplan(level, block, path, judge_pin_layers, start_path=None):
    start = floorplan.open_block(start_path or os.path.join(os.path.dirname(path), "2_floorplan.odb"))
    settings = floorplan.read_settings(level)
    count = len(floorplan.failures)
    share = floorplan.check_utilization(level, block, start, settings)
    target = 100 * floorplan.TARGETS[level]["utilization"]
    tolerance = 100 * floorplan.UTILIZATION_TOLERANCE
    figure("starting_utilization_pct", f"{100 * share:.1f}", f"{target:g} +- {tolerance:g}", not failed_since(count))

    count = len(floorplan.failures)
    floorplan.check_pins(level, block, judge_layers=judge_pin_layers)
    figure("pin_faults", len(floorplan.failures) - count, 0, not failed_since(count))


def check_pin_order(block):
    record = pin_order.read_record(pin_order.RECORD)
    current = {row["port"]: row for row in pin_order.south_pins(block)}
    tolerance = 0.5 / block.getDbUnitsPerMicron()
    changed = []
    for row in record:
        now = current.pop(row["port"], None)
        if now is None:
            changed.append(f"{row['port']} is in the record but not in the layout")
            continue
        if (now["interface"], now["index"]) != (row["interface"], row["index"]):
            changed.append(f"{row['port']} is number {now['index']} of {now['interface']}, "
                           f"and {row['index']} of {row['interface']} in the record")
        moved = abs(now["x_um"] - row["x_um"]) > tolerance or abs(now["y_um"] - row["y_um"]) > tolerance
        if moved or (now["layer"], now["side"]) != (row["layer"], row["side"]):
            changed.append(f"{row['port']} is at {now['x_um']:.4f} {now['y_um']:.4f} on {now['layer']} {now['side']}, "
                           f"and at {row['x_um']:.4f} {row['y_um']:.4f} on {row['layer']} {row['side']} in the record")
    changed += [f"{name} is in the layout but not in the record" for name in sorted(current)]
    for line in changed[:10]:
        print(f"{floorplan.label}: FAIL {line}")
    floorplan.failures += changed
    figure("pin_order_changes", len(changed), 0, not changed)
    detail(f"pin order: {len(record)} pins in {pin_order.RECORD}")
    details.extend(f"  {line}" for line in changed)


# ROUTING LAYERS
# A layer counts when it carries a segment or a patch of the wire. A via landing on it alone does not, because the
# lane's M1 cell pins are reached by vias from M2.
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        name = layer.getName() if layer is not None else None
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            previous = ("junction", name)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and previous[1] == name and previous[0] != point:
                layers.add(name)
            previous = (point, name)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            previous = (previous[0], name) if previous is not None else None
        elif opcode == odb.dbWireDecoder.RECT:
            layers.add(name)


def signoff_top_layer(level):
    path = f"signoff/{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"{floorplan.label}: FAIL cannot read {path}: {error}")
    return limits.get("routing", {}).get("top_layer")


def check_layers(level, block, ceiling_by_signoff):
    low, high = (floorplan.layer_number(name) for name in floorplan.TARGETS[level]["signal_layers"])
    nets = collections.Counter()
    offending = collections.defaultdict(list)
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.isSpecial():
            layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                      if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"}
        elif net.getWire() is not None:
            layers = wire_layers(net.getWire())
        else:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        for name in layers:
            nets[name] += 1
            number = floorplan.layer_number(name)
            if number < low or (number > high and not ceiling_by_signoff):
                offending[name].append(net.getName())

    for name, names in sorted(offending.items()):
        floorplan.fail(f"{len(names)} signal nets are routed on {name}, first {names[0]}")
    if not nets and not unrouted:
        floorplan.fail("no signal net carries a wire")
    if unrouted:
        floorplan.fail(f"{len(unrouted)} signal nets carry no wire, first {unrouted[0]}, so their layers are unknown")
    seen = sorted(nets, key=floorplan.layer_number)
    span = f"{seen[0]}-{seen[-1]}" if seen else "none"
    wanted = "-".join(floorplan.TARGETS[level]["signal_layers"])
    figure("signal_layers", span, wanted, bool(seen) and not offending and not unrouted)
    if ceiling_by_signoff:
        print(f"{floorplan.label}: signal wires above {wanted.split('-')[1]} are judged by signoff's routing check")
    detail("signal nets by layer")
    for name in seen:
        detail(f"  {name:<4} {nets[name]:>8}")
    detail(f"  without a wire {len(unrouted)}")
    details.extend(f"    {name}" for name in unrouted[:200])

    count = len(floorplan.failures)
    supplies = floorplan.check_supply(level, block)
    wanted = floorplan.TARGETS[level]["supply_layers"]
    figure("supply_top_layers", ",".join(name for name in supplies if name in wanted) or "none", ",".join(wanted),
           not failed_since(count))
    detail(f"supply wires on {', '.join(supplies)}")


# TOP WIRES OVER A PARTITION
# The lanes own M1 to M6 under their outline, supply straps on M6 included, so a top wire or via on those layers
# inside a lane's outline can touch the lane's own shapes. Wires are read as their centre lines, and vias and patches
# at their points, which is enough to find a wire that enters the outline. A net's own wire onto a lane pin is
# left out.
PARTITION_TOP_LEVEL = 6
PIN_REACH = 0.1  # um, around a lane pin that the net itself reaches


def wire_pieces(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            new = tuple(decoder.getPoint()[:2])
            if point is not None:
                yield layer.getRoutingLevel(), point, new
            else:
                yield layer.getRoutingLevel(), new, new
            point = new
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            below = layer.getRoutingLevel() if layer is not None else 0
            layer = decoder.getLayer()
            if point is not None:
                yield min(below, layer.getRoutingLevel()), point, point
        elif opcode == odb.dbWireDecoder.RECT and point is not None:
            yield layer.getRoutingLevel(), point, point


def check_lane_crossings(block):
    lanes = [inst for inst in block.getInsts() if inst.isBlock() and inst.getMaster().getName() == floorplan.LANE]
    if not lanes:
        floorplan.fail("no lane instance found")
    outlines = [(inst.getName(), inst.getBBox()) for inst in lanes]
    reach = int(PIN_REACH * block.getDbUnitsPerMicron())
    crossings = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = [term.getBBox() for term in net.getITerms() if term.getInst().isBlock()]
        for level, start, end in wire_pieces(net.getWire()):
            if level < 1 or level > PARTITION_TOP_LEVEL:
                continue
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            for name, box in outlines:
                if high_x > box.xMin() and low_x < box.xMax() and high_y > box.yMin() and low_y < box.yMax():
                    inside = (max(low_x, box.xMin()), max(low_y, box.yMin()),
                              min(high_x, box.xMax()), min(high_y, box.yMax()))
                    if any(inside[0] >= pin.xMin() - reach and inside[2] <= pin.xMax() + reach and
                           inside[1] >= pin.yMin() - reach and inside[3] <= pin.yMax() + reach for pin in pins):
                        continue
                    crossings.append(f"{net.getName()} on routing layer {level} inside {name} at "
                                     f"({floorplan.microns(block, inside[0]):.3f}, {floorplan.microns(block, inside[1]):.3f})")
                    break
            else:
                continue
            break
    for line in crossings:
        floorplan.fail(f"top net {line}")
    figure("lane_crossings", len(crossings), 0, not crossings)
    detail(f"top nets inside a lane's outline on M1 to M{PARTITION_TOP_LEVEL}: {len(crossings)}")
    details.extend(f"  {line}" for line in crossings[:200])


def write_report(folder, level, path):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "layout.rpt"), "w") as handle:
        handle.write(f"{level} from {path}\n\n")
        handle.write("\n".join(figures) + "\n\n")
        handle.write("\n".join(details) + "\n\n")
        handle.write("\n".join(f"FAIL {line}" for line in floorplan.failures) + "\n")


def main():
    # An ECO's layout has no floorplan of its own, so the released one is named.
    if len(sys.argv) not in (2, 3, 4):
        sys.exit("usage: check_layout.py LEVEL_DIR/6_final.odb [REPORT_DIR [FLOORPLAN_ODB]]")
    floorplan.label = "layout"
    path = sys.argv[1]
    block = floorplan.open_block(path)
    level = block.getName()
    if level not in floorplan.TARGETS:
        sys.exit(f"layout: FAIL {path} holds {level}, which is no level of this design")
    folder = sys.argv[2] if len(sys.argv) >= 3 else f"build/checks_layout/{level}"

    # Signoff's routing check holds every signal wire and port under its own top layer, so the plan's ceiling is
    # judged here only where it lies lower.
    signoff_ceiling = signoff_top_layer(level)
    plan_ceiling = floorplan.TARGETS[level]["signal_layers"][1]
    ceiling_by_signoff = signoff_ceiling is not None and \
        floorplan.layer_number(signoff_ceiling) <= floorplan.layer_number(plan_ceiling)

    cells = [inst for inst in block.getInsts()
             if not inst.isBlock() and inst.getMaster().getType() not in floorplan.PHYSICAL]
    if not cells:
        sys.exit(f"layout: FAIL {path} holds no standard cell")
    print(f"layout: {level}: {'figure':<26} {'value':>14} {'limit':>14}")
    check_hold_buffers(block, cells)
    check_vt(block, cells)
    check_floorplan(level, block, path, not ceiling_by_signoff, sys.argv[3] if len(sys.argv) == 4 else None)
    if level == TOP:
        check_pin_order(block)
        check_lane_crossings(block)
    check_layers(level, block, ceiling_by_signoff)

    write_report(folder, level, path)
    if floorplan.failures:
        sys.exit(f"layout: {level}: {len(floorplan.failures)} failed, report in {folder}")
    print(f"layout: {level}: all passed, report in {folder}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        sys.exit(f"layout: FAIL the check stopped: {type(error).__name__}: {error}")
