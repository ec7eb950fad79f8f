#!/usr/bin/env python3
"""Planted faults: draw them into tests/faults/faults.tsv, and run the checks on each.

A fault is one line of an RTL or constraint file changed by one operator. The
table is only ever appended to by draw. A row is taken out only when its line
is gone or its fault does not build, and prune then draws a replacement.
"""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/faults/faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "status", "note"]
SEED = 20261220
WORK = "build/flow/faults"
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
LPF = "constraints/l1tt.lpf"
RTL_LIST = "flow/rtl_files.f"

# operators on SystemVerilog lines

IDENT = r"[A-Za-z_][\w.]*(?:\[[^\]]*\])?"


def code_part(line):
    return line.split("//")[0]


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line, rng):
    code = code_part(line)
    spots = [m.start() for m in re.finditer(r"\bif\s*\(", code)]
    if not spots:
        return None
    start = code.index("(", rng.choice(spots))
    end = matching_paren(code, start)
    if end is None:
        return None
    return line[:start + 1] + "!(" + line[start + 1:end] + ")" + line[end:]


def off_by_one(line, rng):
    code = code_part(line)
    found = []
    for match in re.finditer(r"\b(\d+)'([dhb])([0-9a-fA-F_]+)\b", code):
        found.append(match)
    for match in re.finditer(r"(?<![\w'.\[:])(\d+)(?![\w'.:\]])", code):
        before = code[:match.start()]
        if before.count("[") > before.count("]") or before.rstrip().endswith("#"):
            continue
        found.append(match)
    if not found:
        return None
    match = rng.choice(found)
    if match.lastindex == 3:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        radix = {"d": 10, "h": 16, "b": 2}[base]
        value = (int(digits, radix) + 1) % (1 << width)
        text = {"d": "%d", "h": "%x", "b": "{:b}"}[base]
        new = "%d'%s%s" % (width, base, text.format(value) if base == "b" else text % value)
    else:
        new = str(int(match.group(1)) + 1)
    return line[:match.start()] + new + line[match.end():]


def swap_operands(line, rng):
    code = code_part(line)
    pattern = r"(%s)\s*(-|<(?!=)|>=|>(?!=))\s*(%s)" % (IDENT, IDENT)
    found = [m for m in re.finditer(pattern, code) if not code[:m.start()].rstrip().endswith("<")]
    if not found:
        return None
    match = rng.choice(found)
    swapped = "%s %s %s" % (match.group(3), match.group(2), match.group(1))
    return line[:match.start()] + swapped + line[match.end():]


def flip_equality(line, rng):
    code = code_part(line)
    found = list(re.finditer(r"==|!=", code))
    if not found:
        return None
    match = rng.choice(found)
    return line[:match.start()] + ("!=" if match.group(0) == "==" else "==") + line[match.end():]


def swap_logic(line, rng):
    code = code_part(line)
    found = list(re.finditer(r"&&|\|\||(?<![&|])[&|](?![&|=])", code))
    found = [m for m in found if not (m.group(0) in "&|" and re.match(r"\s*[(\w]", code[m.end():]) is None)]
    if not found:
        return None
    match = rng.choice(found)
    swap = {"&&": "||", "||": "&&", "&": "|", "|": "&"}[match.group(0)]
    return line[:match.start()] + swap + line[match.end():]


def stuck_register(line, rng, context=None):
    code = code_part(line)
    match = re.match(r"(\s*)(%s)\s*<=\s*(.+);\s*$" % IDENT, code)
    if not match or context != "always_ff" or match.group(2) == match.group(3).strip():
        return None
    return "%s%s <= %s;" % (match.group(1), match.group(2), match.group(2))


RTL_OPERATORS = {
    "invert_condition": invert_condition,
    "off_by_one": off_by_one,
    "swap_operands": swap_operands,
    "flip_equality": flip_equality,
    "swap_logic": swap_logic,
    "stuck_register": stuck_register,
}

# operators on LPF lines

IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS18": "LVCMOS33", "LVCMOS33": "LVCMOS18", "LVCMOS25": "LVDS"}


def change_io_type(line, rng):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_SWAP:
        return None
    return line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]


def change_frequency(line, rng):
    match = re.match(r'(FREQUENCY PORT "[^"]+" )(\d+)( MHZ;)', line)
    if not match:
        return None
    return match.group(1) + str(int(match.group(2)) * 3 // 4) + match.group(3)


def move_locate(line, rng, pins=None, used=None):
    match = re.match(r'(LOCATE COMP "[^"]+" SITE ")(\w+)(";)', line)
    if not match or pins is None or match.group(2) not in pins:
        return None
    bank, pio = pins[match.group(2)]
    choices = sorted(name for name, (other_bank, other_pio) in pins.items()
                     if other_bank == bank and other_pio == pio and name not in used)
    if not choices:
        return None
    return match.group(1) + rng.choice(choices) + match.group(3)


LPF_OPERATORS = {
    "change_io_type": change_io_type,
    "change_frequency": change_frequency,
    "move_locate": move_locate,
}


def load_pins():
    import json
    with open(DEFAULT_DB) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    return {name: (metadata.get((s["row"], s["col"], s["pio"])), s["pio"])
            for name, s in database["packages"]["CABGA554"].items()}


# table

def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "id":
                continue
            if len(fields) != len(COLUMNS):
                sys.exit("faults: %s has a row with %d fields: %r" % (TABLE, len(fields), line))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, drawn by scripts/faults.py (seed %d). Rows are only added,\n" % SEED)
        handle.write("# except a row whose line is gone or whose fault does not build.\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def rtl_files():
    """Committed RTL files of the file list, so that a drawn line is in every checkout."""
    tracked = set(subprocess.run(["git", "ls-files", "rtl"], capture_output=True, text=True,
                                 check=True).stdout.split())
    with open(RTL_LIST) as handle:
        return [line.strip() for line in handle if line.strip() in tracked]


def block_context(lines, index):
    for back in range(index, -1, -1):
        match = re.search(r"\b(always_ff|always_comb|always_latch|assign|endmodule|function)\b", code_part(lines[back]))
        if match:
            return match.group(1)
    return None


def candidates(path, pins, used):
    with open(path) as handle:
        lines = handle.read().split("\n")
    lpf = path.endswith(".lpf")
    operators = LPF_OPERATORS if lpf else RTL_OPERATORS
    found = []
    in_comment = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if lpf:
            if stripped.startswith("#") or not stripped:
                continue
        else:
            if in_comment:
                if "*/" in line:
                    in_comment = False
                continue
            if stripped.startswith("/*") and "*/" not in stripped:
                in_comment = True
                continue
            if stripped.startswith("//") or not stripped or stripped.startswith("`"):
                continue
        names = []
        for name, operator in operators.items():
            probe = random.Random(0)
            if name == "stuck_register":
                result = operator(line, probe, context=block_context(lines, index))
            elif name == "move_locate":
                result = operator(line, probe, pins=pins, used=used)
            else:
                result = operator(line, probe)
            if result is not None and result != line:
                names.append(name)
        if names:
            found.append((index, names))
    return lines, found


def draw_one(next_id, files, pins, used, taken):
    rng = random.Random("%d-%d" % (SEED, next_id))
    files = list(files)
    rng.shuffle(files)
    for path in files:
        lines, found = candidates(path, pins, used)
        found = [(index, names) for index, names in found if (path, lines[index]) not in taken]
        if not found:
            continue
        index, names = rng.choice(found)
        name = rng.choice(sorted(names))
        operator = (LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS)[name]
        if name == "stuck_register":
            mutated = operator(lines[index], rng, context=block_context(lines, index))
        elif name == "move_locate":
            mutated = operator(lines[index], rng, pins=pins, used=used)
        else:
            mutated = operator(lines[index], rng)
        return {"id": "F%03d" % next_id, "file": path, "line": str(index + 1), "operator": name,
                "original": lines[index], "mutated": mutated, "status": "active", "note": ""}
    sys.exit("faults: no line left to draw from %s" % ", ".join(files))


def used_pins():
    with open(LPF) as handle:
        return set(re.findall(r'SITE "(\w+)"', handle.read()))


def next_number(rows):
    return 1 + max([int(row["id"][1:]) for row in rows] + [0])


def command_draw(args):
    rows = read_table()
    pins, used = load_pins(), used_pins()
    taken = {(row["file"], row["original"]) for row in rows}
    pools = [([LPF], args.constraint), (rtl_files(), args.rtl)]
    for files, count in pools:
        for _ in range(count):
            row = draw_one(next_number(rows), files, pins, used, taken)
            taken.add((row["file"], row["original"]))
            rows.append(row)
            print("faults: drew %s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"]))
    write_table(rows)


# running

def locate_line(row, root="."):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return None
    return min(hits, key=lambda index: abs(index + 1 - int(row["line"])))


def snapshot(target):
    """Copy the project files of the working tree, so that every run sees one tree."""
    if os.path.exists(target):
        shutil.rmtree(target)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True,
                            check=True).stdout.split("\n")
    for path in listed:
        if not path or path.startswith("build/") or path == "build" or not os.path.isfile(path):
            continue
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(target, path))


def copy_tree(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True)
    # a build folder of its own, so that the copy never writes into the main build
    os.makedirs(os.path.join(target, "build"))


def run_step(name, command, root, log):
    start = time.time()
    result = subprocess.run(command, cwd=root, shell=True, capture_output=True, text=True,
                            timeout=1800, executable="/bin/bash")
    with open(log, "a") as handle:
        handle.write("### %s: %s (status %d, %.0f s)\n" % (name, command, result.returncode, time.time() - start))
        handle.write(result.stdout + result.stderr + "\n")
    return result


def steps_for(row, smoke):
    if row["file"].endswith(".lpf"):
        return [
            ("pin check", "make -s build/flow/l1tt_elab.json && python3 scripts/check_pins.py --lpf %s "
             "--json build/flow/l1tt_elab.json --clocks constraints/clocks.tsv" % LPF),
            ("pin plan", "python3 scripts/pinplan.py --check"),
        ]
    # The pin check also reads the PLL dividers and phases from the
    # elaborated netlist, which no simulation of the HyperRAM would notice.
    steps = [("lint", "make -s lint"),
             ("pin check", "make -s build/flow/l1tt_elab.json && python3 scripts/check_pins.py --lpf %s "
              "--json build/flow/l1tt_elab.json --clocks constraints/clocks.tsv" % LPF)]
    if smoke:
        steps.append(("smoke test", smoke))
    return steps


def builds(row, root, log):
    if row["file"].endswith(".lpf"):
        return True
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    verilator = run_step("build, verilator", "verilator --lint-only -Wno-fatal -Wno-lint -Wno-style "
                         "--top-module l1tt_top -v %s/ecp5/cells_bb.v -f %s" % (cells, RTL_LIST), root, log)
    slang = run_step("build, read_slang", "yosys -q -p 'read_slang -v %s/ecp5/cells_bb.v -f %s --top l1tt_top'"
                     % (cells, RTL_LIST), root, log)
    return verilator.returncode == 0 and slang.returncode == 0


def command_run(args):
    rows = read_table()
    if not rows:
        sys.exit("faults: %s is empty, draw first" % TABLE)
    os.makedirs(WORK, exist_ok=True)
    chosen = [row for row in rows if not args.ids or row["id"] in args.ids]
    smoke = os.environ.get("FAULT_SMOKE", "")
    if not smoke and os.path.exists("tb/run_tests.sh"):
        build_jobs = max(2, (os.cpu_count() or 2) // max(1, int(os.environ.get("FAULT_JOBS", "3"))))
        smoke = "STOP_ON_FAIL=1 TEST_LIST=tests/faults/smoke.txt BUILD_JOBS=%d tb/run_tests.sh" % build_jobs

    # the tree is copied once, since others may change it while the faults run
    tree = os.path.join(WORK, "tree")
    snapshot(tree)

    # every check must pass on the unmutated tree before it can be said to catch a fault
    root = os.path.join(WORK, "baseline")
    log = os.path.join(WORK, "baseline.log")
    open(log, "w").close()
    copy_tree(tree, root)
    baseline = {}
    for row in chosen:
        for name, command in steps_for(row, smoke):
            if name not in baseline:
                baseline[name] = run_step(name, command, root, log).returncode
    shutil.rmtree(root)
    broken = sorted(name for name, status in baseline.items() if status != 0)
    if broken:
        print("faults: FAIL %s fails on the unmutated tree, so it cannot catch a fault (see %s)"
              % (" and ".join(broken), log))
        sys.exit(1)

    def run_fault(row):
        start = time.time()
        root = os.path.join(WORK, row["id"])
        log = os.path.join(WORK, "%s.log" % row["id"])
        open(log, "w").close()
        index = locate_line(row, tree)
        if row["status"] == "equivalent" and index is not None:
            return (row, "equivalent", "", 0)
        if index is None:
            return (row, "line gone", "", 0)
        copy_tree(tree, root)
        path = os.path.join(root, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        lines[index] = row["mutated"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))

        if not builds(row, root, log):
            return (row, "does not build", "", time.time() - start)
        caught = ""
        for name, command in steps_for(row, smoke):
            if run_step(name, command, root, log).returncode != 0:
                caught = name
                break
        verdict = "caught" if caught else ("equivalent" if row["status"] == "equivalent" else "MISSED")
        shutil.rmtree(root)
        return (row, verdict, caught, time.time() - start)

    # Each fault has its own copy of the tree and build folder, so several run
    # at once. FAULT_JOBS sets how many.
    jobs = max(1, int(os.environ.get("FAULT_JOBS", "3")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_fault, chosen))

    if not smoke:
        print("faults: no top-level smoke test in the tree (tb/run_tests.sh), RTL faults get lint only")
    print("%-5s %-28s %5s %-17s %-15s %-11s %5s" % ("id", "file", "line", "operator", "result", "caught by", "s"))
    failed = False
    for row, verdict, caught, seconds in results:
        print("%-5s %-28s %5s %-17s %-15s %-11s %5.0f" % (row["id"], row["file"], row["line"], row["operator"],
                                                         verdict, caught or "-", seconds))
        if verdict in ("MISSED", "line gone", "does not build"):
            failed = True
    with open(os.path.join(WORK, "results.tsv"), "w") as handle:
        for row, verdict, caught, seconds in results:
            handle.write("\t".join([row["id"], verdict, caught, "%.0f" % seconds]) + "\n")
    if failed:
        if any(verdict in ("line gone", "does not build") for _, verdict, _, _ in results):
            print("faults: rows whose line is gone or whose fault does not build are replaced with prune")
        print("faults: FAIL, every fault that is not equivalent must be caught")
        sys.exit(1)
    print("faults: every non-equivalent fault was caught")


def command_prune(args):
    rows = read_table()
    results = {}
    path = os.path.join(WORK, "results.tsv")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                results[fields[0]] = fields[1]
    keep, removed = [], []
    for row in rows:
        if locate_line(row) is None or results.get(row["id"]) == "does not build":
            removed.append(row)
        else:
            keep.append(row)
    pins, used = load_pins(), used_pins()
    taken = {(row["file"], row["original"]) for row in rows}
    for row in removed:
        print("faults: removing %s (%s)" % (row["id"], "does not build" if results.get(row["id"]) else "line gone"))
        files = [LPF] if row["file"].endswith(".lpf") else rtl_files()
        new = draw_one(next_number(rows + keep), files, pins, used, taken)
        taken.add((new["file"], new["original"]))
        keep.append(new)
        print("faults: drew %s %s:%s %s" % (new["id"], new["file"], new["line"], new["operator"]))
    write_table(keep)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw", help="append new faults to the table")
    draw.add_argument("--constraint", type=int, default=0)
    draw.add_argument("--rtl", type=int, default=0)
    run = sub.add_parser("run", help="apply every fault to a copy of the tree and run its checks")
    run.add_argument("ids", nargs="*")
    sub.add_parser("prune", help="replace rows whose line is gone or whose fault does not build")
    args = parser.parse_args()
    {"draw": command_draw, "run": command_run, "prune": command_prune}[args.command](args)


if __name__ == "__main__":
    main()
