#!/usr/bin/env python3
"""Half-perimeter wirelength of a placement by unit, router2's overuse by unit, and where each unit sits.

The unit of a net or cell is read from its hierarchical name, so the counter
bank, each engine's ports, calculators and the rest of its slice, the links
and the nets between units at the core level each get their own line.
"""

import argparse
import collections
import re
import sys

UNIT = re.compile(r"u_core\.(g_engine\[\d+\]\.u_engine\.(u_inner_port|u_outer_port|g_calc\[\d\]\.u_calc)?"
                  r"|g_link\[\d\]\.u_link\.(train|capture)?|g_tagger|u_bcast|u_host\.u_counters|u_host\.u_spi"
                  r"|u_host|u_spy|u_merger_\d|u_tx|u_timeline)")


def unit_of(name):
    match = UNIT.match(name)
    if match:
        scope = match.group(1)
        if scope.startswith("g_engine"):
            part = match.group(2) or "slice"
            return "engine " + ("calculators" if part.startswith("g_calc") else part.replace("u_", ""))
        if scope.startswith("g_link"):
            return "receive link " + (match.group(3) or "framing and ring")
        return scope.replace("u_", "").replace("g_", "").replace(".", " ")
    if name.startswith("u_hram"):
        return "spy hram side"
    if name.startswith("u_core."):
        signal = re.sub(r"\[\d+\]", "", name[len("u_core."):]).split(".")[0]
        return "between units (%s)" % re.sub(r"_TRELLIS.*|\$.*", "", signal)
    return "clocks, resets and pins"


def read_nets(path):
    wire = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("wire_by_unit: %s line %d is not a net line" % (path, number))
            if int(fields[2]) == 0:
                continue
            x0, x1, y0, y1 = (int(field) for field in fields[3:7])
            wire[unit_of(fields[0])] += (x1 - x0) + (y1 - y0)
    if not wire:
        sys.exit("wire_by_unit: no net with users in %s" % path)
    return wire


def read_overuse(path):
    overuse = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name, separator, value = line.strip().rpartition(",")
            if not separator or not value.isdigit():
                sys.exit("wire_by_unit: %s line %d is not a net and a count" % (path, number))
            overuse[unit_of(name)] += int(value)
    return overuse


def where(path):
    """Cells, mean tile and the tiles that hold the middle 80% of each unit's cells."""
    places = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit("wire_by_unit: %s line %d is not a cell line" % (path, number))
            name = fields[0]
            engine = re.match(r"u_core\.g_engine\[(\d+)\]", name)
            link = re.match(r"u_core\.g_link\[(\d+)\]", name)
            if engine:
                unit = "engine %s" % engine.group(1)
            elif link:
                unit = "receive link %s" % link.group(1)
            else:
                unit = unit_of(name)
                if unit.startswith("between units") or unit.startswith("clocks"):
                    continue
            places[unit].append((int(fields[2]), int(fields[3])))
    if not places:
        sys.exit("wire_by_unit: no placed cell in %s" % path)
    print("%-28s %6s %9s %10s %10s" % ("unit", "cells", "mean x,y", "x range", "y range"))
    for unit in sorted(places, key=lambda name: (not name.startswith("engine"), name)):
        xs = sorted(x for x, _ in places[unit])
        ys = sorted(y for _, y in places[unit])
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        print("%-28s %6d %4d,%-4d %4d to %-4d %4d to %-4d" % (unit, len(xs), sum(xs) // len(xs), sum(ys) // len(ys),
                                                            xs[low], xs[high], ys[low], ys[high]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="nets.tsv of scripts/place_dump.py")
    parser.add_argument("--overuse", help="hm_congestion_by_net_N.csv of --router2-heatmap")
    parser.add_argument("--cells", help="cells.tsv of scripts/place_dump.py, for where each unit sits")
    parser.add_argument("--lines", type=int, default=20)
    args = parser.parse_args()

    wire = read_nets(args.nets)
    overuse = read_overuse(args.overuse) if args.overuse else None
    total = sum(wire.values())
    total_overuse = sum(overuse.values()) if overuse else 0
    print("%-40s %9s %6s%s" % ("unit", "HPWL", "share", "  overuse  share" if overuse else ""))
    for unit, value in wire.most_common(args.lines):
        line = "%-40s %9d %5.1f%%" % (unit, value, 100.0 * value / total)
        if overuse:
            line += "  %7d %5.1f%%" % (overuse[unit], 100.0 * overuse[unit] / max(total_overuse, 1))
        print(line)
    print("%-40s %9d" % ("all nets", total) + ("  %7d" % total_overuse if overuse else ""))
    if args.cells:
        print("")
        where(args.cells)


if __name__ == "__main__":
    main()
