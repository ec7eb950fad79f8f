#!/usr/bin/env python3
"""Copy a synthesized netlist with nextpnr settings added to its top module."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("output", help="copy with the settings")
    parser.add_argument("--top", required=True, help="top module name")
    parser.add_argument("settings", nargs="*", help="name=value pairs")
    args = parser.parse_intermixed_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit("pnr_settings: no module %s in %s" % (args.top, args.netlist))

    # The router2 bounding-box margin and congestion weights have no command
    # line option, and nextpnr takes them from the top module's settings.
    settings = module.setdefault("settings", {})
    for pair in args.settings:
        name, separator, value = pair.partition("=")
        if not separator or not name or not value:
            sys.exit("pnr_settings: %r is not name=value" % pair)
        # nextpnr reads a string of 0 and 1 as a bit vector, so "10" would be
        # two. Integers go in as the 32-bit vectors that nextpnr writes itself.
        if value.isdigit():
            value = format(int(value), "032b")
        settings[name] = value

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
