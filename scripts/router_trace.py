#!/usr/bin/env python3
"""Which nets, tiles and wire types stay overused over a range of router2 iterations.

Reads the iteration lines of a nextpnr log and the per-iteration files that
--router2-heatmap PREFIX writes (congestion by net, by coordinate and by wire
type, and utilisation by wire type).
"""

import argparse
import collections
import os
import re
import sys

ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


def fail(message):
    sys.exit("router_trace: " + message)


def read_log(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = ITERATION.search(line)
            if match:
                rows[int(match.group(1))] = tuple(int(field) for field in match.group(2, 3, 4))
    if not rows:
        fail("no router2 iteration line in %s" % path)
    return rows


def heatmap(prefix, kind, iteration):
    path = "%s_%s_%d.csv" % (prefix, kind, iteration)
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as handle:
        return [line.rstrip("\n").rstrip(",") for line in handle]


def read_nets(prefix, iteration):
    counts = {}
    for number, line in enumerate(heatmap(prefix, "congestion_by_net", iteration), 1):
        name, separator, value = line.rpartition(",")
        if not separator or not value.isdigit():
            fail("congestion_by_net_%d line %d is not a net and a count" % (iteration, number))
        if int(value):
            counts[name] = int(value)
    return counts


def read_tiles(prefix, iteration):
    counts = {}
    for x, line in enumerate(heatmap(prefix, "congestion_by_coordinate", iteration)):
        for y, value in enumerate(line.split(",")):
            if not value.isdigit():
                fail("congestion_by_coordinate_%d row %d holds %r" % (iteration, x, value))
            if int(value):
                counts[(x, y)] = int(value)
    return counts


def read_overused_types(prefix, iteration):
    lines = heatmap(prefix, "congestion_by_wiretype", iteration)
    if not lines or not lines[0].startswith("type,bound=0"):
        fail("congestion_by_wiretype_%d has no header" % iteration)
    overused = {}
    for line in lines[1:]:
        fields = line.split(",")
        if not all(field.isdigit() for field in fields[1:]):
            fail("congestion_by_wiretype_%d line %r" % (iteration, line))
        overused[fields[0]] = sum(int(field) for field in fields[3:])
    return overused


def read_used_types(prefix, iteration):
    used = {}
    for line in heatmap(prefix, "utilisation_by_wiretype", iteration):
        name, separator, value = line.rpartition(",")
        if not separator or not value.isdigit():
            fail("utilisation_by_wiretype_%d line %r" % (iteration, line))
        used[name] = int(value)
    return used


def read_cells(path):
    tiles = collections.defaultdict(collections.Counter)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail("%s line %d is not a cell line" % (path, number))
            tiles[(int(fields[2]), int(fields[3]))][fields[1]] += 1
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--heatmap", required=True, help="prefix given to --router2-heatmap")
    parser.add_argument("--first", type=int, required=True, help="first iteration of the range")
    parser.add_argument("--last", type=int, required=True, help="last iteration of the range")
    parser.add_argument("--cells", help="cells.tsv of scripts/place_dump.py, for what each tile holds")
    parser.add_argument("--window", help="x0,y0,x1,y1: also give the share of the overuse inside these tiles")
    parser.add_argument("--every", type=int, default=10, help="iteration step of the table")
    parser.add_argument("--lines", type=int, default=15)
    args = parser.parse_args()

    rows = read_log(args.log)
    iterations = range(args.first, args.last + 1)
    missing = [iteration for iteration in iterations if iteration not in rows]
    if args.first < 1 or args.last < args.first or missing:
        fail("iterations %d to %d are not all in %s" % (args.first, args.last, args.log))

    window = None
    if args.window:
        window = [int(field) for field in args.window.split(",")]
        if len(window) != 4:
            fail("--window takes x0,y0,x1,y1")

    print("%9s %10s %9s %6s %6s%s" % ("iteration", "wires", "overused", "nets", "tiles",
                                     "  in window" if window else ""))
    for iteration in iterations:
        if iteration in (args.first, args.last) or iteration % args.every == 0:
            tiles = read_tiles(args.heatmap, iteration)
            line = "%9d %10d %9d %6d %6d" % (iteration, rows[iteration][0], rows[iteration][1],
                                             len(read_nets(args.heatmap, iteration)), len(tiles))
            if window:
                inside = sum(value for (x, y), value in tiles.items()
                             if window[0] <= x <= window[2] and window[1] <= y <= window[3])
                line += "  %8.0f%%" % (100.0 * inside / max(sum(tiles.values()), 1))
            print(line)

    # nets and tiles by the iterations they were overused in
    net_iterations, net_total = collections.Counter(), collections.Counter()
    tile_iterations, tile_total = collections.Counter(), collections.Counter()
    for iteration in iterations:
        for name, value in read_nets(args.heatmap, iteration).items():
            net_iterations[name] += 1
            net_total[name] += value
        for tile, value in read_tiles(args.heatmap, iteration).items():
            tile_iterations[tile] += 1
            tile_total[tile] += value
    span = len(iterations)
    print("\n%d nets overused at least once in iterations %d to %d, %d in every one"
          % (len(net_iterations), args.first, args.last,
             sum(1 for count in net_iterations.values() if count == span)))
    print("%-90s %10s %8s" % ("net", "iterations", "overuse"))
    for name, count in sorted(net_iterations.items(), key=lambda item: (-item[1], -net_total[item[0]]))[:args.lines]:
        print("%-90s %10d %8d" % (name, count, net_total[name]))

    cells = read_cells(args.cells) if args.cells else None
    print("\n%d tiles overused at least once, %d in every iteration"
          % (len(tile_iterations), sum(1 for count in tile_iterations.values() if count == span)))
    print("%-9s %10s %8s  %s" % ("tile", "iterations", "overuse", "cells placed" if cells else ""))
    for tile, count in sorted(tile_iterations.items(), key=lambda item: (-item[1], -tile_total[item[0]]))[:args.lines]:
        held = ""
        if cells is not None:
            held = " ".join("%s %d" % item for item in sorted(cells[tile].items()))
        print("%-9s %10d %8d  %s" % ("%d,%d" % tile, count, tile_total[tile], held))

    # wire types, overused and in use, at both ends of the range
    overused = [read_overused_types(args.heatmap, iteration) for iteration in (args.first, args.last)]
    used = [read_used_types(args.heatmap, iteration) for iteration in (args.first, args.last)]
    names = sorted(set(used[0]) | set(used[1]) | set(overused[0]), key=lambda name: -used[1].get(name, 0))
    print("\n%-20s %12s %12s %12s %12s" % ("wire type", "overused %d" % args.first, "overused %d" % args.last,
                                           "in use %d" % args.first, "in use %d" % args.last))
    for name in names:
        if used[0].get(name, 0) < 1000 and not overused[1].get(name):
            continue
        print("%-20s %12d %12d %12d %12d" % (name, overused[0].get(name, 0), overused[1].get(name, 0),
                                             used[0].get(name, 0), used[1].get(name, 0)))


if __name__ == "__main__":
    main()
