"""Readers for the clock table and the nextpnr log, shared by the flow checks."""

import re
import sys


class FlowError(Exception):
    pass


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise FlowError("%s:%d: expected %d tab-separated fields, found %d"
                                % (path, number, len(columns), len(fields)))
            rows.append(dict(zip(columns, fields), line=number))
    return rows


CLOCK_COLUMNS = ["clock", "port", "net", "mhz", "paths", "note"]


def read_clocks(path):
    clocks = read_tsv(path, CLOCK_COLUMNS)
    for row in clocks:
        row["pattern"] = re.compile(row["net"] + "$")
        row["mhz"] = float(row["mhz"])
        if row["paths"] not in ("fmax", "none"):
            raise FlowError("%s:%d: paths must be fmax or none" % (path, row["line"]))
    return clocks


def clock_of_net(clocks, net):
    """Name of the clock whose net pattern matches a nextpnr clock name, or None."""
    bare = net.replace("$glbnet$", "")
    found = [row["clock"] for row in clocks if row["pattern"].match(bare)]
    if len(found) > 1:
        raise FlowError("net %s matches clocks %s" % (net, ", ".join(found)))
    return found[0] if found else None


def routed_section(text, path):
    """Log text after routing, where the final timing figures are."""
    marks = [match.end() for match in re.finditer(r"Info: Routing complete\.", text)]
    if not marks:
        raise FlowError("%s: no 'Routing complete' line, the design was not routed" % path)
    return text[marks[-1]:]


FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
DELAY = re.compile(r"Max delay (<async>|(?:posedge|negedge) \S+)\s+-> (<async>|(?:posedge|negedge) \S+)\s*: ([\d.]+) ns")


def fail(tool, messages):
    for message in messages:
        print("%s: FAIL %s" % (tool, message))
    if messages:
        sys.exit(1)
