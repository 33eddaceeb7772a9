import re
import sys

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_lef.py RAW.lef OUT.lef")
    raw_path, out_path = sys.argv[1:]
    with open(raw_path) as handle:
        text = handle.read()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"handoff lef: FAIL {raw_path} has no SIZE or no OBS section")
    width, height = size.groups()

    # OBSTRUCTIONS
    # write_abstract_lef obstructs every layer that holds a shape, M8 and M9
    # too, and only as far as the shapes reach. The whole outline is obstructed
    # on the signal layers, and M8 and M9 are left to the supply pins.
    kept = []
    for layer, rects in re.findall(r"^\s*LAYER (\S+) ;\n((?:\s*RECT .*\n)*)", obstruction.group(1), re.M):
        if layer not in SIGNAL_LAYERS + SUPPLY_LAYERS:
            kept.append(f"    LAYER {layer} ;\n{rects}")
    for layer in SIGNAL_LAYERS:
        kept.append(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n")
    section = "  OBS\n" + "".join(kept) + "  END\n"

    with open(out_path, "w") as handle:
        handle.write(text[:obstruction.start()] + section + text[obstruction.end():])
    print(f"handoff lef: wrote {out_path}, obstructions on {len(kept)} layers")


if __name__ == "__main__":
    main()
