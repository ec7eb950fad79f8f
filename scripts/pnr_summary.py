#!/usr/bin/env python3
"""Utilization, clock frequencies, hold and run time of place-and-route runs."""

import argparse
import json
import os
import re
import sys

from flowlib import FMAX, FlowError, clock_of_net, read_clocks, routed_section

# unit estimates of the requirements, summed over the units
ESTIMATE = {"LUT4": 52600, "EBR": 110, "MULT18": 96}
REPORT_CELLS = {"LUT4": "TRELLIS_COMB", "FF": "TRELLIS_FF", "EBR": "DP16KD", "MULT18": "MULT18X18D"}


def summarize(seed, build, clocks):
    log_path = os.path.join(build, "pnr_%s.log" % seed)
    report_path = os.path.join(build, "report_%s.json" % seed)
    time_path = os.path.join(build, "pnr_%s.seconds" % seed)
    with open(log_path) as handle:
        text = handle.read()
    with open(time_path) as handle:
        timing = handle.read()
    match = re.match(r"(\d+) s, status (\d+)", timing)
    if not match:
        raise FlowError("%s: cannot read run time and status from %r" % (time_path, timing))
    seconds, status = int(match.group(1)), int(match.group(2))

    # An unrouted run names how far router2 got, since a time limit stops it
    # without a message of nextpnr's own and before the report is written.
    if "Info: Routing complete." not in text:
        iterations = re.findall(r"iter=(\d+) wires=\d+ overused=(\d+)", text)
        reached = ("after router2 iteration %s with %s wires overused" % iterations[-1]) if iterations else "before routing"
        raise FlowError("%s: not routed, stopped %s (status %d, %d s)" % (log_path, reached, status, seconds))

    with open(report_path) as handle:
        report = json.load(handle)

    # utilization
    utilization = report.get("utilization")
    if not utilization:
        raise FlowError("%s: no utilization section" % report_path)
    used = {}
    for name, cell in REPORT_CELLS.items():
        if cell not in utilization:
            raise FlowError("%s: no %s in the utilization section" % (report_path, cell))
        used[name] = (utilization[cell]["used"], utilization[cell]["available"])
    match = re.search(r"Total LUT4s:\s+(\d+)/(\d+)", text)
    if not match:
        raise FlowError("%s: no 'Total LUT4s' line" % log_path)
    used["LUT4"] = (int(match.group(1)), int(match.group(2)))

    # clocks after routing
    section = routed_section(text, log_path)
    if "Program finished normally" not in section and "ERROR" not in section:
        raise FlowError("%s: the log stops before nextpnr finished" % log_path)
    achieved = {}
    for net, fmax, _, target in FMAX.findall(section):
        clock = clock_of_net(clocks, net)
        if clock is None:
            raise FlowError("%s: clock net %s is not in the clock table" % (log_path, net))
        achieved[clock] = (float(fmax), float(target))
    if not achieved:
        raise FlowError("%s: no 'Max frequency' lines after routing" % log_path)

    problems = []
    rows = []
    for row in clocks:
        clock = row["clock"]
        if row["paths"] == "none":
            if clock in achieved:
                problems.append("clock %s has paths but the table says none" % clock)
            continue
        if clock not in achieved:
            problems.append("clock %s is missing from the log" % clock)
            continue
        fmax, target = achieved[clock]
        if abs(target - row["mhz"]) > 0.1:
            problems.append("clock %s was constrained to %.2f MHz, its target is %.2f MHz" % (clock, target, row["mhz"]))
        verdict = "met" if fmax >= row["mhz"] else "FAILED"
        if verdict != "met":
            problems.append("clock %s reaches %.2f MHz against %.2f MHz" % (clock, fmax, row["mhz"]))
        rows.append((clock, fmax, row["mhz"], verdict))

    # nextpnr prints the number of hold violations, then at most ten of them
    shown = len(re.findall(r"Hold/min time violation for", section))
    counts = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", section)]
    hold = max(counts + [shown])
    if hold:
        problems.append("%d hold violations" % hold)
    if re.search(r"^ERROR:", text, re.MULTILINE):
        problems.append("nextpnr reported errors")
    if status != 0:
        problems.append("nextpnr exited with status %d" % status)

    return {"seed": seed, "used": used, "clocks": rows, "hold": hold, "seconds": seconds, "problems": problems}


def write(result, out):
    print("Seed %s, place and route in %d s" % (result["seed"], result["seconds"]), file=out)
    print("", file=out)
    print("%-8s %8s %10s %8s %10s" % ("resource", "used", "available", "estimate", "vs estimate"), file=out)
    for name in ("LUT4", "FF", "EBR", "MULT18"):
        used, available = result["used"][name]
        estimate = ESTIMATE.get(name)
        ratio = "%9.0f%%" % (100.0 * used / estimate) if estimate else "%10s" % "-"
        print("%-8s %8d %10d %8s %s" % (name, used, available, estimate or "-", ratio), file=out)
    print("", file=out)
    print("%-10s %10s %10s  %s" % ("clock", "fmax MHz", "target MHz", "result"), file=out)
    for clock, fmax, target, verdict in result["clocks"]:
        print("%-10s %10.2f %10.2f  %s" % (clock, fmax, target, verdict), file=out)
    print("", file=out)
    print("hold violations: %d" % result["hold"], file=out)
    for problem in result["problems"]:
        print("FAIL %s" % problem, file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--clocks", default="constraints/clocks.tsv")
    parser.add_argument("--committed", help="seed that must pass, with at least one other, when several are given")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    try:
        clocks = read_clocks(args.clocks)
    except (FlowError, OSError, ValueError) as error:
        print("pnr_summary: FAIL %s" % error)
        sys.exit(1)

    results = []
    for seed in args.seeds:
        try:
            result = summarize(seed, args.build, clocks)
        except (FlowError, OSError, ValueError, KeyError) as error:
            print("pnr_summary: FAIL seed %s: %s" % (seed, error))
            results.append({"seed": seed, "problems": [str(error)]})
            continue
        results.append(result)
        path = os.path.join(args.build, "summary_%s.txt" % seed)
        with open(path, "w") as handle:
            write(result, handle)
        write(result, sys.stdout)
        print("")

    passed = [result["seed"] for result in results if not result["problems"]]
    if len(results) == 1:
        sys.exit(0 if passed else 1)
    print("seeds that meet every clock and hold: %s" % (", ".join(passed) or "none"))
    committed = args.committed or args.seeds[0]
    others = [seed for seed in passed if seed != committed]
    if committed not in passed or not others:
        print("pnr_summary: FAIL the committed seed %s and at least one other must pass" % committed)
        sys.exit(1)


if __name__ == "__main__":
    main()
