import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_plan(path):
    plan = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        edge, start, end = line[0], float(line[1]), float(line[2])
        layers = [w for w in line[3:] if re.match(r"^M\d$", w)]
        ports = line[3 + len(layers):]
        if edge not in ("south", "north", "west", "east") or not layers or not ports:
            sys.exit(f"pins: {path}:{number}: cannot read the line")
        plan.append((edge, start, end, layers, ports))
    return plan


def bits(names, pattern):
    matched = [n for n in names if n == pattern or BIT.match(n) and BIT.match(n).group(1) == pattern
               or fnmatch.fnmatchcase(n, pattern)]
    if not matched:
        sys.exit(f"pins: no port matches {pattern}")
    return sorted(matched, key=lambda n: int(BIT.match(n).group(2)) if BIT.match(n) else -1)


def ordered_ports(block, patterns):
    names = [bterm.getName() for bterm in block.getBTerms()]
    result = []
    for pattern in patterns:
        buses = [bits(names, part) for part in pattern.split("|")]
        if len({len(bus) for bus in buses}) != 1:
            sys.exit(f"pins: {pattern} interleaves buses of different widths")
        for group in zip(*buses):
            result += [n for n in group if n not in result]
    return result


def main():
    source, plan_file, target = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    die = block.getDieArea()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (v * to_um for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    placed = set()
    for edge, start, end, layers, patterns in read_plan(plan_file):
        ports = ordered_ports(block, patterns)
        horizontal = edge in ("south", "north")
        low, high = (x0, x1) if horizontal else (y0, y1)
        first = low + start * (high - low)
        step = (end - start) * (high - low) / len(ports)
        for index, name in enumerate(ports):
            along = first + (index + 0.5) * step
            if horizontal:
                location = (along, y0 if edge == "south" else y1)
            else:
                location = (x0 if edge == "west" else x1, along)
            layer = layers[index % len(layers)]
            design.evalTclString(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
            placed.add(name)
        print(f"pins: {edge}: {len(ports)} pins, {step:.3f} um apart")

    missing = [b.getName() for b in block.getBTerms() if b.getName() not in placed]
    if missing:
        sys.exit(f"pins: {len(missing)} ports have no place, first {missing[0]}")
    odb.write_db(tech.getDB(), target)


main()
