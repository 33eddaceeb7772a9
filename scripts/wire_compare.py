import hashlib
import sys

import odb


# WIRES
# Each routed net's wire as its sequence of decoder steps: layers, points and
# vias. Patch rectangles count by their step alone.
def wire_digests(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    digests = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        digest = hashlib.sha1()
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            digest.update(str(step).encode())
            if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                digest.update(str(decoder.getPoint()).encode())
            elif step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                digest.update(decoder.getLayer().getName().encode())
            elif step == odb.dbWireDecoder.VIA:
                digest.update(decoder.getVia().getName().encode())
            elif step == odb.dbWireDecoder.TECH_VIA:
                digest.update(decoder.getTechVia().getName().encode())
        digests[net.getName()] = digest.hexdigest()
    masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
    return digests, masters


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_compare.py BEFORE.odb AFTER.odb")
    before, before_masters = wire_digests(sys.argv[1])
    after, after_masters = wire_digests(sys.argv[2])
    if not before or not after:
        sys.exit("wire_compare: FAIL a database has no routed net")
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    swapped = sum(1 for name, master in before_masters.items() if after_masters.get(name) not in (None, master))
    print(f"wire_compare: {len(before)} and {len(after)} routed nets, {len(changed)} with other wires, "
          f"{swapped} cells with another master")
    if changed:
        sys.exit(f"wire_compare: FAIL wires differ, first {', '.join(changed[:5])}")
    print("wire_compare: PASS every routed net keeps its wire")


main()
