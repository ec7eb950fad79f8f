# nextpnr-ecp5 --run script: pack the design, apply flow/floorplan.py as
# make pnr does before placement, and check the result:
#   - every MULT18X18D and DP16KD of every seed engine is bound, and legal
#     where it is bound;
#   - the multipliers of each engine lie in one DSP row, within a span of
#     FLOORPLAN_SPAN columns;
#   - the block RAMs of every receive link, tagger, merger and the spy buffer are bound;
#   - the divider-phase toggle and its sampler are bound, next to each other
#     and within TOGGLE_REACH tiles of a transmit data pin, with phase_even
#     next to the toggle;
#   - every flop and LUT RAM cell of each receive link's forwarded clock and
#     of the transmit clock (but the divider-phase sampler) is bound and legal, with the LUT on a flop's D
#     input in the flop's own LC; a flop that an IOLOGIC feeds or that feeds
#     an IOLOGIC lies within PIN_REACH tiles of those IOLOGIC, and the rest of
#     the domain within DOMAIN_REACH tiles of the mean of its data pins (of
#     its own link for the transmit links);
#   - the core flop that launches the transmit reset request lies within
#     DOMAIN_REACH tiles of the middle of the transmit pins.
# A failure stops nextpnr with an error that names what is wrong. The script
# runs from the repository root (make floorplan).

import collections
import os
import re

FLOORPLAN_SPAN = 40
TOGGLE_REACH = 4
PIN_REACH = 4
DOMAIN_REACH = 8

ctx.pack()
floorplan = os.path.join(os.getcwd(), "flow", "floorplan.py")
exec(open(floorplan).read())

cells = []
for name, ci in ctx.cells:
    cells.append((name, ci))

problems = []
rows = collections.defaultdict(set)
columns = collections.defaultdict(list)
ebr_at = collections.defaultdict(list)
unbound = collections.Counter()
engines = set()
for name, ci in cells:
    if ci.type not in ("MULT18X18D", "DP16KD"):
        continue
    m = re.search(r"g_engine\[(\d+)\]", name)
    other = re.search(r"g_link\[\d+\]|g_tagger\[\d+\]|u_merger_\d|u_spy\.u_buffer\.", name)
    if not m and not other:
        continue
    if m:
        engines.add(int(m.group(1)))
    if ci.bel is None:
        unbound[("engine " if m else "link, tagger, merger or spy ") + str(ci.type)] += 1
        continue
    if not ctx.isBelLocationValid(ci.bel, False):
        problems.append("%s is not legal at %s" % (name, ci.bel))
    if m and ci.type == "MULT18X18D":
        loc = ctx.getBelLocation(ci.bel)
        rows[int(m.group(1))].add(loc.y)
        columns[int(m.group(1))].append(loc.x)
    if m and ci.type == "DP16KD":
        loc = ctx.getBelLocation(ci.bel)
        ebr_at[int(m.group(1))].append((loc.y, loc.x))

for what, count in sorted(unbound.items()):
    problems.append("%d %s cells are not bound" % (count, what))
for e in sorted(engines):
    if len(rows[e]) > 1:
        problems.append("engine %d has multipliers in rows %s" % (e, sorted(rows[e])))
    if columns[e] and max(columns[e]) - min(columns[e]) > FLOORPLAN_SPAN:
        problems.append("engine %d has multipliers over columns %d to %d"
                        % (e, min(columns[e]), max(columns[e])))
if not engines:
    problems.append("no engine block found")

for e in sorted(engines):
    if columns[e] and ebr_at[e]:
        ebr_rows = sorted({y for y, _ in ebr_at[e]})
        print("floorplan engine %d: multipliers in row %s, columns %d to %d; block RAMs in rows %s, columns %d to %d"
              % (e, "/".join(str(y) for y in sorted(rows[e])), min(columns[e]), max(columns[e]),
                 "/".join(str(y) for y in ebr_rows), min(x for _, x in ebr_at[e]), max(x for _, x in ebr_at[e])))

# divider-phase flops
flop_at = {}
for name, ci in cells:
    for flop, _, _ in TOGGLE_FLOPS:
        if str(ci.type) == "TRELLIS_FF" and name.endswith(flop + "_TRELLIS_FF_Q"):
            if ci.bel is None:
                problems.append("divider-phase flop %s is not bound" % flop)
            elif not ctx.isBelLocationValid(ci.bel, False):
                problems.append("divider-phase flop %s is not legal at %s" % (flop, ci.bel))
            else:
                loc = ctx.getBelLocation(ci.bel)
                flop_at[flop] = (loc.x, loc.y)
toggle, sampler, even = (f for f, _, _ in TOGGLE_FLOPS)
if len(flop_at) == len(TOGGLE_FLOPS):
    data_pins = [p for k in (0, 1) for p in transmit_pins(cells)[k]]
    reach = min(abs(x - flop_at[toggle][0]) + abs(y - flop_at[toggle][1]) for x, y in data_pins)
    if reach > TOGGLE_REACH:
        problems.append("divider-phase toggle at %s is %d tiles from the nearest transmit data pin"
                        % (flop_at[toggle], reach))
    for other in (sampler, even):
        apart = abs(flop_at[other][0] - flop_at[toggle][0]) + abs(flop_at[other][1] - flop_at[toggle][1])
        if apart > 1:
            problems.append("%s at %s is %d tiles from the toggle at %s"
                            % (other, flop_at[other], apart, flop_at[toggle]))
    print("floorplan toggle: %s" % ", ".join("%s at (%d, %d)" % (f, x, y) for f, (x, y) in flop_at.items()))
elif not any("divider-phase" in p for p in problems):
    problems.append("divider-phase flops found: %s of %d" % (sorted(flop_at), len(TOGGLE_FLOPS)))

# logic of the pin-clocked domains
domain_of_clock = {}
domain_pins = collections.defaultdict(list)
pin_at = {}
for name, ci in cells:
    m = DOMAIN_PIN.match(name)
    if m and str(ci.type) == "IOLOGIC":
        d = "rx%d" % (int(m.group(2)) // 3) if m.group(1) == "rx_data" else "tx"
        domain_of_clock[str(port_net(ci, "CLK").name)] = d
        loc = ctx.getBelLocation(cell_site(ci))
        domain_pins[d].append((loc.x, loc.y))
        pin_at[name] = (loc.x, loc.y)
link_pins = transmit_pins(cells)


def middle(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tiles_apart(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def touched_pins(ci):
    near = []
    for kv in ci.ports:
        net = kv.second.net
        if net is None:
            continue
        if str(kv.first) in ("DI", "M") and net.driver.cell is not None:
            driver = net.driver.cell
            if str(driver.name) in pin_at:
                near.append(pin_at[str(driver.name)])
            elif str(kv.first) == "DI":
                for kv2 in driver.ports:
                    if kv2.second.net is not None and kv2.second.net.driver.cell is not None \
                            and str(kv2.second.net.driver.cell.name) in pin_at:
                        near.append(pin_at[str(kv2.second.net.driver.cell.name)])
        if str(kv.first) == "Q":
            for user in net.users:
                if str(user.cell.name) in pin_at:
                    near.append(pin_at[str(user.cell.name)])
    return near


if sorted(domain_pins) != ["rx%d" % k for k in range(6)] + ["tx"]:
    problems.append("pin-clocked domains found: %s" % sorted(domain_pins))
summary = collections.defaultdict(collections.Counter)
farthest = collections.defaultdict(int)
toggle_cells = tuple(flop + "_TRELLIS_FF_Q" for flop, _, _ in TOGGLE_FLOPS)
for name, ci in cells:
    kind = str(ci.type)
    if kind not in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW") or name.endswith(toggle_cells):
        continue
    clock = port_net(ci, "CLK" if kind == "TRELLIS_FF" else "WCK")
    d = domain_of_clock.get(str(clock.name)) if clock is not None else None
    if d is None:
        continue
    what = "flops" if kind == "TRELLIS_FF" else "LUT RAM LUTs"
    if ci.bel is None:
        summary[d]["unbound " + what] += 1
        continue
    if not ctx.isBelLocationValid(ci.bel, False):
        problems.append("%s %s is not legal at %s" % (d, name, ci.bel))
        continue
    summary[d][what] += 1
    if kind != "TRELLIS_FF":
        continue
    loc = ctx.getBelLocation(ci.bel)
    di = port_net(ci, "DI")
    if di is not None and di.driver.cell is not None:
        lut = di.driver.cell
        lut_loc = ctx.getBelLocation(lut.bel) if lut.bel is not None else None
        if lut_loc is None or (lut_loc.x, lut_loc.y, lut_loc.z) != (loc.x, loc.y, loc.z - 1):
            problems.append("%s flop %s and its LUT %s are not in one LC" % (d, name, lut.name))
        else:
            summary[d]["LUTs"] += 1
    near = touched_pins(ci)
    if near:
        apart = tiles_apart((loc.x, loc.y), middle(near))
        if apart > PIN_REACH:
            problems.append("%s flop %s at (%d, %d) is %.0f tiles from its IOLOGIC" % (d, name, loc.x, loc.y, apart))
        continue
    m = re.search(r"u_tx\.g_link\[(\d)\]", name)
    anchor = middle(link_pins[int(m.group(1))] if d == "tx" and m else domain_pins[d])
    apart = tiles_apart((loc.x, loc.y), anchor)
    farthest[d] = max(farthest[d], apart)
    if apart > DOMAIN_REACH:
        problems.append("%s flop %s at (%d, %d) is %.0f tiles from the middle of its pins"
                        % (d, name, loc.x, loc.y, apart))
# core flops that launch into a domain
cell_of = dict(cells)
for flop, d in LAUNCH_FLOPS:
    ci = cell_of.get(flop + "_TRELLIS_FF_Q")
    if ci is None or ci.bel is None:
        problems.append("launch flop %s is not bound" % flop)
        continue
    loc = ctx.getBelLocation(ci.bel)
    apart = tiles_apart((loc.x, loc.y), middle(domain_pins[d]))
    print("floorplan: launch flop %s at (%d, %d), %.0f tiles from the middle of the %s pins"
          % (flop, loc.x, loc.y, apart, d))
    if apart > DOMAIN_REACH:
        problems.append("launch flop %s at (%d, %d) is %.0f tiles from the middle of the %s pins"
                        % (flop, loc.x, loc.y, apart, d))

# A cluster bound in part leaves its other cells unplaced, which nextpnr's
# router stops on, so every flop on a bound LUT's output must be bound with it.
for name, ci in cells:
    di = port_net(ci, "DI") if str(ci.type) == "TRELLIS_FF" else None
    lut = di.driver.cell if di is not None else None
    if lut is None or lut.bel is None or lut.belStrength != STRENGTH_USER:
        continue
    lut_loc = ctx.getBelLocation(lut.bel)
    loc = ctx.getBelLocation(ci.bel) if ci.bel is not None else None
    if loc is None or (loc.x, loc.y, loc.z) != (lut_loc.x, lut_loc.y, lut_loc.z + 1):
        problems.append("%s is bound but the flop %s on its output is not bound with it" % (lut.name, name))

for d in sorted(domain_pins):
    for what in ("flops", "LUT RAM LUTs"):
        if summary[d]["unbound " + what]:
            problems.append("%s: %d %s are not bound" % (d, summary[d]["unbound " + what], what))
    if not summary[d]["flops"] and not summary[d]["unbound flops"]:
        problems.append("%s: no flop found" % d)
    print("floorplan %s: %d flops, %d of them with their LUT, and %d LUT RAM LUTs bound, the rest of the domain "
          "within %.0f tiles of the middle of its pins"
          % (d, summary[d]["flops"], summary[d]["LUTs"], summary[d]["LUT RAM LUTs"], farthest[d]))

if problems:
    raise RuntimeError("floorplan check failed: " + "; ".join(problems))
print("floorplan check: %d engines, each with its multipliers in one DSP row within %d columns, "
      "every engine, link, tagger, merger and spy block RAM bound and legal, divider-phase flops by the "
      "transmit pins, receive and transmit domain logic by its pins" % (len(engines), FLOORPLAN_SPAN))
