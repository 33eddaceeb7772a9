import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


def open_design(path):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".v"):
        for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() \
                + os.environ["MACRO_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split():
            tech.readLef(lef)
        design.readVerilog(path)
        design.link(os.environ["DESIGN"])
    else:
        design.readDb(path)
    return tech, design


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# SWAP
# SDFH has no Q pin, so the chains invert at every flop.
def swap(db, block):
    scan_enable = port_net(block, "scan_en")
    count = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        drive, vt = match.groups()
        master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        name = inst.getName()
        nets = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                nets[iterm.getMTerm().getName()] = iterm.getNet()
        inst.rename(name + "_unscanned")
        scan_inst = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SE").connect(scan_enable)
        odb.dbInst_destroy(inst)
        count += 1
    print(f"scan: {count} flops swapped to SDFH")
    if count == 0:
        sys.exit("scan: no flop to swap")


# CLOCK DOMAINS
def clock_source(iterm):
    seen = 0
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            iterm = inst.findITerm("CLK")
        elif CLOCK_BUFFER.match(master):
            iterm = inst.findITerm("A")
        else:
            return None
        seen += 1
        if seen > 64:
            return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ORDER
# A chain runs south from its scan input down the west half of its stripe and
# back north up the east half, so both of its ends lie near the north edge.
def u_order(elements):
    if len(elements) < 2:
        return list(elements)
    xs = sorted(center(e[0])[0] for e in elements)
    middle = xs[len(xs) // 2]
    west = [e for e in elements if center(e[0])[0] < middle]
    east = [e for e in elements if center(e[0])[0] >= middle]
    west.sort(key=lambda e: -center(e[0])[1])
    east.sort(key=lambda e: center(e[0])[1])
    return west + east


# Stripes are cut west to east where the next element would overshoot the
# stripe's share, so a lane segment counts with its whole length.
def stripes(elements, count):
    elements = sorted(elements, key=lambda e: center(e[0])[0])
    remaining = sum(e[1] for e in elements)
    groups = [[]]
    weight = 0
    for element in elements:
        share = remaining / (count - len(groups) + 1)
        if groups[-1] and weight + element[1] / 2 > share and len(groups) < count:
            remaining -= weight
            groups.append([])
            weight = 0
        groups[-1].append(element)
        weight += element[1]
    if len(groups) != count:
        sys.exit(f"scan: {len(groups)} stripes for {count} chains")
    return groups


def avoid_first_stage(chain, patterns):
    def is_first_stage(element):
        return any(fnmatch.fnmatchcase(element[0].getName(), p) for p in patterns)
    for position in range(len(chain) - 1, 0, -1):
        if not is_first_stage(chain[position]):
            break
        chain[position], chain[position - 1] = chain[position - 1], chain[position]
    if chain and is_first_stage(chain[-1]):
        sys.exit("scan: a chain ends on a synchronizer's first stage")
    return chain


# STITCH
def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def connect_input(iterm, net):
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    remove_dead_drivers(old)


def stitch_chain(block, chain, scan_in, scan_out):
    net = port_net(block, scan_in)
    for inst, _ in chain:
        if inst.getMaster().isBlock():
            connect_input(inst.findITerm("scan_in"), net)
            net = output_net(block, inst, "scan_out")
        else:
            connect_input(inst.findITerm("SI"), net)
            net = output_net(block, inst, "QN")
    bterm = block.findBTerm(scan_out)
    if bterm is None:
        sys.exit(f"scan: no port {scan_out}")
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)
    remove_dead_drivers(old)


# A net cut off a chain end or a block's scan input may be left with only its
# old driver, a tie cell or a port buffer from synthesis. Such drivers are
# removed back to a net that still has loads, so that no second driver stays
# behind under the port's name.
def remove_dead_drivers(net):
    while net is not None:
        if len(net.getBTerms()) > 0 or any(not it.isOutputSignal() for it in net.getITerms()):
            return
        upstream = None
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith(("BUF", "TIE")):
                return
            if inst.findITerm("A") is not None:
                upstream = inst.findITerm("A").getNet()
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = upstream


def stitch(db, block):
    chains = int(os.environ.get("SCAN_CHAINS", "1"))
    block_flops = int(os.environ.get("BLOCK_SCAN_FLOPS", "0"))
    patterns = os.environ.get("SCAN_FIRST_STAGES", "").split()
    main_clock = os.environ.get("SCAN_MAIN_CLOCK", "")

    domains = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if SCAN_FLOP.match(master.getName()):
            domain = clock_source(inst.findITerm("CLK"))
            if domain is None:
                sys.exit(f"scan: no clock port found for {inst.getName()}")
            domains.setdefault(domain, []).append((inst, 1))
        elif master.isBlock() and master.findMTerm("scan_in") is not None:
            domain = clock_source(inst.findITerm("clk"))
            if domain is None:
                sys.exit(f"scan: no clock port found for {inst.getName()}")
            domains.setdefault(domain, []).append((inst, block_flops))
    for domain, elements in sorted(domains.items()):
        print(f"scan: domain {domain}: {len(elements)} elements, "
              f"{sum(e[1] for e in elements)} flops")

    if chains == 1:
        if len(domains) != 1:
            sys.exit("scan: one chain cannot serve several clock domains")
        plan = [u_order(next(iter(domains.values())))]
        names = [("scan_in", "scan_out")]
    else:
        if main_clock not in domains:
            sys.exit(f"scan: no flops on {main_clock}")
        # Other domains take the lowest chains, whose pins lie westmost.
        others = [d for d in sorted(domains) if d != main_clock]
        main_chains = chains - len(others)
        plan = [u_order(domains[d]) for d in others]
        plan += [u_order(group) for group in stripes(domains[main_clock], main_chains)]
        names = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(chains)]

    for (scan_in, scan_out), chain in zip(names, plan):
        chain = avoid_first_stage(chain, patterns)
        stitch_chain(block, chain, scan_in, scan_out)
        print(f"scan: {scan_in} -> {scan_out}: {len(chain)} elements, "
              f"{sum(e[1] for e in chain)} flops, last {chain[-1][0].getName()}")


def main():
    mode, source, target = sys.argv[1:4]
    tech, design = open_design(source)
    db, block = tech.getDB(), design.getBlock()
    if mode == "swap":
        swap(db, block)
    elif mode == "stitch":
        stitch(db, block)
    else:
        sys.exit(f"scan: unknown mode {mode}")
    odb.write_db(db, target)


main()
