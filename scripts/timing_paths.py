#!/usr/bin/env python3
"""Every failing endpoint of one clock, from nextpnr's timing report and SDF file."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Cell types whose SDF arcs are followed, with their clock ports. An arc out
# of a clock port is a clock-to-out, every other IOPATH is combinational.
DATA_CELLS = {
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK", "SCLK", "ECLK"},
    "SIOLOGIC": {"CLK", "SCLK"},
}

# Cells of the clock tree and the pads. Their arcs are not followed, so a
# clock that passes through fabric logic or a path from or to a pad ends here.
BOUNDARY_CELLS = {"top", "TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
                  "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DELAYF", "DELAYG", "DQSBUFM", "DDRDLL",
                  "GSR", "OSCG", "JTAGG", "EXTREFB", "DCUA", "DTR", "PCSCLKDIV", "USRMCLK"}

# wrapper instances that are not units of their own
WRAPPERS = {"u_core"}

SKIPPED_ARCS = [
    "paths launched by another clock or from a pad (crossings and inputs are checked elsewhere)",
    "endpoints captured by another clock, and pads and clock-tree cells reached as data",
    "data nets into clock pins (gated clocks)",
    "hold checks",
]

TOLERANCE_NS = 0.1
PORT_CLOCK = "(top-level port)"


class TimingError(Exception):
    pass


# SDF reader

SDF_NAME = r"((?:\\.|[^\s()\\])+)"
SDF_TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_LINES = [
    ("cell", re.compile(r"\(CELL$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]+)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?" + SDF_NAME + r"?\)$")),
    ("interconnect", re.compile(r"\(INTERCONNECT " + SDF_NAME + " " + SDF_NAME + " " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)$")),
    ("iopath", re.compile(r"\(IOPATH (\S+) (\S+) " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    ("header", re.compile(r'\((DELAYFILE|SDFVERSION "[^"]*"\)|DESIGN "[^"]*"\)|VENDOR "[^"]*"\)|PROGRAM "[^"]*"\)|DIVIDER /\)|DELAY|ABSOLUTE|TIMINGCHECK)$')),
    ("close", re.compile(r"\)+$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, path, number):
    parts = re.split(r"(?<!\\)/", text)
    if len(parts) != 2:
        raise TimingError("%s:%d: cannot split %r into instance and port" % (path, number, text))
    return unescape(parts[0]), unescape(parts[1])


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.arcs = []       # (input port, output port, ns)
        self.setups = []     # (data port, clock edge, clock port, ns)


def read_sdf(path):
    cells, sinks = {}, {}
    current, kind, scale = None, None, None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            for tag, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise TimingError("%s:%d: unparsed SDF line: %s" % (path, number, line[:120]))

            if tag == "timescale":
                if match.group(1) != "1ps":
                    raise TimingError("%s:%d: timescale %s, only 1ps is read" % (path, number, match.group(1)))
                scale = 1e-3
            elif tag == "cell":
                current, kind = None, None
            elif tag == "celltype":
                kind = match.group(1)
            elif tag == "instance":
                name = unescape(match.group(1) or "")
                current = cells.setdefault(name, Cell(name, kind))
            elif tag == "interconnect":
                source = split_pin(match.group(1), path, number)
                sink = split_pin(match.group(2), path, number)
                sinks[sink] = (source, int(match.group(5)) * scale)
            elif tag == "iopath":
                current.arcs.append((match.group(1), match.group(2), int(match.group(5)) * scale))
            elif tag == "setuphold":
                current.setups.append((match.group(2), match.group(3), match.group(4), int(match.group(7)) * scale))
    if scale is None:
        raise TimingError("%s: no TIMESCALE line, not an SDF file of nextpnr" % path)
    if not sinks:
        raise TimingError("%s: no INTERCONNECT entries, the design was not routed" % path)
    return cells, sinks


# report reader

def section(report, key, path):
    if key not in report:
        hint = ", run nextpnr with --detailed-timing-report" if key == "detailed_net_timings" else ""
        raise TimingError("%s: the report has no '%s' section%s" % (path, key, hint))
    return report[key]


def field(entry, key, kind, where):
    if not isinstance(entry, dict) or key not in entry or not isinstance(entry[key], kind):
        raise TimingError("%s: cannot read field '%s' of %s" % (where, key, json.dumps(entry)[:160]))
    return entry[key]


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    fmax = section(report, "fmax", path)
    paths = section(report, "critical_paths", path)
    nets = section(report, "detailed_net_timings", path)

    clocks = {}
    for name, entry in fmax.items():
        clocks[name] = 1000.0 / field(entry, "constraint", (int, float), path + " fmax")

    critical = []
    for entry in paths:
        where = path + " critical_paths"
        steps = []
        for step in field(entry, "path", list, where):
            steps.append({
                "type": field(step, "type", str, where),
                "delay": field(step, "delay", (int, float), where),
                "from": (field(field(step, "from", dict, where), "cell", str, where), step["from"].get("port")),
                "to": (field(field(step, "to", dict, where), "cell", str, where), step["to"].get("port")),
                "net": step.get("net"),
            })
        critical.append({"from": field(entry, "from", str, where), "to": field(entry, "to", str, where), "steps": steps})

    arrivals = defaultdict(list)
    net_names = {}
    for entry in nets:
        where = path + " detailed_net_timings"
        driver = (field(entry, "driver", str, where), field(entry, "port", str, where))
        net_names[driver] = field(entry, "net", str, where)
        launch = field(entry, "event", str, where)
        for sink in field(entry, "endpoints", list, where):
            delay = field(sink, "delay", list, where)
            if len(delay) != 2:
                raise TimingError("%s: delay of %s is not a [min, max] pair" % (where, json.dumps(sink)[:160]))
            key = (field(sink, "cell", str, where), field(sink, "port", str, where))
            arrivals[key].append((launch, field(sink, "event", str, where), float(delay[1])))
    return clocks, critical, arrivals, net_names


# timing graph

class Graph:
    def __init__(self, cells, sinks):
        self.cells, self.sinks = cells, sinks
        self.fanout = defaultdict(list)     # pin -> [(pin, ns, kind)]
        self.launch = []                    # (output pin, clock pin, clock-to-out ns)
        self.capture = defaultdict(list)    # pin -> [(edge, clock pin, setup ns)]
        self.edge = {}                      # clock pin -> edge of its checks
        unknown = sorted({(cell.kind, cell.name) for cell in cells.values()
                          if cell.kind not in DATA_CELLS and cell.kind not in BOUNDARY_CELLS})
        if unknown:
            raise TimingError("cell type %s (%s) has no known timing arcs, add it to DATA_CELLS or BOUNDARY_CELLS"
                              % unknown[0])

        for cell in cells.values():
            if cell.kind not in DATA_CELLS:
                continue
            clock_ports = set(DATA_CELLS[cell.kind]) | {setup[2] for setup in cell.setups}
            # SDF gives one check for each data edge, the worse of the two counts
            checks = {}
            for data, edge, clock, setup in cell.setups:
                key = (data, edge, clock)
                checks[key] = max(setup, checks.get(key, setup))
                self.edge[(cell.name, clock)] = edge
            for (data, edge, clock), setup in checks.items():
                self.capture[(cell.name, data)].append((edge, (cell.name, clock), setup))
            for source, target, delay in cell.arcs:
                if source in clock_ports:
                    self.launch.append(((cell.name, target), (cell.name, source), delay))
                else:
                    self.fanout[(cell.name, source)].append(((cell.name, target), delay, "cell"))

        for sink, (source, delay) in sinks.items():
            cell = cells.get(sink[0])
            if cell is None or cell.kind not in DATA_CELLS:
                continue
            if sink[1] in DATA_CELLS[cell.kind] or (cell.name, sink[1]) in self.edge:
                continue
            self.fanout[source].append((sink, delay, "net"))

    # A clock from a top-level port, as out of context, has no routed net in
    # the SDF file, and nextpnr then takes its latency as zero. Such a clock
    # pin is given the clock that the report names for the flop's endpoints,
    # or the one port clock of the design. With several port clocks, a flop
    # that has no timed endpoint of its own is left out as a startpoint.
    def name_port_clocks(self, arrivals):
        self.port_clock = {}
        for (cell, port), entries in arrivals.items():
            if cell not in self.cells:
                continue
            for _, capture, _ in entries:
                if capture == "<async>":
                    continue
                for data, _, clock, _ in self.cells[cell].setups:
                    if data == port and (cell, clock) not in self.sinks:
                        self.port_clock[(cell, clock)] = capture.split(" ", 1)[1]
        names = set(self.port_clock.values())
        self.single_port_clock = names.pop() if len(names) == 1 else ""

    def latency(self, clock_pin):
        return self.sinks[clock_pin][1] if clock_pin in self.sinks else 0.0

    def root(self, clock_pin):
        if clock_pin in self.sinks:
            return self.sinks[clock_pin][0]
        return (PORT_CLOCK, self.port_clock.get(clock_pin, self.single_port_clock))

    def clock_as_data(self, root):
        """Data pins on the clock net, whose paths through the clock are not followed."""
        return sorted(sink for sink, (source, _) in self.sinks.items()
                      if source == root and sink[0] in self.cells and self.cells[sink[0]].kind in DATA_CELLS
                      and sink[1] not in DATA_CELLS[self.cells[sink[0]].kind] and sink not in self.edge)

    def analyse(self, root, period):
        """Worst arrival at every endpoint of the clock driven from root, and the path to it."""
        results = []
        for launch_edge in ("posedge", "negedge"):
            arrival, previous = {}, {}
            for output, clock_pin, delay in self.launch:
                if self.root(clock_pin) != root or self.edge.get(clock_pin, "posedge") != launch_edge:
                    continue
                time = self.latency(clock_pin) + delay
                if time > arrival.get(output, float("-inf")):
                    arrival[output] = time
                    previous[output] = (clock_pin, delay, "clock-to-out")

            # longest path in topological order over the pins reached
            order, state, stack = [], {}, [(pin, False) for pin in arrival]
            while stack:
                pin, done = stack.pop()
                if done:
                    state[pin] = 2
                    order.append(pin)
                    continue
                if state.get(pin):
                    continue
                state[pin] = 1
                stack.append((pin, True))
                for target, _, _ in self.fanout.get(pin, ()):
                    if not state.get(target):
                        stack.append((target, False))
            for pin in reversed(order):
                if pin not in arrival:
                    continue
                for target, delay, kind in self.fanout.get(pin, ()):
                    time = arrival[pin] + delay
                    if time > arrival.get(target, float("-inf")):
                        arrival[target] = time
                        previous[target] = (pin, delay, kind)

            for pin, checks in self.capture.items():
                if pin not in arrival:
                    continue
                for capture_edge, clock_pin, setup in checks:
                    if self.root(clock_pin) != root:
                        continue
                    budget = period if capture_edge == launch_edge else period / 2
                    skewless = arrival[pin] + setup
                    delay = skewless - self.latency(clock_pin)
                    results.append({
                        "pin": pin, "launch": launch_edge, "capture": capture_edge, "arrival": arrival[pin],
                        "setup": setup, "clock_pin": clock_pin, "delay": delay, "budget": budget,
                        "slack": budget - delay, "steps": self.trace(pin, previous),
                    })
        return results

    @staticmethod
    def trace(pin, previous):
        steps = []
        while pin in previous:
            source, delay, kind = previous[pin]
            steps.append((source, pin, delay, kind))
            pin = source
            if kind == "clock-to-out":
                break
        steps.reverse()
        return steps


def unit_of(cell):
    parts = cell.split(".")[:-1]
    unit = []
    for part in parts:
        unit.append(part)
        if part.startswith("u_") and part not in WRAPPERS:
            break
    return ".".join(unit) if unit else "(top)"


def clock_roots(graph, critical, clocks):
    """The clock net driver of every clock, found from the start of its own critical path."""
    roots = {}
    for entry in critical:
        if entry["from"] == "<async>" or entry["to"] == "<async>":
            continue
        launch, capture = entry["from"].split(" ", 1)[1], entry["to"].split(" ", 1)[1]
        if launch != capture:
            continue
        start = [step for step in entry["steps"] if step["type"] == "clk-to-q"]
        if not start:
            raise TimingError("critical path of %s has no clock-to-out step" % launch)
        cell, port = start[0]["from"]
        if cell not in graph.cells:
            raise TimingError("cell %s of the report is not in the SDF file" % cell)
        clock_pins = [(cell, source) for source, target, _ in graph.cells[cell].arcs if target == port
                      and source in DATA_CELLS.get(graph.cells[cell].kind, set())]
        if not clock_pins:
            raise TimingError("no clock-to-out arc into %s.%s in the SDF file" % (cell, port))
        roots[launch] = graph.root(clock_pins[0])
    shared = [name for name in roots if list(roots.values()).count(roots[name]) > 1]
    if shared:
        raise TimingError("clocks %s have the same clock driver %s %s in the SDF file"
                          % (", ".join(sorted(shared)), *roots[shared[0]]))
    missing = sorted(set(clocks) - set(roots))
    return roots, missing


def check_cell_delays(graph, critical):
    """Every cell step of nextpnr's critical paths against the SDF arc of the same cell."""
    checked, wrong = 0, []
    for entry in critical:
        for step in entry["steps"]:
            cell = graph.cells.get(step["from"][0])
            if step["type"] not in ("logic", "clk-to-q", "setup") or cell is None:
                continue
            if step["type"] == "logic":
                found = [delay for source, target, delay in cell.arcs
                         if source == step["from"][1] and target == step["to"][1]]
            elif step["type"] == "clk-to-q":
                found = [delay for source, target, delay in cell.arcs if target == step["to"][1]
                         and source in DATA_CELLS.get(cell.kind, set())]
            else:
                found = [setup for data, _, _, setup in cell.setups if data == step["from"][1]]
            checked += 1
            if not found or abs(max(found) - step["delay"]) > 0.0015:
                wrong.append("%s %s.%s: report %.3f ns, SDF %s" % (step["type"], cell.name, step["from"][1],
                                                                  step["delay"], found))
    return checked, wrong


def edge_name(event):
    return event.split(" ", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf file of the same run")
    parser.add_argument("--clock", help="clock as nextpnr names it, by default the one whose name holds core_clk")
    parser.add_argument("--validate", action="store_true",
                        help="compare the worst path of every clock and every endpoint arrival with the report")
    parser.add_argument("--period", type=float, help="clock period in ns instead of the constraint in the report")
    parser.add_argument("--paths", type=int, default=0, help="full paths for this many endpoints a unit, 0 for all")
    args = parser.parse_args()

    clocks, critical, arrivals, net_names = read_report(args.report)
    cells, sinks = read_sdf(args.sdf)
    graph = Graph(cells, sinks)
    graph.name_port_clocks(arrivals)
    roots, missing = clock_roots(graph, critical, clocks)

    if args.validate:
        return validate(graph, clocks, critical, arrivals, roots, missing)

    clock = args.clock
    if clock is None:
        found = [name for name in clocks if "core_clk" in name]
        if len(found) != 1:
            raise TimingError("no single core clock among %s, name one with --clock" % ", ".join(sorted(clocks)))
        clock = found[0]
    if clock not in clocks:
        raise TimingError("clock %s is not in the report, which has %s" % (clock, ", ".join(sorted(clocks))))
    if clock not in roots:
        raise TimingError("clock %s has no critical path of its own in the report" % clock)
    report(graph, clock, args.period or clocks[clock], roots[clock], net_names, args.paths)
    return 0


def pin_text(pin):
    return "%s.%s" % pin


def report(graph, clock, period, root, net_names, limit):
    results = graph.analyse(root, period)
    failing = sorted((result for result in results if result["slack"] < 0), key=lambda result: result["slack"])
    print("clock %s, period %.3f ns: %d of %d endpoints fail" % (clock, period, len(failing), len(results)))
    print("skipped: " + "; ".join(SKIPPED_ARCS))
    gated = graph.clock_as_data(root)
    if gated:
        print("clock net into %d data pins, not followed: %s" % (len(gated), ", ".join(map(pin_text, gated[:5]))))

    units = defaultdict(list)
    for result in failing:
        units[unit_of(result["pin"][0])].append(result)

    for unit in sorted(units, key=lambda name: units[name][0]["slack"]):
        print("\n%s: %d endpoints, worst slack %.3f ns" % (unit, len(units[unit]), units[unit][0]["slack"]))
        for number, result in enumerate(units[unit]):
            start = result["steps"][0][1] if result["steps"] else result["pin"]
            edges = "" if result["launch"] == result["capture"] else " (%s to %s)" % (result["launch"], result["capture"])
            print("  %7.3f ns  slack %7.3f  %s <- %s%s" % (result["delay"], result["slack"], pin_text(result["pin"]),
                                                         pin_text(start), edges))
            if limit and number >= limit:
                continue
            skew = graph.latency(result["steps"][0][0]) - graph.latency(result["clock_pin"])
            print("      %7.3f  clock skew" % skew)
            for source, target, delay, kind in result["steps"]:
                if kind == "net":
                    name = net_names.get(source, "")
                    print("      %7.3f  net %s -> %s %s" % (delay, pin_text(source), pin_text(target), name))
                else:
                    print("      %7.3f  %s %s" % (delay, kind, pin_text(target)))
            print("      %7.3f  setup" % result["setup"])

    print("\nunit\tfailing endpoints\tworst slack ns")
    for unit in sorted(units, key=lambda name: -len(units[name])):
        print("%s\t%d\t%.3f" % (unit, len(units[unit]), units[unit][0]["slack"]))


def validate(graph, clocks, critical, arrivals, roots, missing):
    problems = []
    if missing:
        problems.append("clocks without a critical path of their own: %s" % ", ".join(missing))

    checked, wrong = check_cell_delays(graph, critical)
    print("cell steps of the critical paths: %d checked against the SDF arcs, %d differ" % (checked, len(wrong)))
    problems += wrong

    print("clock\tnextpnr ns\tscript ns\tnextpnr path\tscript path")
    for entry in critical:
        if entry["from"] == "<async>" or entry["to"] == "<async>":
            continue
        launch_edge, launch = edge_name(entry["from"])
        capture_edge, capture = edge_name(entry["to"])
        if launch != capture:
            continue
        steps = entry["steps"]
        expected = sum(step["delay"] for step in steps)
        start = [step["from"] for step in steps if step["type"] in ("clk-to-q", "source")][0]
        end = [step["to"] for step in steps if step["type"] == "routing"][-1]

        results = graph.analyse(roots[launch], clocks[launch])
        # nextpnr takes a half-cycle path at twice its delay for the clock's Fmax
        worst = max(results, key=lambda result: result["delay"] * (1 if result["launch"] == result["capture"] else 2))
        got_start = worst["steps"][0][1]
        same = (got_start[0] == start[0] and worst["pin"] == end and worst["launch"] == launch_edge
                and worst["capture"] == capture_edge)
        print("%s %s to %s\t%.3f\t%.3f\t%s -> %s\t%s -> %s" % (launch, launch_edge, capture_edge, expected,
                                                            worst["delay"], pin_text(start), pin_text(end),
                                                            pin_text(got_start), pin_text(worst["pin"])))
        if abs(worst["delay"] - expected) > TOLERANCE_NS:
            problems.append("clock %s: worst path %.3f ns, nextpnr %.3f ns" % (launch, worst["delay"], expected))
        if not same:
            # Two endpoints of equal delay (four LUT RAM write ports on one
            # net, say) are a tie, which nextpnr and the script may break
            # differently. It passes when nextpnr's own endpoint has the
            # same worst delay in the script's analysis.
            tie = [result for result in results if result["pin"] == end and result["launch"] == launch_edge
                   and result["capture"] == capture_edge
                   and abs(result["delay"] - worst["delay"]) <= TOLERANCE_NS]
            if tie:
                print("  tie: nextpnr's endpoint has the same worst delay, %.3f ns" % tie[0]["delay"])
                same = True
        if not same:
            problems.append("clock %s: worst path %s -> %s, nextpnr %s -> %s"
                            % (launch, pin_text(got_start), pin_text(worst["pin"]), pin_text(start), pin_text(end)))

        # endpoint arrivals, where the report names a single launch event for the endpoint
        compared, differ, largest = 0, [], 0.0
        for result in results:
            entries = arrivals.get(result["pin"], [])
            if len(entries) != 1:
                continue
            event_launch, event_capture, delay = entries[0]
            if event_launch != "%s %s" % (result["launch"], launch) or event_capture != "%s %s" % (result["capture"], launch):
                continue
            compared += 1
            largest = max(largest, abs(delay - result["arrival"]))
            if abs(delay - result["arrival"]) > TOLERANCE_NS:
                differ.append("%s: report %.3f ns, script %.3f ns" % (pin_text(result["pin"]), delay, result["arrival"]))
        print("  endpoint arrivals: %d of %d compared, largest difference %.3f ns, %d over %.1f ns"
              % (compared, len(results), largest, len(differ), TOLERANCE_NS))
        problems += ["clock %s endpoint %s" % (launch, text) for text in differ[:20]]
        if len(differ) > 20:
            problems.append("clock %s: %d more endpoints differ" % (launch, len(differ) - 20))

    for problem in problems:
        print("timing_paths: " + problem)
    if problems:
        print("timing_paths: FAIL, %d disagreements with the report" % len(problems))
        return 1
    print("timing_paths: every clock agrees with the report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TimingError, OSError, ValueError) as error:
        print("timing_paths: %s" % error, file=sys.stderr)
        sys.exit(1)
