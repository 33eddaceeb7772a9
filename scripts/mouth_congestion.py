import sys

import odb

# MOUTHS
# A channel is the gap between two facing SRAMs of the row; its mouth is the
# strip above the SRAMs' top edge, widened by SIDE um on each side.
SIDE = 6.0
DEPTH = 14.0
LAYERS = ("M2", "M3", "M4", "M5", "M6")


def main():
    # Before global routing, --cells reports the cells alone.
    cells_only = "--cells" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--cells"]
    if len(paths) != 1:
        sys.exit("usage: mouth_congestion.py [--cells] DATABASE.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, paths[0])
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    srams = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                   for inst in block.getInsts()
                   if inst.getMaster().getName() == "fakeram_256x128")
    mouths = [(west[1], east[0], west[2]) for west, east in zip(srams, srams[1:]) if east[0] - west[1] > 5 * dbu]
    if not mouths:
        sys.exit("mouths: no channel between the SRAMs")
    grid = block.getGCellGrid()
    if grid is None and not cells_only:
        sys.exit("mouths: the database holds no global route")
    layers = () if cells_only else LAYERS

    header = f"{'channel x (um)':>16} {'cells':>6} {'util':>6} {'pins/um2':>9}"
    header += "".join(f" {name + ' use':>9} {name + ' full':>8}" for name in layers)
    print(header)
    for west, east, top in mouths:
        x0, x1 = west - int(SIDE * dbu), east + int(SIDE * dbu)
        y0, y1 = top, top + int(DEPTH * dbu)
        cells = pins = area = 0
        for inst in block.getInsts():
            if inst.getMaster().getType() != "CORE":
                continue
            box = inst.getBBox()
            cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if x0 <= cx <= x1 and y0 <= cy <= y1:
                cells += 1
                area += box.getDX() * box.getDY()
                pins += sum(1 for term in inst.getITerms()
                            if term.getNet() and term.getNet().getSigType() in ("SIGNAL", "CLOCK"))
        window = (x1 - x0) * (y1 - y0)
        line = f"{west / dbu:7.2f}-{east / dbu:7.2f} {cells:6d} {area / window * 100:5.1f}% {pins / window * dbu * dbu:9.2f}"
        for name in layers:
            layer = tech.findLayer(name)
            used = capacity = full = 0
            for xi in range(grid.getXIdx(x0), grid.getXIdx(x1) + 1):
                for yi in range(grid.getYIdx(y0), grid.getYIdx(y1) + 1):
                    cap = grid.getCapacity(layer, xi, yi)
                    use = grid.getUsage(layer, xi, yi)
                    used += use
                    capacity += cap
                    full += use >= cap
            if capacity == 0:
                sys.exit(f"mouths: no {name} capacity at the channel at x {west / dbu:.2f}")
            line += f" {used / capacity * 100:8.1f}% {full:8d}"
        print(line)


main()
