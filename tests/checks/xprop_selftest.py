import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The read port's request flop loses its reset in the bad copy, so
# rd_rsp_valid is unknown for some cycles after the reset is released.
BROKEN_FILE = "rtl/csi_read_port.sv"
BROKEN_LINE = "      rp_valid <= 1'b0;\n"

failures = []


def check(name, command, expect_pass, expect_text=""):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    good = (result.returncode == 0) == expect_pass and expect_text in output
    print(f"xprop_sim selftest: {name}: exit {result.returncode}, {'ok' if good else 'WRONG'}")
    if not good:
        failures.append(name)
        print(output[-2000:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build/checks_sim/selftest_xprop"))
    args = parser.parse_args()

    shutil.rmtree(args.scratch, ignore_errors=True)
    os.makedirs(args.scratch)

    # BAD COPIES
    broken = os.path.join(args.scratch, "broken")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(broken, "rtl"))
    path = os.path.join(broken, BROKEN_FILE)
    with open(path) as source:
        lines = source.readlines()
    if lines.count(BROKEN_LINE) != 1:
        sys.exit(f"xprop_sim selftest: FAIL {BROKEN_FILE} no longer holds the line to remove")
    lines.remove(BROKEN_LINE)
    with open(path, "w") as source:
        source.writelines(lines)

    missing = os.path.join(args.scratch, "missing")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(missing, "rtl"))
    os.remove(os.path.join(missing, "rtl/csi_scheduler.sv"))

    # CASES
    script = [sys.executable, os.path.join(ROOT, "scripts/xprop_sim.py")]

    def out(name):
        return ["--out", os.path.join(args.scratch, name)]

    check("good RTL", script + out("good"), True, "xprop_sim: PASS")
    check("reset removed", script + ["--rtl-root", broken] + out("broken"), False,
          "FAIL unknown control outputs")
    check("file missing", script + ["--rtl-root", missing] + out("missing"), False, "missing input")
    check("run too long", script + ["--cycles", "100000000", "--timeout", "5"] + out("long"), False, "ran past 5 s")

    if failures:
        print(f"xprop_sim selftest: FAIL {', '.join(failures)}")
        sys.exit(1)
    print("xprop_sim selftest: PASS")


main()
