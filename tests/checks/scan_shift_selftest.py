import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCAN_FLOP = re.compile(r"(SDFHx\d+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

failures = []


def check(name, command, expect_pass, expect_text=""):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    passed = result.returncode == 0
    good = passed == expect_pass and expect_text in output
    verdict = "ok" if good else "WRONG"
    print(f"scan_shift selftest: {name}: exit {result.returncode}, {verdict}")
    if not good:
        failures.append(name)
        print(output[-2000:])


def flops(text):
    found = []
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        found.append((match, pins))
    return found


def rewrite_si(text, match, new_net):
    block = match.group(0)
    changed = re.sub(r"\.SI\([^()]*\)", f".SI({new_net})", block, count=1)
    if changed == block:
        sys.exit("scan_shift selftest: FAIL the netlist edit changed nothing")
    return text[:match.start()] + changed + text[match.end():]


# The scan input of a flop that follows flop A is moved to the net that
# feeds A, so A leaves the chain and the chain is one flop shorter.
def bypass_one(text):
    found = flops(text)
    by_output = {pins.get("QN"): (match, pins) for match, pins in found}
    for match, pins in found:
        source = by_output.get(pins.get("SI"))
        if source and source[1].get("SI", "").strip() and "'" not in source[1]["SI"]:
            return rewrite_si(text, match, source[1]["SI"].strip())
    sys.exit("scan_shift selftest: FAIL no flop pair to bypass")


def cut_middle(text, net):
    found = flops(text)
    if not found:
        sys.exit("scan_shift selftest: FAIL no scan flop in the netlist")
    return rewrite_si(text, found[len(found) // 2][0], net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/csi_mac_lane/6_final.v"))
    parser.add_argument("--stitch-log", default=os.path.join(ROOT, "build/flow/csi_mac_lane/logs/3_2_stitch.log"))
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build/checks_sim/selftest_scan"))
    args = parser.parse_args()

    for path in (args.netlist, args.stitch_log):
        if not os.path.isfile(path):
            sys.exit(f"scan_shift selftest: FAIL missing input {path}")
    shutil.rmtree(args.scratch, ignore_errors=True)
    os.makedirs(args.scratch)
    with open(args.netlist) as netlist:
        text = netlist.read()
    with open(args.stitch_log) as log:
        stitch = log.read()

    # BAD INPUTS
    bad = {
        "bypass": bypass_one(text),
        "cut": cut_middle(text, "1'b0"),
        "float": cut_middle(text, ""),
    }
    for name, content in bad.items():
        with open(os.path.join(args.scratch, f"{name}.v"), "w") as netlist:
            netlist.write(content)
    no_chain = "".join(line for line in stitch.splitlines(True) if "scan_in -> scan_out" not in line)
    if no_chain == stitch:
        sys.exit("scan_shift selftest: FAIL the stitch log records no chain")
    with open(os.path.join(args.scratch, "no_chain.log"), "w") as log:
        log.write(no_chain)

    # CASES
    script = [sys.executable, os.path.join(ROOT, "scripts/scan_shift.py"), "--level", "csi_mac_lane"]

    def case(name, netlist, stitch_log, simulator="verilator"):
        return script + ["--netlist", netlist, "--stitch-log", stitch_log, "--simulators", simulator,
                         "--out", os.path.join(args.scratch, name)]

    check("good netlist", case("good", args.netlist, args.stitch_log), True, "PASS 1 chains")
    recorded = int(re.search(r"scan_in -> scan_out: \d+ elements, (\d+) flops", stitch).group(1))
    check("one flop bypassed", case("bypass", os.path.join(args.scratch, "bypass.v"), args.stitch_log),
          False, f"length {recorded - 1}, expected {recorded}")
    check("chain tied low", case("cut", os.path.join(args.scratch, "cut.v"), args.stitch_log),
          False, "pattern not seen")
    check("scan input left open", case("float", os.path.join(args.scratch, "float.v"), args.stitch_log, "icarus"),
          False, "X or Z at scan_out")
    check("chain not recorded", case("no_chain", args.netlist, os.path.join(args.scratch, "no_chain.log")),
          False, "records chains []")
    check("netlist missing", case("missing", os.path.join(args.scratch, "none.v"), args.stitch_log),
          False, "missing input")

    if failures:
        print(f"scan_shift selftest: FAIL {', '.join(failures)}")
        sys.exit(1)
    print("scan_shift selftest: PASS")


main()
