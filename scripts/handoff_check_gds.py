import argparse
import re
import sys

import pya

# The kit's SRAM views have no layout, so these cells stay empty in the GDS.
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")
TOLERANCE = 0.0005  # um

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff gds check: FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Hold the top's GDS to its netlist and its blocks' abstracts.")
    parser.add_argument("gds")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lef", required=True, help="abstract of the top, for its size")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of each hardened block")
    return parser.parse_args()


def lef_sizes(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"handoff gds check: FAIL cannot read {path}: {error}")
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO (\S+)\n(?:(?!^END ).*\n)*?\s*SIZE (\S+) BY (\S+) ;", text, re.M)}
    if not sizes:
        sys.exit(f"handoff gds check: FAIL no MACRO with a SIZE in {path}")
    return sizes


def netlist_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"handoff gds check: FAIL cannot read {path}: {error}")
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            counts[master] = counts.get(master, 0) + 1
    return counts


def same_size(box, size):
    return abs(box.width() - size[0]) <= TOLERANCE and abs(box.height() - size[1]) <= TOLERANCE


def main():
    args = arguments()
    sizes = lef_sizes(args.lef)
    if len(sizes) != 1:
        sys.exit(f"handoff gds check: FAIL {args.lef} holds {len(sizes)} macros, not one")
    (top_name, top_size), = sizes.items()
    blocks = {}
    for path in args.block_lef:
        blocks.update(lef_sizes(path))
    instances = netlist_instances(args.netlist)

    layout = pya.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"handoff gds check: FAIL cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"handoff gds check: FAIL the top cells are {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    if not same_size(top.dbbox(), top_size):
        fail(f"{top_name} spans {top.dbbox()}, and its abstract {top_size[0]} by {top_size[1]} um")

    placed = {}
    for inst in top.each_inst():
        placed[inst.cell.name] = placed.get(inst.cell.name, 0) + inst.size()

    # BLOCKS
    for name, size in blocks.items():
        cell = layout.cell(name)
        expected = instances.get(name, 0)
        if cell is None:
            fail(f"no cell {name}")
            continue
        if cell.is_empty() or cell.child_instances() == 0:
            fail(f"{name} is an empty reference, so its layout was not merged")
        elif not same_size(cell.dbbox(), size):
            fail(f"{name} spans {cell.dbbox()}, and its abstract {size[0]} by {size[1]} um")
        if not expected or placed.get(name, 0) != expected:
            fail(f"{name} is placed {placed.get(name, 0)} times, and the netlist has {expected} instances")
        print(f"handoff gds check: {name} placed {placed.get(name, 0)} times, its cell holding "
              f"{cell.child_instances()} placements")

    # EMPTY CELLS
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if not EMPTY_ALLOWED.match(name):
            fail(f"{name} has no layout")
    missing = [name for name in instances if layout.cell(name) is None and not name.startswith(top_name)]
    for name in missing:
        fail(f"the netlist's master {name} has no cell in the GDS")
    srams = [name for name in empty if EMPTY_ALLOWED.match(name)]
    for name in srams:
        if placed.get(name, 0) != instances.get(name, 0):
            fail(f"{name} is placed {placed.get(name, 0)} times, and the netlist has {instances.get(name, 0)} instances")
    sram_count = sum(placed.get(name, 0) for name in srams)
    print(f"handoff gds check: {layout.cells()} cells, {sram_count} SRAM instances left as empty cells "
          f"({', '.join(srams)})")

    if failures:
        sys.exit(f"handoff gds check: FAIL, {len(failures)} faults in {args.gds}")
    print(f"handoff gds check: PASS {args.gds}")


if __name__ == "__main__":
    main()
