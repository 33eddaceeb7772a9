import re
import sys

from openroad import Design, Tech

UNIT = re.compile(r"^(u_[a-z_]+)")


def category(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "lane" if name.startswith("csi_") else "sram"
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or name.startswith(("FILLER", "DECAP", "TAP")):
        return None
    if name.startswith("SDFH") or name.startswith("DFF"):
        match = UNIT.match(inst.getName().replace("\\", ""))
        return "flop:" + (match.group(1) if match else "top")
    if inst.isBlock() is False and name.startswith(("BUF", "INV", "CKINV")) and "clk" in inst.getName():
        return "clock"
    return "logic"


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(target, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    for inst in block.getInsts():
        kind = category(inst)
        if kind is None or not inst.isPlaced():
            continue
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
