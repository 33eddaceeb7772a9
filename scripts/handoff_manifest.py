import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys

# What each delivered file is, by its path in the hand-off folder. Every entry must match a file.
CONTENTS = [
    ("gds/whistler_csi.gds", "GDS of the top, both lanes merged, SRAMs as empty cells"),
    ("lef/whistler_csi.lef", "LEF abstract of the top"),
    ("lib/whistler_csi_*.lib", "Liberty timing view of the top at one corner, func mode"),
    ("verilog/*.pg.v", "final netlist with supply pins, taps, fillers and decaps"),
    ("verilog/*.v", "final netlist, scan-stitched, without physical-only cells"),
    ("spef/*_*.spef", "parasitics of the final layout, under the corner's name"),
    ("sdc/*.*.sdc", "constraints of one mode, as read on the final layout"),
    ("doc/pin_order.csv", "pin-order record of the south interfaces, from the final layout"),
    ("doc/whistler_csi_macro_clock.rst", "clock arrival at each macro against its flops, SS and FF"),
]
SKIPPED = ["logs", "work", "inputs.sum", "manifest.txt"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff manifest: FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="List the hand-off folder with sizes, digests and the commit.")
    parser.add_argument("folder")
    parser.add_argument("--inputs", nargs="+", required=True, help="final databases the views were written from")
    parser.add_argument("--title", default="Whistler-CSI hand-off views, written by make handoff",
                        help="first line, naming the views and the target that wrote them")
    args = parser.parse_args()

    files = []
    for root, folders, names in os.walk(args.folder):
        folders[:] = sorted(name for name in folders if os.path.relpath(os.path.join(root, name), args.folder) not in SKIPPED)
        for name in sorted(names):
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path not in SKIPPED:
                files.append(path)

    faults = []
    rows = []
    matched = set()
    for path in files:
        kind = next(((pattern, text) for pattern, text in CONTENTS if fnmatch.fnmatch(path, pattern)), None)
        size = os.path.getsize(os.path.join(args.folder, path))
        if kind is None:
            faults.append(f"{path} is no hand-off view")
            continue
        if size == 0:
            faults.append(f"{path} is empty")
        matched.add(kind[0])
        rows.append((path, size, sha256(os.path.join(args.folder, path)), kind[1]))
    faults += [f"no file {pattern}" for pattern, _ in CONTENTS if pattern not in matched]

    inputs = []
    for path in args.inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"the input {path} is missing or empty")
            continue
        inputs.append((path, os.path.getsize(path), sha256(path)))
    if faults:
        for fault in faults:
            print(f"handoff manifest: FAIL {fault}")
        sys.exit(1)

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    state = f"work tree dirty, {len(changed)} paths changed or untracked" if changed else "work tree clean"
    lines = [args.title, "",
             f"commit {commit} ({state})"]
    lines += [f"  changed: {path}" for path in changed]
    lines += ["", "Written from", ""]
    lines += [f"  {path}  {size} bytes  sha256 {digest}" for path, size, digest in inputs]
    lines += ["", "Contents", ""]
    for path, size, digest, text in rows:
        lines += [f"  {path}  {size} bytes  sha256 {digest}", f"      {text}"]
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(rows)} files listed, commit {commit[:7]}, {state}")


if __name__ == "__main__":
    main()
