#!/usr/bin/env python3
"""Draw the placement of a routed design from nextpnr's text configuration.

Each logic tile is one pixel block, shaded by how many of its four slices are
configured. Block RAM tiles are drawn blue and multiplier tiles red where they
are used, grey where they are not. The picture is written as a PNG with the
standard library only.
"""

import argparse
import re
import struct
import sys
import zlib

TILE = re.compile(r"^\.tile\s+(\S+)")
POSITION = re.compile(r"R(\d+)C(\d+)")
SLICE = re.compile(r"\bSLICE([ABCD])\.")


def read_tiles(path):
    """Map (row, col) to (kind, used) from a Trellis text configuration."""
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = TILE.match(line)
            if match:
                name = match.group(1)
                place = POSITION.search(name)
                if not place:
                    current = None
                    continue
                kind = name.split(":")[-1]
                key = (int(place.group(1)), int(place.group(2)))
                current = (key, kind)
                tiles.setdefault(key, [kind, set()])
                continue
            if current is None:
                continue
            key, kind = current
            if "PLC" in kind:
                for letter in SLICE.findall(line):
                    tiles[key][1].add(letter)
            elif ("EBR" in kind or "DSP" in kind) and line.strip():
                tiles[key][1].add("x")
    return tiles


def colour(kind, used):
    if "PLC" in kind:
        level = len(used) / 4.0
        shade = int(235 - 200 * level)
        return (shade, shade, shade) if used else (245, 245, 245)
    if "EBR" in kind:
        return (40, 90, 220) if used else (200, 210, 235)
    if "DSP" in kind:
        return (220, 50, 40) if used else (235, 205, 200)
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="text configuration written by nextpnr --textcfg")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    tiles = read_tiles(args.config)
    logic = [key for key, (kind, _) in tiles.items() if "PLC" in kind]
    if not logic:
        sys.exit("placement_png: no logic tiles in %s" % args.config)
    rows = max(row for row, _ in tiles) + 1
    cols = max(col for _, col in tiles) + 1
    scale = args.scale
    pixels = [[(255, 255, 255)] * (cols * scale) for _ in range(rows * scale)]
    for (row, col), (kind, used) in tiles.items():
        shade = colour(kind, used)
        if shade is None:
            continue
        for y in range(row * scale, row * scale + scale):
            for x in range(col * scale, col * scale + scale):
                pixels[y][x] = shade
    write_png(args.png, cols * scale, rows * scale, pixels)
    filled = sum(1 for key in logic if tiles[key][1])
    print("placement_png: %d of %d logic tiles used, %dx%d tiles" % (filled, len(logic), cols, rows))


if __name__ == "__main__":
    main()
