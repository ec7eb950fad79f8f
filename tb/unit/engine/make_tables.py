#!/usr/bin/env python3
"""Write engine tables for the engine_slice unit testbench.

Usage: make_tables.py OUTDIR [ENGINES]
"""
import os
import sys


def window_word(region, bend):
    # outer regions next to the inner one, bends within 3 codes
    mask = 0
    for delta in (-1, 0, 1):
        if 0 <= region + delta < 8:
            mask |= 1 << (region + delta)
    low = max(-8, bend - 3)
    high = min(7, bend + 3)
    return ((high & 0xF) << 12) | ((low & 0xF) << 8) | mask


def main():
    outdir = sys.argv[1]
    engines = int(sys.argv[2]) if len(sys.argv) > 2 else 13
    os.makedirs(outdir, exist_ok=True)
    for engine in range(engines):
        with open(os.path.join(outdir, "window_e%02d.hex" % engine), "w") as f:
            for index in range(128):
                region, bend = index >> 4, index & 0xF
                if bend >= 8:
                    bend -= 16
                f.write("%04x\n" % window_word(region, bend))
        with open(os.path.join(outdir, "invdr_e%02d.hex" % engine), "w") as f:
            for dr in range(128):
                # dr 0 takes the largest entry so that bit 17 is exercised
                value = 0x3FFFF if dr == 0 else round(65536 / dr)
                f.write("%05x\n" % value)
        with open(os.path.join(outdir, "cuts_e%02d.hex" % engine), "w") as f:
            for word in (1500, 300, (-1800) & 0xFFF, 1800):
                f.write("%08x\n" % word)


if __name__ == "__main__":
    main()
