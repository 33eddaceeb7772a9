import fnmatch
import glob
import itertools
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
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_")


def stop(message):
    sys.exit(f"eco1: {message}")


# evalTclString returns a Tcl error as text, so each command runs under catch.
tcl("proc eco1_run {command} { if {[catch {uplevel #0 $command} message]} { return \"ERROR $message\" }; return \"OK $message\" }")


def run(command):
    result = tcl("eco1_run {" + command + "}")
    if not result.startswith("OK"):
        stop(f"{command.split()[0]} failed: {result[6:]}")
    return result[3:]


def say(message):
    print(f"eco1: {message}", flush=True)


def setting(name):
    return tcl(f"set {name}")


def setting_list(name):
    return tcl(f"join ${name} \\n").split("\n") if setting(name).strip() else []


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(block, name):
    prefix = escaped(name) + "$"
    found = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if len(found) != 1:
        stop(f"{len(found)} registers named {name}")
    return found[0]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        stop(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


# LIBERTY FUNCTIONS
# Cell functions are read from the kit's slow views, to find the OR terms of
# a gate and to evaluate the reset's cone.
def read_functions():
    functions = {}
    cell = pin = None
    for path in os.environ["SS_LIBS"].split():
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, dict(values)))


# Top-level products of a positive sum of products, for example
# "(A1 * A2) + (B) + (C)" gives [["A1", "A2"], ["B"], ["C"]].
def or_terms(function):
    if "!" in function or "^" in function:
        return []
    terms = []
    depth = 0
    current = ""
    for char in function:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "+" and depth == 0:
            terms.append(current)
            current = ""
        else:
            current += char
    terms.append(current)
    result = []
    for term in terms:
        pins = [p.strip(" ()") for p in term.split("*")]
        if any(not p or "(" in p or "+" in p for p in pins):
            return []
        result.append(pins)
    return result


# UNIT NETLIST
def read_unit(path):
    text = open(path).read()
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);", text, re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        stop(f"no cell in {path}")
    return ports, cells


def main():
    level_dir = os.environ["LEVEL_DIR"]
    out = os.environ["OUTPUT"]
    run("source flow/open.tcl")
    run(f"source {os.environ['ECO_SETTINGS']}")
    run("source flow/route_grid.tcl")
    run("set_routing_layers -signal $signal_layers -clock $clock_layers")
    db = ord.get_db()
    block = ord.get_db_block()
    functions = read_functions()
    prefix = setting("eco1_prefix")
    fill_masters = set(setting_list("fill_cells"))

    # RELEASE STATE
    before = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in fill_masters:
            continue
        before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getPlacementStatus())
    wired_before = {net.getName() for net in block.getNets() if net.getWire() is not None}
    say(f"release: {len(before)} cells besides fill, {len(wired_before)} nets with wires")

    # Every edit below comes after the incremental global route starts, so
    # that it routes again exactly the nets that the edits touch.
    run("set_global_routing_layer_adjustment $signal_layers $top_route_adjustment")
    run("global_route -start_incremental -resistance_aware")

    # UNIT
    ports, cells = read_unit(os.environ["ECO_UNIT_NETLIST"])
    synth_text = open(os.environ["ECO_SYNTH"]).read()
    for master, name, pins in cells:
        if FLOP.match(master) and f"\\{prefix}{name} " not in synth_text:
            stop(f"flop {prefix}{name} is not in the synthesized patched RTL")
    say(f"unit: {len(cells)} cells, ports {', '.join(ports)}")

    # INPUTS
    # Each register is read through an inverter already on its QN, or a new one.
    inverter = db.findMaster(setting("eco1_inverter"))
    new_insts = []
    new_nets = []
    touched_nets = set()

    def new_net(name):
        net = odb.dbNet_create(block, escaped(name))
        if net is None:
            stop(f"net {name} exists already")
        net.setSigType("SIGNAL")
        new_nets.append(net)
        return net

    def new_inst(master, name):
        if isinstance(master, str):
            master_name = master
            master = db.findMaster(master)
            if master is None:
                stop(f"no cell {master_name}")
        inst = odb.dbInst_create(block, master, escaped(name))
        if inst is None:
            stop(f"cell {name} exists already")
        new_insts.append(inst)
        return inst

    def true_value(flop):
        qn = flop.findITerm("QN").getNet()
        for iterm in loads_of(qn):
            if iterm.getInst().getMaster().getName().startswith("INVx") and iterm.getMTerm().getName() == "A":
                return output_of(iterm.getInst()).getNet()
        register_name = flop.getName().split("$")[0].replace("\\", "").split(".")[-1]
        inst = new_inst(inverter, prefix + "read_" + register_name)
        inst.setLocation(*flop.getLocation())
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(qn)
        net = new_net(prefix + "value_" + register_name)
        inst.findITerm("Y").connect(net)
        touched_nets.add(qn)
        return net

    mapping = {}
    registers = {}
    inputs = setting_list("eco1_inputs")
    inputs = " ".join(inputs).split()
    for port, base in zip(inputs[0::2], inputs[1::2]):
        direction, width = ports[port]
        for bit in range(width):
            name = f"{base}[{bit}]" if width > 1 else base
            registers[f"{port}[{bit}]" if width > 1 else port] = register(block, name)

    # The core reset has no net of its own in the netlist, since synthesis
    # merged the synchronizer's test-mode select into its loads. The net used is
    # the buffered one, nearest the result stream, whose cone is only the last
    # synchronizer stage, test_mode and core_rst_n, and whose value is the reset.
    stage3 = register(block, "u_core_reset.stage3")
    leaves = {"stage3": stage3.findITerm("QN").getNet()}
    for port in ("test_mode", "core_rst_n"):
        leaves[port] = block.findBTerm(port).getNet()

    def cone_value(net, values, depth=0):
        for key, leaf in leaves.items():
            if net == leaf:
                return values[key]
        iterm = driver_of(net)
        if iterm is None or depth > 8:
            raise ValueError
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SEQUENTIAL.match(master) or inst.getMaster().isBlock():
            raise ValueError
        function = functions.get((master, iterm.getMTerm().getName()))
        if function is None:
            raise ValueError
        pins = {}
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                pins[other.getMTerm().getName()] = cone_value(other.getNet(), values, depth + 1)
        return evaluate(function, pins)

    def is_reset(net):
        try:
            for stage, test, pin in itertools.product((False, True), repeat=3):
                values = {"stage3": not stage, "test_mode": test, "core_rst_n": pin}
                wanted = (not pin) if test else stage
                if cone_value(net, values) != wanted:
                    return False
        except ValueError:
            return False
        return True

    candidates = []
    frontier = [leaves["stage3"]]
    seen = set()
    for _ in range(6):
        following = []
        for net in frontier:
            for iterm in loads_of(net):
                inst = iterm.getInst()
                if SEQUENTIAL.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
                    continue
                output = output_of(inst).getNet()
                if output is None or output.getName() in seen:
                    continue
                seen.add(output.getName())
                following.append(output)
                if is_reset(output):
                    candidates.append(output)
        frontier = following
    if not candidates:
        stop("no net carries the core reset")
    anchor = centre(register(block, "u_result_tx.state[0]"))
    reset = min(candidates, key=lambda n: abs(centre(driver_of(n).getInst())[0] - anchor[0])
                + abs(centre(driver_of(n).getInst())[1] - anchor[1]))
    mapping["rst"] = reset
    touched_nets.add(reset)
    say(f"core reset: {len(candidates)} nets, {reset.getName()} taken")

    # FIELD
    # Each field bit joins the data register's input cone at a product term of
    # the last gate that res_ready does not reach, so the path from res_ready
    # keeps its cells. A single input gets an OR with the field, a product of
    # two or three inputs an AND-OR that feeds every pin of the product.
    late = set()
    frontier = [block.findBTerm(setting("eco1_late_port")).getNet()]
    while frontier:
        net = frontier.pop()
        if net.getName() in late:
            continue
        late.add(net.getName())
        for iterm in loads_of(net):
            inst = iterm.getInst()
            if SEQUENTIAL.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append(output.getNet())
    say(f"{len(late)} nets are reached from {setting('eco1_late_port')}")

    and_or = dict(zip(*[iter(setting("eco1_and_or").split())] * 2))
    field_low = int(setting("eco1_field_low"))
    field_base = setting("eco1_field_register")
    joins = []
    for bit in range(ports["field"][1]):
        flop = register(block, f"{field_base}[{field_low + bit}]")
        net = flop.findITerm("D").getNet()
        gate = driver_of(net).getInst()
        while BUFFER.match(gate.getMaster().getName()) and len(loads_of(net)) == 1:
            net = gate.findITerm("A").getNet()
            gate = driver_of(net).getInst()
        if len(loads_of(net)) != 1:
            stop(f"the last gate of {flop.getName()} drives {len(loads_of(net))} pins")
        master = gate.getMaster().getName()
        terms = or_terms(functions.get((master, output_of(gate).getMTerm().getName()), ""))
        early = [t for t in terms if all(gate.findITerm(p).getNet().getName() not in late for p in t)]
        early.sort(key=len)
        field = f"field[{bit}]"
        if not early:
            stop(f"{gate.getName()} ({master}) ahead of {flop.getName()} has no product term that res_ready does not reach")
        term = early[0]
        name = f"{prefix}join_{bit}"
        if len(term) == 1:
            join = new_inst(setting("eco1_or"), name)
            pin = gate.findITerm(term[0])
            join.findITerm("A").connect(pin.getNet())
            inputs_of_join = ["B"]
        else:
            join = new_inst(and_or[str(len(term))], name)
            names = ["A1", "A2", "A3"][:len(term)]
            for pin_name, term_pin in zip(names, term):
                join.findITerm(pin_name).connect(gate.findITerm(term_pin).getNet())
            inputs_of_join = ["B"]
        joined = new_net(f"{prefix}joined_{bit}")
        join.findITerm("Y").connect(joined)
        for term_pin in term:
            touched_nets.add(gate.findITerm(term_pin).getNet())
            gate.findITerm(term_pin).disconnect()
            gate.findITerm(term_pin).connect(joined)
        joins.append((join, inputs_of_join[0], field))
        join.setLocation(*gate.getLocation())
        join.setPlacementStatus("PLACED")
        say(f"{field} joins {gate.getName()} ({master}) at {'*'.join(term)} ahead of {flop.getName()}")

    # UNIT CELLS
    scan_flop = db.findMaster(setting("eco1_scan_flop"))
    scan_enable = None
    unit_nets = {}

    def unit_net(name):
        if name in registers and name not in mapping:
            mapping[name] = true_value(registers[name])
        if name in mapping:
            return mapping[name]
        if name not in unit_nets:
            unit_nets[name] = new_net(prefix + name)
        return unit_nets[name]

    flops = []
    for master, name, pins in cells:
        if FLOP.match(master):
            inst = new_inst(scan_flop, prefix + name)
            flops.append(inst)
        else:
            inst = new_inst(master, prefix + name)
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            inst.findITerm(pin).connect(unit_net(net))
    for join, pin, field in joins:
        join.findITerm(pin).connect(unit_net(field))
    for name, (direction, width) in ports.items():
        if direction == "output":
            for bit in range(width):
                if f"{name}[{bit}]" not in unit_nets:
                    stop(f"unit output {name}[{bit}] drives nothing")

    # FIRST PLACES
    # Every new cell starts at the mean of the cells that it connects to,
    # repeated so that cells between new cells settle in line.
    fixed = {inst.getName() for inst in new_insts if inst.getPlacementStatus() == "PLACED"}
    movable = [inst for inst in new_insts if inst.getName() not in fixed]
    places = {inst.getName(): centre(inst) for inst in new_insts if inst.getName() in fixed}
    for inst in movable:
        places[inst.getName()] = anchor
    neighbours = {}
    for inst in movable:
        names = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL",):
                continue
            others = [i.getInst() for i in net.getITerms() if i.getInst() != inst]
            if len(others) > 24:
                others = [driver_of(net).getInst()] if driver_of(net) else []
            names += others
        neighbours[inst.getName()] = names
    for _ in range(int(setting("eco1_place_passes"))):
        for inst in movable:
            points = [places.get(o.getName(), centre(o)) for o in neighbours[inst.getName()]]
            if points:
                places[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in movable:
        x, y = places[inst.getName()]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")

    # CLOCK
    # New flops go on the nearest ungated leaf of the result stream's state
    # registers that still has room.
    leaf_sinks = int(setting("eco1_leaf_sinks"))
    patterns = setting("eco1_leaf_registers").split()
    leaves_of_clock = {}
    for inst in block.getInsts():
        if not any(fnmatch.fnmatchcase(inst.getName(), p) for p in patterns):
            continue
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        net = inst.findITerm("CLK").getNet()
        source = driver_of(net).getInst()
        if not CLOCK_BUFFER.match(source.getMaster().getName()):
            continue
        leaves_of_clock[net.getName()] = (net, centre(source))
    say(f"{len(leaves_of_clock)} ungated leaves of the result stream's state registers")
    room = {name: leaf_sinks for name in leaves_of_clock}
    for flop in sorted(flops, key=lambda f: f.getName()):
        x, y = places[flop.getName()]
        open_leaves = [n for n in leaves_of_clock if room[n] > 0]
        if not open_leaves:
            stop("no ungated leaf has room for another flop")
        name = min(open_leaves, key=lambda n: abs(leaves_of_clock[n][1][0] - x) + abs(leaves_of_clock[n][1][1] - y))
        room[name] -= 1
        flop.findITerm("CLK").connect(leaves_of_clock[name][0])
        touched_nets.add(leaves_of_clock[name][0])
        say(f"{flop.getName()} on {name}")

    # SCAN
    # The new flops join the chain ahead of the anchor register, in a path from
    # the anchor's scan input that takes the nearest flop next.
    anchor_flop = register(block, setting("eco1_chain_anchor"))
    scan_in = anchor_flop.findITerm("SI")
    scan_enable = anchor_flop.findITerm("SE").getNet()
    previous = scan_in.getNet()
    touched_nets.add(previous)
    scan_in.disconnect()
    order = []
    remaining = list(flops)
    point = places.get(anchor_flop.getName(), centre(anchor_flop))
    source = driver_of(previous)
    if source is not None:
        point = centre(source.getInst())
    while remaining:
        nearest = min(remaining, key=lambda f: abs(places[f.getName()][0] - point[0]) + abs(places[f.getName()][1] - point[1]))
        remaining.remove(nearest)
        order.append(nearest)
        point = places[nearest.getName()]
    for flop in order:
        flop.findITerm("SI").connect(previous)
        flop.findITerm("SE").connect(scan_enable)
        previous = flop.findITerm("QN").getNet()
    scan_in.connect(previous)
    touched_nets.add(scan_enable)

    # The chain's new length, for the scan shift check. Each chain is walked
    # back from its scan output through flops, buffers and lane segments.
    chain = None
    for bterm in block.getBTerms():
        match = re.match(r"scan_out\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        for _ in range(100000):
            iterm = driver_of(net) if net is not None else None
            if iterm is None:
                break
            inst = iterm.getInst()
            if inst == anchor_flop:
                chain = int(match.group(1))
                break
            pin = {"QN": "SI", "Y": "A", "scan_out": "scan_in"}.get(iterm.getMTerm().getName())
            if pin is None or inst.findITerm(pin) is None:
                break
            net = inst.findITerm(pin).getNet()
        if chain is not None:
            break
    if chain is None:
        stop(f"{anchor_flop.getName()} was not found on a scan chain")
    with open(os.environ["RELEASE_STITCH_LOG"]) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(level_dir, "eco1_chains.log"), "w") as handle:
        for line in lines:
            match = re.match(r"(scan: scan_in\[(\d+)\] -> scan_out\[\d+\]: )(\d+) elements, (\d+) flops(.*)", line)
            if match and int(match.group(2)) == chain:
                line = f"{match.group(1)}{int(match.group(3)) + len(order)} elements, {int(match.group(4)) + len(order)} flops{match.group(5)}"
            if match:
                handle.write(line + "\n")
    say(f"{len(order)} flops join chain {chain} ahead of {anchor_flop.getName()}")

    # FILL
    # Fill is lifted around the new cells alone and put back wherever no new
    # cell has landed, so only the rows that the change touches are refilled.
    window = int(float(setting("eco1_window")) * block.getDbUnitsPerMicron())
    xs = [places.get(i.getName(), centre(i))[0] for i in new_insts]
    ys = [places.get(i.getName(), centre(i))[1] for i in new_insts]
    area = (min(xs) - window, min(ys) - window, max(xs) + window, max(ys) + window)
    lifted = []
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        if master not in fill_masters:
            continue
        box = inst.getBBox()
        if box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]:
            lifted.append((inst.getName(), master, inst.getLocation(), inst.getOrient()))
            odb.dbInst_destroy(inst)
    say(f"{len(lifted)} fill cells lifted in {[round(v / block.getDbUnitsPerMicron(), 2) for v in area]} um")

    # LEGALIZE
    # Released cells are locked while the new ones are legalized.
    locked = []
    for inst in block.getInsts():
        if inst in new_insts or inst.getPlacementStatus() != "PLACED":
            continue
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
    run("detailed_placement")

    # REPAIR
    # Only the new cells are repaired. A new scan or data input whose hold slack
    # is under the margin on estimated wires gets a delay cell of its own, and
    # the setup slack of every new endpoint and of the joined data registers
    # is printed.
    run("estimate_parasitics -placement")
    margin = float(setting("eco1_hold_margin"))
    delay_cells = setting("eco1_delay_cells").split()
    endpoints = []
    for flop in flops:
        endpoints += [flop.findITerm("SI"), flop.findITerm("D")]
    endpoints.append(anchor_flop.findITerm("SI"))
    pins = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in endpoints]
    iterm_of = dict(zip(pins, endpoints))
    added_delay = {pin: 0 for pin in pins}
    for round_index in range(len(delay_cells)):
        if round_index > 0:
            run("estimate_parasitics -placement")
        short = []
        for pin in pins:
            slack = float(run(f"get_property [get_pins {{{pin}}}] slack_min"))
            if slack < margin:
                short.append((pin, slack))
        if not short:
            break
        for pin, slack in short:
            cell = delay_cells[min(added_delay[pin], len(delay_cells) - 1)]
            added_delay[pin] += 1
            name = f"{prefix}hold_{len(new_nets)}"
            run(f"insert_buffer -buffer_cell {cell} -load_pins [get_pins {{{pin}}}] "
                f"-buffer_name {{{escaped(name)}}} -net_name {{{escaped(name + '_net')}}}")
            # The command may add a number to the names given, so the new net
            # and cell are found from the pin.
            net = iterm_of[pin].getNet()
            new_nets.append(net)
            new_insts.append(driver_of(net).getInst())
            say(f"{pin}: hold slack {slack:.1f} ps, {cell} inserted")
    run("estimate_parasitics -placement")
    for pin in pins:
        slack = float(run(f"get_property [get_pins {{{pin}}}] slack_min"))
        if slack < margin:
            say(f"{pin}: hold slack {slack:.1f} ps left under the margin")
    for iterm in endpoints[1::2] + [register(block, f"{field_base}[{field_low + bit}]").findITerm("D")
                                    for bit in range(ports["field"][1])]:
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        say(f"{pin}: setup slack {float(run(f'get_property [get_pins {{{pin}}}] slack_max')):.1f} ps on estimated wires")
    run("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    run("check_placement -verbose")
    run("global_route -end_incremental -resistance_aware -allow_congestion")

    added = [i for i in block.getInsts() if i.getName() not in before and i.getMaster().getName() not in fill_masters]
    say(f"{len(added)} cells added")
    for name, (master, location, status) in before.items():
        inst = block.findInst(name)
        if inst is None:
            stop(f"released cell {name} was removed")
        if inst.getMaster().getName() != master or inst.getLocation() != location:
            stop(f"released cell {name} was changed")

    # Fill back where it fits. The gaps that the new cells leave in a lifted
    # cell's span take fill of the same flavour, widest first. The placer's
    # filler command is not used, since it fills from its own picture of the
    # rows, taken before the lifted cells went back.
    boxes = [i.getBBox() for i in added]
    restored = 0
    gaps = []
    for name, master_name, location, orient in lifted:
        master = db.findMaster(master_name)
        x, y = location
        x1, y1 = x + master.getWidth(), y + master.getHeight()
        overlaps = [b for b in boxes if b.xMax() > x and b.xMin() < x1 and b.yMax() > y and b.yMin() < y1]
        if not overlaps:
            inst = odb.dbInst_create(block, master, name)
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            restored += 1
            continue
        start = x
        for box in sorted(overlaps, key=lambda b: b.xMin()):
            if box.xMin() > start:
                gaps.append((start, min(box.xMin(), x1), y, orient, master_name.rsplit("_", 1)[1]))
            start = max(start, box.xMax())
        if start < x1:
            gaps.append((start, x1, y, orient, master_name.rsplit("_", 1)[1]))
    by_flavour = {}
    for cell in setting_list("fill_cells"):
        master = db.findMaster(cell)
        by_flavour.setdefault(cell.rsplit("_", 1)[1], []).append(master)
    placed = 0
    for start, end, y, orient, flavour in gaps:
        masters = sorted(by_flavour[flavour], key=lambda m: -m.getWidth())
        x = start
        while x < end:
            fitting = [m for m in masters if x + m.getWidth() <= end]
            if not fitting:
                stop(f"a gap of {end - x} dbu at ({x}, {y}) takes no fill cell")
            inst = odb.dbInst_create(block, fitting[0], f"{prefix}fill_{placed}")
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += fitting[0].getWidth()
            placed += 1
    say(f"{restored} of {len(lifted)} fill cells put back, {placed} placed in {len(gaps)} gaps")

    # No two cells overlap in the lifted area's rows, and no site is left empty
    spans = {}
    row_ys = set()
    for row in block.getRows():
        box = row.getBBox()
        if box.yMin() < area[3] and box.yMax() > area[1] and box.xMin() < area[2] and box.xMax() > area[0]:
            row_ys.add((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() <= area[0] or box.xMin() >= area[2] or box.yMax() <= area[1] or box.yMin() >= area[3]:
            continue
        for y0, y1 in {(row[0], row[1]) for row in row_ys}:
            if box.yMin() < y1 and box.yMax() > y0:
                spans.setdefault(y0, []).append((box.xMin(), box.xMax(), inst.getName()))
    for y0, y1, row_x0, row_x1 in row_ys:
        cells = sorted(spans.get(y0, []))
        for (x0, x1, first), (x2, x3, second) in zip(cells, cells[1:]):
            if x2 < x1 and not (block.findInst(first).getMaster().isBlock() or block.findInst(second).getMaster().isBlock()):
                stop(f"{first} and {second} overlap at y {y0}")
            if x2 > x1 and x1 > max(area[0], row_x0) and x2 < min(area[2], row_x1):
                stop(f"an empty span from {x1} to {x2} at y {y0}")
    run("global_connect")

    # ROUTE
    # Nets whose pins changed lose their wires, and so do the small nets of
    # every cell beside a new cell, so that the router can move them aside.
    changed = set(touched_nets) | set(new_nets)
    for inst in added:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"):
                changed.add(iterm.getNet())
    margin = int(float(setting("eco1_neighbour")) * block.getDbUnitsPerMicron())
    max_pins = int(setting("eco1_neighbour_max_pins"))
    slack_floor = float(setting("eco1_neighbour_slack"))

    # A neighbour's net is left as routed if res_ready reaches it or its
    # driver's setup slack is under the floor, so that no released path that
    # is near its limit gets a longer wire.
    def may_reroute(net):
        if net.getName() in late:
            return False
        driver = driver_of(net)
        if driver is None:
            return False
        pin = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        return float(run(f"get_property [get_pins {{{pin}}}] slack_max")) >= slack_floor

    beside = set()
    kept = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in fill_masters or master.isBlock() or inst in added:
            continue
        box = inst.getBBox()
        for other in boxes:
            if box.xMax() >= other.xMin() - margin and box.xMin() <= other.xMax() + margin \
                    and box.yMax() >= other.yMin() - margin and box.yMin() <= other.yMax() + margin:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > max_pins:
                        continue
                    if net in changed or net in beside or net in kept:
                        continue
                    if may_reroute(net):
                        beside.add(net)
                    else:
                        kept.add(net)
                break
    access_file = os.path.join(level_dir, "eco1.access_nets")
    access = set()
    if os.path.exists(access_file):
        for name in open(access_file).read().split():
            net = block.findNet(name)
            if net is None:
                stop(f"net {name} of {access_file} is not in the design")
            access.add(net)
    taken = 0
    for net in changed | beside | access:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            taken += 1
    say(f"{len(changed)} changed nets, {len(beside)} nets beside new cells ({len(kept)} more kept as routed),"
        f" {len(access)} named by DRT-1231 before, {taken} wires taken up")

    report = os.path.join(level_dir, "reports", "eco1.drc.rpt")
    os.makedirs(os.path.dirname(report), exist_ok=True)
    result = tcl(f"""
      utl::teeStringBegin
      set failed [catch {{detailed_route_wide_gcells $droute_gcell_factor -output_drc {report} \\
        -droute_end_iter $droute_end_iter -verbose 1}} message]
      set ::eco1_route_output [utl::teeStringEnd]
      list $failed $message""")
    failed, _, message = result.partition(" ")
    if failed == "1":
        output = tcl("set ::eco1_route_output")
        pins = re.findall(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point", output)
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
    run(f"check_antennas -report_file {os.path.join(level_dir, 'reports', 'eco1.antenna.rpt')}")

    rerouted = {net.getName() for net in changed | beside | access}
    with open(os.path.join(level_dir, "eco1_changes.txt"), "w") as handle:
        for inst in sorted(added, key=lambda i: i.getName()):
            handle.write(f"cell {inst.getName()} {inst.getMaster().getName()}\n")
        for name in sorted(rerouted):
            handle.write(f"net {name}\n")
    run(f"write_db {out}")


main()
