#!/usr/bin/env python3
"""Draw a placement as a small PNG, from nextpnr's text configuration, its SVG or a placed netlist.

From a text configuration (--textcfg, routed runs) each logic tile is one
pixel block, shaded by how many of its four slices are configured, with block
RAM tiles blue and multiplier tiles red where they are used. From a placement
SVG (--placed-svg) every used bel is counted into the pixel it falls in, so
the picture shows the density of used bels over the die, grey where bels are
free. From a placed netlist (--write after placement) each tile is coloured
by the seed engine that owns most of its cells, in twelve hues that repeat,
grey for the rest of the design, darker where more of its bels are used, and
a cell dump of scripts/place_dump.py is drawn the same way. The picture is
written with the standard library only.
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


ENGINE = re.compile(r"g_engine\[(\d+)\]")
BEL = re.compile(r"X(\d+)/Y(\d+)/")
HUES = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 190, 190),
        (240, 50, 230), (150, 150, 20), (0, 128, 128), (170, 110, 40), (128, 0, 0), (0, 0, 128)]


def json_cells(path):
    import json
    with open(path) as handle:
        design = json.load(handle)
    module = None
    for candidate in design.get("modules", {}).values():
        if any("NEXTPNR_BEL" in c.get("attributes", {}) for c in candidate.get("cells", {}).values()):
            module = candidate
            break
    if module is None:
        sys.exit("placement_png: no placed cell in %s" % path)
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL") or "")
        if match:
            yield name, cell["type"], int(match.group(1)), int(match.group(2))


def dump_cells(path):
    """Cells of scripts/place_dump.py: name, type, x, y and z a line."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit("placement_png: %s line %d is not a cell line" % (path, number))
            yield fields[0], fields[1], int(fields[2]), int(fields[3])


def owner_picture(cells, path, png, scale):
    tiles = {}
    for name, kind, x, y in cells:
        engine = ENGINE.search(name)
        owner = int(engine.group(1)) if engine else -1
        entry = tiles.setdefault((x, y), {"owners": {}, "count": 0, "hard": False})
        entry["owners"][owner] = entry["owners"].get(owner, 0) + 1
        entry["count"] += 1
        if kind in ("DP16KD", "PDPW16KD", "MULT18X18D"):
            entry["hard"] = True
    if not tiles:
        sys.exit("placement_png: no placed cell in %s" % path)
    cols = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    top = max(entry["count"] for entry in tiles.values() if not entry["hard"])
    pixels = [[(255, 255, 255)] * (cols * scale) for _ in range(rows * scale)]
    for (x, y), entry in tiles.items():
        owner = max(entry["owners"], key=lambda k: entry["owners"][k])
        base = (110, 110, 110) if owner < 0 else HUES[owner % len(HUES)]
        level = 1.0 if entry["hard"] else 0.35 + 0.65 * entry["count"] / top
        shade = tuple(int(255 - (255 - c) * level) for c in base)
        for py in range(y * scale, y * scale + scale):
            for px in range(x * scale, x * scale + scale):
                pixels[py][px] = shade
    write_png(png, cols * scale, rows * scale, pixels)
    print("placement_png: %d placed tiles, %dx%d tiles" % (len(tiles), cols, rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="text configuration (--textcfg), placement SVG (--placed-svg), "
                        "placed netlist (--write) or cell dump of scripts/place_dump.py (.cells.tsv)")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile, text configuration or netlist")
    parser.add_argument("--shrink", type=float, default=10.0, help="SVG units per pixel")
    args = parser.parse_args()

    if args.config.endswith(".svg"):
        svg_picture(args.config, args.png, args.shrink)
        return
    if args.config.endswith(".json"):
        owner_picture(json_cells(args.config), args.config, args.png, args.scale)
        return
    if args.config.endswith(".cells.tsv"):
        owner_picture(dump_cells(args.config), args.config, args.png, args.scale)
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
