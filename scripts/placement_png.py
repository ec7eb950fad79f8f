#!/usr/bin/env python3
"""Draw a placement as a small PNG, from nextpnr's text configuration or its SVG.

From a text configuration (--textcfg, routed runs) each logic tile is one
pixel block, shaded by how many of its four slices are configured, with block
RAM tiles blue and multiplier tiles red where they are used. From a placement
SVG (--placed-svg) every used bel is counted into the pixel it falls in, so
the picture shows the density of used bels over the die, grey where bels are
free. The picture is written with the standard library only.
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


RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="[^"]*" fill="([^"]*)"')


def svg_picture(path, png, shrink):
    used = {}
    free = set()
    width = height = 0
    with open(path) as handle:
        for line in handle:
            match = RECT.match(line)
            if not match:
                continue
            x, y, w, h = (float(value) for value in match.groups()[:4])
            key = (int((x + w / 2) / shrink), int((y + h / 2) / shrink))
            width, height = max(width, key[0] + 1), max(height, key[1] + 1)
            if match.group(5) == "none":
                free.add(key)
            else:
                used[key] = used.get(key, 0) + 1
    if not used:
        sys.exit("placement_png: no used bel in %s" % path)
    top = max(used.values())
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for key in free:
        pixels[key[1]][key[0]] = (225, 225, 225)
    for key, count in used.items():
        level = count / top
        pixels[key[1]][key[0]] = (255, int(200 - 200 * level), int(200 - 200 * level))
    write_png(png, width, height, pixels)
    print("placement_png: %d used bels, %dx%d pixels" % (sum(used.values()), width, height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="text configuration (--textcfg) or placement SVG (--placed-svg)")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile, text configuration")
    parser.add_argument("--shrink", type=float, default=10.0, help="SVG units per pixel")
    args = parser.parse_args()

    if args.config.endswith(".svg"):
        svg_picture(args.config, args.png, args.shrink)
        return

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
