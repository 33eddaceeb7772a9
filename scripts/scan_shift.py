import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "whistler_csi"
LANE = "csi_mac_lane"

# Chains that each level must have, and its testbench.
LEVELS = {
    TOP: {"chains": 16, "bench": "tb/scan/whistler_csi_scan_tb.sv"},
    LANE: {"chains": 1, "bench": "tb/scan/csi_mac_lane_scan_tb.sv"},
}
OWN_CELLS = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/ICGx4_ASAP7_75t_SL.v"]
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv", "tb/macros/fakeregfile_128x64.sv"]

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
CHAIN = re.compile(r"scan: scan_in(?:\[(\d+)\])? -> scan_out(?:\[\d+\])?: (\d+) elements, (\d+) flops")
LINE = re.compile(r"^SCAN (\d+) ([01xXzZ]+) ([01xXzZ]+)$")

WINDOW = 512                  # cycles of pattern checked after the longest chain is flushed
# Verilator has two states, so it starts from all ones and from random
# flops, and an unknown shows as a broken pattern. Icarus starts from X.
STARTS = {"verilator": [("ones", 1, 1), ("random", 2, 7)], "icarus": [("unknown", 0, 1)]}

failures = []


def fail(message):
    failures.append(message)
    print(f"scan_shift: FAIL {message}")


def stop(message):
    fail(message)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        stop(f"tool {name} not found")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        stop(f"{command[0]} exited with {result.returncode}, see {log_path}")


# NETLIST
def read_netlist(path):
    modules = set()
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                modules.add(match.group(1))
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, rest = match.group(1), match.group(3)
            connected = not rest.strip().startswith(");")
            count, with_pins = masters.get(master, (0, False))
            masters[master] = (count + 1, with_pins or connected)
    return modules, masters


def scan_flops(masters):
    return sum(count for master, (count, _) in masters.items() if SCAN_FLOP.match(master))


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


# Fill, tap and decap cells have no Liberty function and no pins in the
# netlist, so they get empty modules. Any other cell without a model stops
# the check.
def write_stubs(masters, known, path):
    missing = []
    with open(path, "w") as stubs:
        for master, (_, with_pins) in sorted(masters.items()):
            if master in known:
                continue
            if with_pins:
                missing.append(master)
            else:
                stubs.write(f"module {master};\nendmodule\n")
    if missing:
        stop("no simulation model for " + ", ".join(missing))


# EXPECTED LENGTHS
def read_stitch_log(path, chains):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = CHAIN.search(line)
            if match:
                index = int(match.group(1)) if match.group(1) is not None else 0
                lengths[index] = int(match.group(3))
    if sorted(lengths) != list(range(chains)):
        stop(f"{path} records chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return lengths


# JUDGE
def read_shift(path, chains):
    scan_in = [[] for _ in range(chains)]
    scan_out = [[] for _ in range(chains)]
    ended = None
    with open(path) as log:
        for line in log:
            line = line.strip()
            if not line.startswith("SCAN"):
                continue
            if line.startswith("SCAN END"):
                ended = int(line.split()[2])
                continue
            match = LINE.match(line)
            if not match or len(match.group(2)) != chains or len(match.group(3)) != chains:
                stop(f"cannot parse '{line}' in {path}")
            cycle = int(match.group(1))
            if cycle != len(scan_in[0]):
                stop(f"cycle {cycle} out of order in {path}")
            for chain in range(chains):
                scan_in[chain].append(match.group(2)[chains - 1 - chain])
                scan_out[chain].append(match.group(3)[chains - 1 - chain].lower())
    if ended is None or ended != len(scan_in[0]):
        stop(f"{path} did not reach the end of the shift")
    return ["".join(bits) for bits in scan_in], ["".join(bits) for bits in scan_out]


def shifted(bits, length):
    if length % 2 == 0:
        return bits
    return bits.translate(str.maketrans("01", "10"))


def matches(pattern, seen, length):
    if length >= len(seen) - WINDOW // 2:
        return False
    return seen[length:] == shifted(pattern[:len(seen) - length], length)


def judge(pattern, seen, expected):
    unknown = [cycle for cycle in range(expected, len(seen)) if seen[cycle] not in "01"]
    if unknown:
        return None, f"X or Z at scan_out from cycle {unknown[0]} ({len(unknown)} cycles)"
    if matches(pattern, seen, expected):
        return expected, ""
    for length in range(len(seen)):
        if matches(pattern, seen, length):
            return length, f"length {length}, expected {expected}"
    return None, "pattern not seen at scan_out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default=TOP)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--stitch-log", required=True, help="log of flow/scan.py stitch for this netlist")
    parser.add_argument("--libs", default=os.environ.get("TT_LIBS", ""), help="Liberty files of the kit's cells")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks_sim/scan"))
    parser.add_argument("--simulators", nargs="+", choices=sorted(STARTS), default=["verilator", "icarus"])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    level = LEVELS[args.level]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    tools = {"verilator": ["verilator"], "icarus": ["iverilog", "vvp"]}
    for tool in ["yosys"] + [name for simulator in args.simulators for name in tools[simulator]]:
        need_tool(tool)

    # INPUTS
    libs = args.libs.split()
    if not libs:
        stop("no Liberty files (set TT_LIBS or --libs)")
    for path in libs + [args.netlist, args.stitch_log]:
        need_file(path)
    netlists = [os.path.abspath(args.netlist)]
    if args.level == TOP:
        if not args.lane_netlist:
            stop("the top needs --lane-netlist")
        netlists.insert(0, os.path.abspath(need_file(args.lane_netlist)))
    models = [os.path.join(ROOT, path) for path in OWN_CELLS + MACRO_MODELS + [level["bench"]]]
    for path in models:
        need_file(path)

    # CELL MODELS
    cells = os.path.join(out, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {os.path.abspath(lib)};" for lib in libs)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], os.path.join(out, "yosys.log"), 600)
    need_file(cells)

    # FLOPS AND CHAINS
    masters = {}
    defined = set()
    for path in netlists:
        modules, used = read_netlist(path)
        defined |= modules
        for master, (count, with_pins) in used.items():
            old_count, old_pins = masters.get(master, (0, False))
            masters[master] = (old_count + count, old_pins or with_pins)
    known = defined | defined_modules([cells] + models)
    stubs = os.path.join(out, "physical_cells.v")
    write_stubs(masters, known, stubs)

    lengths = read_stitch_log(args.stitch_log, level["chains"])
    if args.level == TOP:
        _, lane_masters = read_netlist(netlists[0])
        _, top_masters = read_netlist(netlists[1])
        lanes = top_masters.get(LANE, (0, False))[0]
        flops = scan_flops(top_masters) + lanes * scan_flops(lane_masters)
    else:
        flops = scan_flops(masters)
    recorded = sum(lengths.values())
    print(f"scan_shift: scan flops in the netlist {flops}, on recorded chains {recorded}")
    if flops != recorded:
        stop(f"the netlist holds {flops} scan flops but the chains record {recorded}")

    # BUILD AND SHIFT
    top_bench = os.path.splitext(os.path.basename(level["bench"]))[0]
    sources = [cells, stubs] + models[:-1] + netlists + [models[-1]]
    cycles = max(lengths.values()) + WINDOW
    report = [f"netlist {args.netlist}", f"chains recorded in {args.stitch_log}", f"cycles {cycles}", ""]
    results = {chain: [] for chain in range(level["chains"])}
    for simulator in args.simulators:
        folder = os.path.join(out, simulator)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        if simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", top_bench,
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                       "-Mdir", folder] + sources
            binary = [os.path.join(folder, "V" + top_bench)]
        else:
            command = ["iverilog", "-g2012", "-s", top_bench, "-o", os.path.join(folder, "shift.vvp")] + sources
            binary = ["vvp", "-n", os.path.join(folder, "shift.vvp")]
        run(command, os.path.join(folder, "build.log"), args.timeout)
        need_file(binary[-1] if simulator == "icarus" else binary[0])

        # JUDGE
        for name, reset_mode, seed in STARTS[simulator]:
            log_path = os.path.join(folder, f"shift_{name}.log")
            run(binary + [f"+cycles={cycles}", f"+seed={seed}", f"+verilator+rand+reset+{reset_mode}",
                          f"+verilator+seed+{seed}"], log_path, args.timeout)
            pattern, seen = read_shift(log_path, level["chains"])
            report.append(f"{simulator}, start state {name}")
            report.append("chain  expected  measured  result")
            for chain in range(level["chains"]):
                measured, problem = judge(pattern[chain], seen[chain], lengths[chain])
                shown = "-" if measured is None else str(measured)
                verdict = "FAIL" if problem else "PASS"
                report.append(f"{chain:5d}  {lengths[chain]:8d}  {shown:>8}  {verdict} {problem}".rstrip())
                results[chain].append(problem)
                if problem:
                    fail(f"{simulator}, start {name}, chain {chain}: {problem}")
            report.append("")

    for chain in range(level["chains"]):
        if not any(results[chain]):
            print(f"scan_shift: chain {chain} length {lengths[chain]} expected {lengths[chain]} PASS")

    with open(os.path.join(out, "report.txt"), "w") as text:
        text.write("\n".join(report + [f"result {'FAIL' if failures else 'PASS'}", ""]))
    if failures:
        print(f"scan_shift: FAIL {len(failures)} problems, report in {out}/report.txt")
        sys.exit(1)
    print(f"scan_shift: PASS {level['chains']} chains, {recorded} flops, {' and '.join(args.simulators)}, "
          f"report in {out}/report.txt")


main()
