import os
import re
import sys

import odb
import openroad as ord
from openroad import Design, Tech

TECH = Tech()
DESIGN = Design(TECH)
tcl = DESIGN.evalTclString

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")


def stop(message):
    sys.exit(f"eco2: {message}")


def say(message):
    print(f"eco2: {message}", flush=True)


# evalTclString gives a Tcl error back as text, so each command runs under catch.
tcl("proc eco2_command {command} { if {[catch {uplevel #0 $command} message]} { return \"ERROR $message\" }; return \"OK $message\" }")


def run(command):
    answer = tcl("eco2_command {" + command + "}")
    if not answer.startswith("OK"):
        stop(f"{command.split()[0]} failed: {answer[6:]}")
    return answer[3:]


def setting(name):
    return tcl(f"set {name}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        stop(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


def middle(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# RELEASED NETS
# A register goes by the name that synthesis gave it, up to the cell type that
# follows its '$'.
def register(block, name):
    prefix = escaped(name) + "$"
    found = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if len(found) != 1:
        stop(f"{len(found)} registers named {name}")
    return found[0]


# An input port is read after its port buffer, which must stay its only load.
def pin_net(block, spec):
    kind, _, name = spec.partition(":")
    if kind == "port":
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            stop(f"no port {name}")
        loads = [i for i in bterm.getNet().getITerms() if i.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            stop(f"port {name} has no buffer of its own")
        return single_output(loads[0].getInst()).getNet()
    inst_name, _, pin = name.rpartition("/")
    inst = register(block, inst_name) if kind == "register" else block.findInst(inst_name)
    if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
        stop(f"no net on {name}")
    if kind == "cell" and any(other.getName() != inst_name and other.getName().endswith("_" + inst_name)
                              for other in block.getInsts()):
        stop(f"{inst_name} has a clone, whose pin would keep its released net")
    return inst.findITerm(pin)


# UNIT NETLIST
def read_unit(path):
    text = open(path).read()
    widths = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        widths[name] = (direction, int(high) + 1 if high else 1)
    if re.search(r"^\s*assign\b", text, re.M):
        stop(f"{path} joins nets by assign, which the stage does not take")
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body))
        cells.append((master, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}))
    if not cells:
        stop(f"no cell in {path}")
    return widths, cells


# FILL
# A new cell takes the place of a run of fill cells of its own threshold
# voltage, the nearest run to its target that is wide enough, and fill of the
# same flavour covers the rest of the run. So no released cell moves, and no
# implant edge is added.
class Fill:
    def __init__(self, block, masters):
        self.block = block
        self.masters = {name: block.getDataBase().findMaster(name) for name in masters}
        self.by_flavour = {}
        for name, master in self.masters.items():
            self.by_flavour.setdefault(name.rsplit("_", 1)[1], []).append(master)
        for flavour in self.by_flavour:
            self.by_flavour[flavour].sort(key=lambda m: -m.getWidth())
        self.placed = 0
        self.removed = 0
        self.run_list = {}

    # Runs of abutting fill cells of one flavour, by row, found once and kept
    # up to date as cells take their place.
    def runs(self, flavour):
        if flavour in self.run_list:
            return self.run_list[flavour]
        rows = {}
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if name in self.masters and name.endswith("_" + flavour):
                x, y = inst.getLocation()
                rows.setdefault(y, []).append((x, x + inst.getMaster().getWidth(), inst))
        found = []
        for y, cells in rows.items():
            cells.sort(key=lambda c: c[0])
            members = []
            for x0, x1, inst in cells:
                if members and x0 == end:
                    members.append(inst)
                    end = x1
                    continue
                if members:
                    found.append([start, end, y, members])
                start, end, members = x0, x1, [inst]
            if members:
                found.append([start, end, y, members])
        self.run_list[flavour] = found
        return found

    def cover(self, x0, x1, y, orient, flavour, prefix):
        cells = []
        x = x0
        while x < x1:
            fitting = [m for m in self.by_flavour[flavour] if x + m.getWidth() <= x1]
            if not fitting:
                stop(f"a gap of {x1 - x} dbu at ({x}, {y}) takes no {flavour} fill cell")
            inst = odb.dbInst_create(self.block, fitting[0], f"{prefix}fill_{self.placed}")
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            cells.append(inst)
            x += fitting[0].getWidth()
            self.placed += 1
        if cells and flavour in self.run_list:
            self.run_list[flavour].append([x0, x1, y, cells])

    def place(self, inst, target, reach, prefix):
        flavour = inst.getMaster().getName().rsplit("_", 1)[1]
        width = inst.getMaster().getWidth()
        site = next(iter(self.block.getRows())).getSite().getWidth()
        best = None
        for run in self.runs(flavour):
            x0, x1, y, members = run
            if x1 - x0 < width or abs(y - target[1]) > reach:
                continue
            x = min(max(target[0] - width // 2, x0), x1 - width)
            x -= (x - x0) % site
            distance = abs(x + width // 2 - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, x, run)
        if best is None or best[0] > reach:
            stop(f"no run of {flavour} fill within {reach} dbu of {inst.getName()}'s target has room for it")
        distance, x, run = best
        x0, x1, y, members = run
        self.run_list[flavour].remove(run)
        orient = members[0].getOrient()
        for member in members:
            odb.dbInst_destroy(member)
            self.removed += 1
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        self.cover(x0, x, y, orient, flavour, prefix)
        self.cover(x + width, x1, y, orient, flavour, prefix)
        return distance


def main():
    level_dir = os.environ["LEVEL_DIR"]
    out = os.environ["OUTPUT"]
    run("source flow/open.tcl")
    run(f"source {os.environ['ECO_SETTINGS']}")
    run("source flow/route_grid.tcl")
    run("set_routing_layers -signal $signal_layers -clock $clock_layers")
    db = ord.get_db()
    block = ord.get_db_block()
    prefix = setting("eco2_prefix")
    fill = Fill(block, setting("fill_cells").split())

    released = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in fill.masters:
            released[inst.getName()] = (inst.getMaster().getName(), inst.getLocation())
    say(f"release: {len(released)} cells besides fill")

    # The edits come after the incremental global route starts, so that it
    # routes again exactly the nets that they touch.
    run("set_global_routing_layer_adjustment $signal_layers $top_route_adjustment")
    run("global_route -start_incremental -resistance_aware")

    # INPUTS AND OUTPUTS
    # Each port of the unit is a released net, read at a pin, or a pin that
    # the unit drives in place of its released net.
    widths, cells = read_unit(os.environ["ECO_UNIT_NETLIST"])
    ports = {}
    words = setting("eco2_ports").split()
    for port, spec in zip(words[0::2], words[1::2]):
        ports[port] = pin_net(block, spec)
    for name, (direction, width) in widths.items():
        bits = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        for bit in bits:
            if bit not in ports:
                stop(f"unit port {bit} has no place in eco2_ports")
    say(f"unit: {len(cells)} cells, {len(ports)} port bits")

    touched = set()
    new_insts = []
    nets = {}
    outputs = {}
    for port, target in ports.items():
        direction = widths[port.split("[")[0]][0]
        if direction == "input":
            nets[port] = target if isinstance(target, odb.dbNet) else target.getNet()
            touched.add(nets[port])
        else:
            if isinstance(target, odb.dbNet):
                stop(f"unit output {port} must name a pin")
            outputs[port] = target

    # Each output pin leaves its released net for a net of its own.
    for port, iterm in outputs.items():
        old = iterm.getNet()
        touched.add(old)
        iterm.disconnect()
        net = odb.dbNet_create(block, escaped(prefix + port.replace("[", "_").replace("]", "")))
        net.setSigType("SIGNAL")
        iterm.connect(net)
        nets[port] = net
        touched.add(net)
        say(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} leaves {old.getName()} for {net.getName()}")

    for master_name, name, pins in cells:
        master = db.findMaster(master_name)
        if master is None:
            stop(f"no cell {master_name}")
        inst = odb.dbInst_create(block, master, escaped(prefix + "gate" + name.strip("_")))
        if inst is None:
            stop(f"cell {prefix}{name} exists already")
        new_insts.append(inst)
        for pin, net_name in pins.items():
            if net_name not in nets:
                net = odb.dbNet_create(block, escaped(prefix + "n" + net_name.strip("_")))
                net.setSigType("SIGNAL")
                nets[net_name] = net
                touched.add(net)
            inst.findITerm(pin).connect(nets[net_name])

    # DEAD LOGIC
    # Released gates whose outputs no longer drive anything are removed, and
    # so are the gates that only they read.
    removed = []
    pending = [net for net in touched]
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
            continue
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        for iterm in drivers:
            inst = iterm.getInst()
            master = inst.getMaster()
            if inst in new_insts or master.isBlock() or SEQUENTIAL.match(master.getName()):
                continue
            inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            removed.append((inst.getName(), master.getName(), inst.getLocation(), inst.getOrient(),
                            master.getWidth()))
            odb.dbInst_destroy(inst)
            pending += inputs
            touched.update(inputs)
        if not net.getITerms() and not net.getBTerms():
            touched.discard(net)
            odb.dbNet_destroy(net)
    for name, master, location, orient, width in removed:
        say(f"{name} ({master}) drove nothing and is removed")
        fill.cover(location[0], location[0] + width, location[1], orient, master.rsplit("_", 1)[1], prefix)

    # PLACEMENT
    # Every new cell aims at the mean of the released cells that it connects
    # to, with new cells between them settled in a few passes. On a net of
    # many pins only its driver counts.
    reach = int(float(setting("eco2_reach")) * block.getDbUnitsPerMicron())
    targets = {}
    for inst in new_insts:
        others = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            pins = [i for i in net.getITerms() if i.getInst() not in new_insts and i.getInst() != inst]
            if len(pins) > 8:
                pins = [i for i in pins if i.isOutputSignal()]
            others += [i.getInst() for i in pins]
        targets[inst.getName()] = others
    places = {}
    fixed = [i for i in block.getInsts() if i.getName() in released]
    anchor = middle(fixed[0])
    for _ in range(int(setting("eco2_place_passes"))):
        for inst in new_insts:
            points = [middle(o) for o in targets[inst.getName()]]
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None:
                    points += [places[i.getInst().getName()] for i in net.getITerms()
                               if i.getInst() in new_insts and i.getInst() != inst and i.getInst().getName() in places]
            if points:
                places[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            else:
                places[inst.getName()] = anchor
    for inst in new_insts:
        distance = fill.place(inst, places[inst.getName()], reach, prefix)
        say(f"{inst.getName()} ({inst.getMaster().getName()}) at "
            f"{[round(v / block.getDbUnitsPerMicron(), 2) for v in inst.getLocation()]} um, "
            f"{distance / block.getDbUnitsPerMicron():.2f} um from its target")

    # HOLD
    # A changed endpoint under the hold margin on estimated wires gets a delay
    # cell of its own, the smallest first, placed in fill beside the pin. The
    # stage stops if an endpoint ends under either margin.
    run("estimate_parasitics -placement")
    margin = float(setting("eco2_hold_margin"))
    setup_margin = float(setting("eco2_setup_margin"))
    delay_cells = setting("eco2_delay_cells").split()
    endpoints = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in outputs.values()]
    for pin in endpoints:
        for cell in delay_cells:
            slack = float(run(f"get_property [get_pins {{{escaped(pin)}}}] slack_min"))
            if slack >= margin:
                break
            name = f"{prefix}hold_{len(new_insts)}"
            run(f"insert_buffer -buffer_cell {cell} -load_pins [get_pins {{{escaped(pin)}}}] "
                f"-buffer_name {{{escaped(name)}}} -net_name {{{escaped(name + '_net')}}}")
            inst_name, _, term = pin.rpartition("/")
            net = block.findInst(inst_name).findITerm(term).getNet()
            delay = [i.getInst() for i in net.getITerms() if i.isOutputSignal()][0]
            new_insts.append(delay)
            touched.add(net)
            touched.update(i.getNet() for i in delay.getITerms() if i.getNet() is not None and i.isInputSignal())
            fill.place(delay, middle(block.findInst(inst_name)), reach, prefix)
            run("estimate_parasitics -placement")
            say(f"{pin}: hold slack {slack:.1f} ps, {cell} inserted")
    run("estimate_parasitics -placement")
    for pin in endpoints:
        hold = float(run(f"get_property [get_pins {{{escaped(pin)}}}] slack_min"))
        setup = float(run(f"get_property [get_pins {{{escaped(pin)}}}] slack_max"))
        say(f"{pin}: setup {setup:.1f} ps, hold {hold:.1f} ps on estimated wires")
        if hold < margin:
            stop(f"{pin} keeps {hold:.1f} ps of hold slack, under the margin")
        if setup < setup_margin:
            stop(f"{pin} has {setup:.1f} ps of setup slack, under the margin")
    run("check_placement -verbose")
    run("global_route -end_incremental -resistance_aware -allow_congestion")

    for name, (master, location) in released.items():
        inst = block.findInst(name)
        if inst is None:
            if name in {r[0] for r in removed}:
                continue
            stop(f"released cell {name} was removed")
        if inst.getMaster().getName() != master or inst.getLocation() != location:
            stop(f"released cell {name} was changed")
    say(f"{len(new_insts)} cells added, {len(removed)} removed; {fill.removed} fill cells lifted, {fill.placed} placed")
    run("global_connect")

    # ROUTE
    # The changed nets lose their wires and are routed again, with any net
    # that an earlier run's DRT-1231 named.
    access_file = os.path.join(level_dir, "eco2.access_nets")
    access = set()
    if os.path.exists(access_file):
        for name in open(access_file).read().split():
            net = block.findNet(name)
            if net is None:
                stop(f"net {name} of {access_file} is not in the design")
            access.add(net)
    taken = 0
    for net in touched | access:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            taken += 1
    say(f"{len(touched)} changed nets, {len(access)} named by DRT-1231 before, {taken} wires taken up")

    report = os.path.join(level_dir, "reports", "eco2.drc.rpt")
    os.makedirs(os.path.dirname(report), exist_ok=True)
    answer = tcl(f"""
      utl::teeStringBegin
      set failed [catch {{detailed_route_wide_gcells $droute_gcell_factor -output_drc {report} \\
        -droute_end_iter $droute_end_iter -verbose 1}} message]
      set ::eco2_route_output [utl::teeStringEnd]
      list $failed $message""")
    failed, _, message = answer.partition(" ")
    if failed == "1":
        printed = tcl("set ::eco2_route_output")
        pins = re.findall(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point", printed)
        if "DRT-1231" not in message or not pins:
            stop(f"detailed route stopped: {message}")
        names = []
        for pin in pins:
            inst_name, _, term = pin.rpartition("/")
            inst = block.findInst(inst_name)
            if inst is None or inst.findITerm(term) is None or inst.findITerm(term).getNet() is None:
                stop(f"pin {pin} of DRT-1231 has no net")
            names.append(inst.findITerm(term).getNet().getName())
        with open(access_file, "a") as handle:
            handle.write("\n".join(names) + "\n")
        stop(f"DRT-1231 on {', '.join(names)}, listed in {access_file} for the next run")
    run("global_connect")
    run(f"check_antennas -report_file {os.path.join(level_dir, 'reports', 'eco2.antenna.rpt')}")

    with open(os.path.join(level_dir, "eco2_changes.txt"), "w") as handle:
        for inst in sorted(new_insts, key=lambda i: i.getName()):
            handle.write(f"cell {inst.getName()} {inst.getMaster().getName()}\n")
        for name, master, _, _, _ in sorted(removed):
            handle.write(f"removed {name} {master}\n")
        for name in sorted(net.getName() for net in touched | access):
            handle.write(f"net {name}\n")
    run(f"write_db {out}")


main()
