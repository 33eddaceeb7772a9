import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv",
          "tb/macros/fakeregfile_128x64.sv"]
BENCH = "tb/xprop/whistler_csi_xprop_tb.sv"
BENCH_TOP = "whistler_csi_xprop_tb"

CYCLES = 4000                 # core_clk edges checked after the core reset is released

# Least traffic that the bench must have seen, so that a stalled port cannot
# pass for an idle one: 3 vectors and a select beat, 2 reads of 4 beats,
# the 8 summary beats of one selection, and 2 ring frames of 4 bytes.
TRAFFIC = {"srs_beats": 13, "read_requests": 2, "read_beats": 8, "result_beats": 8, "ring_bytes": 8}

UNKNOWN = re.compile(r"^XPROP UNKNOWN (\w+) edge (\d+) at ([\d.]+) ns: (\w+) = (\S+)$")
TRAFFIC_LINE = re.compile(r"^XPROP TRAFFIC((?: \w+ \d+)+)$")
END = re.compile(r"^XPROP END core_edges (\d+) ring_edges (\d+) unknown (\d+)$")
ICARUS_NOTE = re.compile(r"sorry: constant selects|cannot be synthesized|to be synthesized")

failures = []


def fail(message):
    failures.append(message)
    print(f"xprop_sim: FAIL {message}")


def stop(message):
    fail(message)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "designs/whistler_csi.json"))
    parser.add_argument("--rtl-root", default=ROOT, help="folder that the design's file names are relative to")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks_sim/xprop"))
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"tool {tool} not found")

    # SOURCES
    with open(need_file(args.design)) as design:
        files = json.load(design)["files"]
    if not files:
        stop(f"{args.design} lists no files")
    sources = [os.path.join(ROOT, path) for path in MODELS]
    sources += [os.path.join(os.path.abspath(args.rtl_root), path) for path in files]
    sources.append(os.path.join(ROOT, BENCH))
    for path in sources:
        need_file(path)

    # BUILD
    program = os.path.join(out, "xprop.vvp")
    if os.path.exists(program):
        os.remove(program)
    build_log = os.path.join(out, "build.log")
    run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", program] + sources, build_log, args.timeout)
    need_file(program)

    # RUN
    run_log = os.path.join(out, "run.log")
    run(["vvp", "-n", program, f"+cycles={args.cycles}"], run_log, args.timeout)

    # JUDGE
    unknown_lines = []
    traffic = None
    end = None
    errors = []
    with open(run_log) as log:
        next(log)
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("XPROP"):
                if UNKNOWN.match(line):
                    unknown_lines.append(line)
                elif TRAFFIC_LINE.match(line):
                    fields = TRAFFIC_LINE.match(line).group(1).split()
                    traffic = {fields[k]: int(fields[k + 1]) for k in range(0, len(fields), 2)}
                elif END.match(line):
                    end = [int(value) for value in END.match(line).groups()]
                else:
                    stop(f"cannot parse '{line}' in {run_log}")
            elif line.startswith(("ERROR", "FATAL")) or "Assertion" in line:
                errors.append(line)
    if end is None:
        stop(f"the simulation did not reach its end, see {run_log}")
    if traffic is None:
        stop(f"no traffic counts in {run_log}")
    core_edges, ring_edges, unknown = end

    report = [f"design {args.design}", f"rtl root {os.path.abspath(args.rtl_root)}", ""]
    report.append("check                      value  limit  result")

    def figure(name, value, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        report.append(f"{name:25s}  {value:5d}  {limit:>5}  {verdict}")
        print(f"xprop_sim: {name} {value} limit {limit} {verdict}")
        if not passed:
            fail(f"{name} {value} against {limit}")

    figure("core_clk edges", core_edges, args.cycles, core_edges == args.cycles)
    figure("ring_clk edges", ring_edges, "> 0", ring_edges > 0)
    figure("unknown control outputs", unknown, 0, unknown == 0 and not unknown_lines)
    for name, least in TRAFFIC.items():
        value = traffic.get(name)
        if value is None:
            stop(f"traffic count {name} missing in {run_log}")
        figure(name, value, f">= {least}", value >= least)
    figure("simulation errors", len(errors), 0, not errors)

    report += ["", "first unknown outputs"] + (unknown_lines or ["none"])
    report += ["", "simulation errors"] + (errors or ["none"])
    with open(build_log) as log:
        notes = [line for line in log if "warning" in line or "sorry" in line]
    report += ["", f"compiler notes {len(notes)}, of them {sum(1 for n in notes if ICARUS_NOTE.search(n))} "
               "on constant selects and synthesis"]
    with open(os.path.join(out, "report.txt"), "w") as text:
        text.write("\n".join(report + [f"result {'FAIL' if failures else 'PASS'}", ""]))

    if failures:
        print(f"xprop_sim: FAIL {len(failures)} problems, report in {out}/report.txt")
        sys.exit(1)
    print(f"xprop_sim: PASS no control output unknown after reset, report in {out}/report.txt")


main()
