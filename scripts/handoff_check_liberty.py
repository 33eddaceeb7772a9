import argparse
import re
import sys

# Clock of each timed port in functional use. Chain 0 is the ring domain's.
DOMAINS = [
    (r"^(srs_|rd_|res_)", "core_clk"),
    (r"^ring_(in|out)_", "ring_clk"),
    (r"^scan_(in|out)\[0\]$", "ring_clk"),
    (r"^scan_(in|out)\[\d+\]$", "core_clk"),
    (r"^core_rst_n$", "core_clk"),
    (r"^ring_rst_n$", "ring_clk"),
]
CLOCKS = ["core_clk", "ring_clk"]
HELD = ["scan_en", "test_mode"]  # constant in functional use, so no arc
HOLD_CUT = ["core_rst_n", "ring_rst_n"]  # the constraints cut hold from the reset pins
SUPPLIES = ["VDD", "VSS"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\-+\[\]!]+|[{}():;,]|\\\n')

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff liberty check: FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Hold the top's Liberty views to its netlist and to each other.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("views", nargs="+", help="CORNER=FILE, slowest corner first")
    return parser.parse_args()


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"handoff liberty check: FAIL cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                sys.exit(f"handoff liberty check: FAIL unbalanced braces in {path}")
            continue
        if position + 1 >= len(tokens):
            break
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            sys.exit(f"handoff liberty check: FAIL cannot read '{token}' in {path}")
    if len(stack) != 1:
        sys.exit(f"handoff liberty check: FAIL {path} ends inside a group")
    return root


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            pins.update({pin.names[0]: pin for pin in group.find("pin")})
    return pins


def first_value(arc, table):
    tables = arc.find(table)
    if not tables or "values" not in tables[0].attributes:
        return None
    return float(tables[0].attributes["values"][0].split(",")[0])


def arcs_of(pin):
    return {(arc.attributes.get("related_pin"), arc.attributes.get("timing_type")): arc for arc in pin.find("timing")}


# NETLIST
def netlist_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"handoff liberty check: FAIL cannot read {path}: {error}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"handoff liberty check: FAIL no port in {path}")
    return ports


def clock_of(port):
    return next((clock for pattern, clock in DOMAINS if re.search(pattern, port)), None)


# ONE VIEW
def check_view(corner, path, design, ports):
    label = f"{corner} view"
    library = parse(path).find("library")
    if len(library) != 1 or library[0].names != [f"{design}_{corner}"]:
        fail(f"{label}: {path} is not the library {design}_{corner}")
        return None
    cells = library[0].find("cell")
    if len(cells) != 1 or cells[0].names != [design]:
        fail(f"{label}: {path} does not hold the one cell {design}")
        return None
    pins = pins_of(cells[0])
    signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signal_pins)):
        fail(f"{label}: the port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        fail(f"{label}: the pin {name} is no port of the netlist")

    figures = {"clock_to_output": {}, "insertion": {}}
    for name, pin in sorted(signal_pins.items()):
        if name not in ports:
            continue
        direction = pin.attributes.get("direction")
        if direction != ports[name]:
            fail(f"{label}: the pin {name} is {direction}, and the port {ports[name]}")
        arcs = arcs_of(pin)
        if name in CLOCKS:
            if pin.attributes.get("clock") != "true":
                fail(f"{label}: {name} is not marked as a clock")
            latest = arcs.get((None, "max_clock_tree_path"))
            if latest is None or (None, "min_clock_tree_path") not in arcs:
                fail(f"{label}: {name} has no clock tree path")
            else:
                figures["insertion"][name] = first_value(latest, "cell_rise")
            continue
        if name in HELD:
            if arcs:
                fail(f"{label}: {name} is held constant but has {len(arcs)} arcs")
            continue
        clock = clock_of(name)
        if clock is None:
            fail(f"{label}: no clock is known for {name}")
        elif direction == "output":
            arc = arcs.get((clock, "rising_edge"))
            delay = first_value(arc, "cell_rise") if arc else None
            if delay is None:
                fail(f"{label}: {name} has no clock-to-output arc from {clock}")
            else:
                figures["clock_to_output"][name] = delay
        else:
            wanted = ["setup_rising"] + ([] if name in HOLD_CUT else ["hold_rising"])
            for kind in wanted:
                if (clock, kind) not in arcs:
                    fail(f"{label}: {name} has no {kind} arc to {clock}")
    nominal = {key: float(library[0].attributes.get(key, "nan")) for key in ("nom_voltage", "nom_temperature")}
    worst = max(figures["clock_to_output"].items(), key=lambda item: item[1], default=("none", float("nan")))
    print(f"handoff liberty check: {label}: {len(signal_pins)} pins, {nominal['nom_voltage']} V, "
          f"{nominal['nom_temperature']} C, core_clk insertion {figures['insertion'].get('core_clk', float('nan')):.1f} ps, "
          f"slowest clock-to-output {worst[1]:.1f} ps at {worst[0]}")
    return figures, nominal


def main():
    args = arguments()
    ports = netlist_ports(args.netlist)
    views = []
    for entry in args.views:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"handoff liberty check: FAIL cannot read {entry}, expected CORNER=FILE")
        result = check_view(corner, path, args.design, ports)
        if result is not None:
            views.append((corner, *result))

    # CORNER ORDER
    # With several corners in one session, every view gets the slow clock-to-output. Each arc must be faster at each
    # faster corner.
    for (slow, slow_figures, slow_nominal), (fast, fast_figures, fast_nominal) in zip(views, views[1:]):
        if not slow_nominal["nom_voltage"] < fast_nominal["nom_voltage"]:
            fail(f"the {slow} view is at {slow_nominal['nom_voltage']} V, the {fast} view at {fast_nominal['nom_voltage']} V")
        for kind in ("clock_to_output", "insertion"):
            for name, delay in slow_figures[kind].items():
                other = fast_figures[kind].get(name)
                if other is not None and not other < delay:
                    fail(f"{name}: {kind.replace('_', ' ')} {other:.1f} ps at {fast}, not below {delay:.1f} ps at {slow}")
    if len(views) != len(args.views):
        fail("a view could not be read")
    if failures:
        sys.exit(f"handoff liberty check: FAIL, {len(failures)} faults")
    print(f"handoff liberty check: PASS {len(views)} views")


if __name__ == "__main__":
    main()
