# nextpnr-ecp5 --pre-place script: the floorplan of the engines' hard blocks.
#
# Without it the placer spread each engine's eight MULT18 and its block RAMs
# over the whole die: in the seed-2 placement of 357d9a6 the multipliers of
# engine 1 lay between x = 4 and x = 96 in two DSP rows, and the nets that
# touch a multiplier or a block RAM of an engine were 28% of the placement's
# wirelength (runs/pnr_full.md, fifth round).
#
# This script binds, before placement, every MULT18X18D and DP16KD of seed
# engine k to a site as the plan's floorplan section lays out: the engines are
# shared out in index order over the DSP rows (y = 10, 34, 58 on the
# LFE5U-85F), as evenly as the count allows, so that twelve engines put four in
# each row and thirteen put the fifth in the last; each engine takes an equal share of its row from left to right,
# its eight multipliers in the middle of that share, calculator 0 first; its
# block RAMs go to the sites of the next EBR row below its DSP row (22, 46,
# 70) that are nearest the middle of its share, calculator 0's on the left
# and calculator 1's on the right, and any that do not fit there to the
# nearest free sites of any row. The bindings are made with STRENGTH_USER, so
# the placer places the rest of the design around them and never moves them.
# Then the ring and tables of each receive link and its tagger go to the free
# sites nearest the link's pins, and the frame buffer of each merger to those
# nearest its transmit pins. The host's block RAMs are left to the placer.
# Then the three flops of the divider-phase crossing go to three neighbouring
# logic tiles by the transmit pins. Last, the logic of the pin-clocked domains
# (each receive link's forwarded clock and the 120 MHz transmit clock) is bound
# to the free logic tiles nearest its pins, see bind_domains.
#
# Settings through the environment:
#   L1TT_FLOORPLAN_OFF     set to 1 to leave every block to the placer
#   L1TT_FLOORPLAN_SCOPE   "transmit" binds only the frame buffers and the
#                          divider-phase flops (the tx_ooc harness has no
#                          engines or receive links)
#   L1TT_TOGGLE_OFF        set to 1 to leave the divider-phase flops to the
#                          placer, which make selftest uses
#   L1TT_DOMAINS_OFF       1 leaves the logic of every receive and transmit
#                          domain to the placer, and a list such as rx2,tx
#                          leaves those domains, which make selftest uses
#
# It prints one summary line that starts with "floorplan:". A cell it cannot
# place stops nextpnr with an error, so a floorplan is never half applied.

import collections
import os
import re

ENGINE = re.compile(r"g_engine\[(\d+)\]")
SPY_BUFFER = re.compile(r"u_spy\.u_buffer\.")
CALC = re.compile(r"g_calc\[(\d+)\]")


def calc_of(name):
    m = CALC.search(name)
    return int(m.group(1)) if m else None


SCOPE = os.environ.get("L1TT_FLOORPLAN_SCOPE", "all")
if SCOPE not in ("all", "transmit"):
    raise RuntimeError("floorplan: L1TT_FLOORPLAN_SCOPE is %r, not all or transmit" % SCOPE)

TX_NET = re.compile(r"u_tx\.g_link\[(\d)\]\.u_link\.column_q\b")

# The divider-phase flops and their tiles relative to the one picked. Their
# three clocks (core rising, core falling, tx) are not legal together in one
# tile, so each flop takes slice A of a tile of its own: the sampler below
# the toggle and phase_even to its left.
TOGGLE_FLOPS = [("u_tx.phase_square", 0, 0), ("u_tx.u_phase.phase_sample", 0, 1),
                ("u_tx.phase_even", -1, 0)]


def cell_site(ci):
    bel = ci.bel
    if bel is None:
        for kv in ci.attrs:
            if kv.first == "BEL":
                bel = str(kv.second)
    return bel


def transmit_pins(all_cells):
    """Location of the four data IOLOGIC of each link, found by the column
    register on their TXDATA inputs, so that pads named by the packer or by a
    harness both work. The forwarded clocks are left out because synthesis
    merges the clock enable flops of the two links."""
    pins = collections.defaultdict(list)
    for name, ci in all_cells:
        if str(ci.type) != "IOLOGIC":
            continue
        links = set()
        for kv in ci.ports:
            net = kv.second.net
            if str(kv.first).startswith("TXDATA") and net is not None:
                m = TX_NET.search(str(net.name))
                if m:
                    links.add(int(m.group(1)))
        if len(links) == 1:
            bel = cell_site(ci)
            if bel is None:
                raise RuntimeError("floorplan: transmit IOLOGIC %s has no site" % name)
            l = ctx.getBelLocation(bel)
            pins[links.pop()].append((l.x, l.y))
    if sorted(pins) != [0, 1] or any(len(p) != 4 for p in pins.values()):
        raise RuntimeError("floorplan: expected four data IOLOGIC per link, found %s"
                           % {k: len(v) for k, v in pins.items()})
    return pins


def bind_site(ci, bel, used):
    if not ctx.checkBelAvail(bel):
        raise RuntimeError("floorplan: site %s is taken" % bel)
    ctx.bindBel(bel, ci, STRENGTH_USER)
    if not ctx.isBelLocationValid(bel, False):
        raise RuntimeError("floorplan: %s is not legal at %s" % (ci.name, bel))
    used.add(bel)


def bind_frame_buffers(all_cells, ebr_sites, used):
    pins = transmit_pins(all_cells)
    placed = 0
    for k in (0, 1):
        ax = sum(p[0] for p in pins[k]) / len(pins[k])
        ay = sum(p[1] for p in pins[k]) / len(pins[k])
        pattern = re.compile(r"u_merger_%d\b|g_merger\[%d\]\.u_merger\b" % (k, k))
        cells = sorted((name, ci) for name, ci in all_cells
                       if ci.type == "DP16KD" and ci.bel is None and pattern.search(name))
        if not cells:
            raise RuntimeError("floorplan: no frame buffer block RAM of merger %d" % k)
        free = sorted((abs(s[0] - ax) + abs(ey - ay), s[0], ey, s[2])
                      for ey in sorted(ebr_sites) for s in ebr_sites[ey] if s[2] not in used)
        if len(free) < len(cells):
            raise RuntimeError("floorplan: no room for the block RAMs of merger %d" % k)
        for (name, ci), site in zip(cells, free):
            bind_site(ci, site[3], used)
            placed += 1
    return placed


def bind_toggle(all_cells):
    """Bind the divider-phase flops to the free logic tile nearest the middle
    of the transmit pins. Each flop has no LUT in front of it, so it packs
    alone. A flop packed with its LUT would be a cluster, and binding only
    the flop made the annealer stop on an assertion."""
    if os.environ.get("L1TT_TOGGLE_OFF", "0") == "1":
        return "divider-phase flops left to the placer"
    found = {}
    for name, ci in all_cells:
        for flop, _, _ in TOGGLE_FLOPS:
            if str(ci.type) == "TRELLIS_FF" and name.endswith(flop + "_TRELLIS_FF_Q"):
                if flop in found:
                    raise RuntimeError("floorplan: two cells for %s" % flop)
                found[flop] = ci
    for flop, _, _ in TOGGLE_FLOPS:
        if flop not in found:
            raise RuntimeError("floorplan: no flop %s" % flop)
        for kv in found[flop].ports:
            if str(kv.first) == "DI" and kv.second.net is not None:
                raise RuntimeError("floorplan: %s is packed with a LUT" % flop)

    pins = transmit_pins(all_cells)
    every = pins[0] + pins[1]
    ax = sum(p[0] for p in every) / len(every)
    ay = sum(p[1] for p in every) / len(every)
    tiles = collections.defaultdict(dict)
    for b in ctx.getBels():
        if str(ctx.getBelType(b)) == "TRELLIS_FF":
            l = ctx.getBelLocation(b)
            tiles[(l.x, l.y)][str(b).split("/")[-1]] = b

    def free(x, y):
        for _, dx, dy in TOGGLE_FLOPS:
            bel = tiles.get((x + dx, y + dy), {}).get("SLICEA.FF0")
            if bel is None or not ctx.checkBelAvail(bel):
                return False
        return True

    candidates = sorted((abs(x - ax) + abs(y - ay), x, y) for (x, y) in tiles if free(x, y))
    if not candidates:
        raise RuntimeError("floorplan: no free logic tile for the divider-phase flops")
    _, x, y = candidates[0]
    for flop, dx, dy in TOGGLE_FLOPS:
        bind_site(found[flop], tiles[(x + dx, y + dy)]["SLICEA.FF0"], set())
    return "divider-phase flops at (%d, %d)" % (x, y)


# Logic of the pin-clocked domains
#
# Every flop clocked by a receive link's forwarded clock or by the transmit
# clock, the LUT that the packer paired with it, the LUTs that feed only those
# flops and the LUT RAM written on that clock are bound before placement. A
# flop fed by an IOLOGIC or feeding one goes to the free site nearest that
# IOLOGIC (the capture and serializer registers, the receive reset into the
# IDDR resets), and the rest of each domain to the free sites nearest the mean
# of its data pins. The transmit cells of link m take link m's data pins, the
# phase check and the reset those of both links.
#
# The packer makes a flop and the LUT on its D input one cluster rooted at the
# LUT, so both are bound, at the same LC of one slice (bel z = 4 * lc + 1 for
# the flop, 4 * lc for the LUT). A flop on a carry chain would need its whole
# chain bound, so the script stops with an error on one. The LUT RAM cluster
# takes LCs 0 to 3 for its four RAM LUTs, LCs 4 and 5 for the two blockers and
# slice C's RAMW, as the packer lays it out, with the flops that the packer
# added to it. A cluster bound in part leaves its other cells unplaced, and
# the router then stops on them. nextpnr checks every bound tile (one clock
# and one LSR net per tile, one CE net per slice), and a site it rejects is
# unbound and the next one tried.

# The transmit reset request crosses from the core next to the transmit pins,
# so its core copy is bound there too.
LAUNCH_FLOPS = [("u_resets.tx_request_core", "tx")]

DOMAIN_PIN = re.compile(r"^(rx_data|tx_data)\[(\d+)\]\$tr_io\$IOL$")
LUT_RAM = re.compile(r"^(.*)\$DPRAM_COMB0$")


def port_net(ci, port):
    for kv in ci.ports:
        if str(kv.first) == port:
            return kv.second.net
    return None


def comb_mode(ci):
    for kv in ci.params:
        if str(kv.first) == "MODE":
            return str(kv.second)
    return "LOGIC"


def logic_tiles():
    """Every logic tile, as (x, y) -> {bel z: bel}."""
    tiles = collections.defaultdict(dict)
    for b in ctx.getBels():
        if str(ctx.getBelType(b)) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            l = ctx.getBelLocation(b)
            tiles[(l.x, l.y)][l.z] = b
    return tiles


def try_bind(pairs):
    """Bind every (cell, bel) pair or none of them."""
    if any(not ctx.checkBelAvail(bel) for _, bel in pairs):
        return False
    for ci, bel in pairs:
        ctx.bindBel(bel, ci, STRENGTH_USER)
    if all(ctx.isBelLocationValid(bel, False) for _, bel in pairs):
        return True
    for _, bel in pairs:
        ctx.unbindBel(bel)
    return False


def domain_cells(all_cells):
    """The cells of each pin-clocked domain and the locations of its pins."""
    cells = dict(all_cells)
    clock_of = {}
    pins = collections.defaultdict(list)
    for name, ci in all_cells:
        m = DOMAIN_PIN.match(name)
        if m is None or str(ci.type) != "IOLOGIC":
            continue
        clock = port_net(ci, "CLK")
        bel = cell_site(ci)
        if clock is None or bel is None:
            raise RuntimeError("floorplan: IOLOGIC %s has no clock or no site" % name)
        if m.group(1) == "rx_data":
            domain = "rx%d" % (int(m.group(2)) // 3)
        else:
            domain = "tx"
        if clock_of.setdefault(domain, str(clock.name)) != str(clock.name):
            raise RuntimeError("floorplan: the %s pins have two clocks" % domain)
        l = ctx.getBelLocation(bel)
        pins[domain].append((name, l.x, l.y))
    domain_of_clock = {c: d for d, c in clock_of.items()}

    def domain(ci):
        clock = port_net(ci, "CLK" if str(ci.type) == "TRELLIS_FF" else "WCK")
        return domain_of_clock.get(str(clock.name)) if clock is not None else None

    # the divider-phase flops have a floorplan of their own
    toggle = tuple(flop + "_TRELLIS_FF_Q" for flop, _, _ in TOGGLE_FLOPS)
    flops = collections.defaultdict(list)
    ram = collections.defaultdict(list)
    members = {}
    for name, ci in all_cells:
        if ci.bel is not None or name.endswith(toggle):
            continue
        if str(ci.type) == "TRELLIS_FF":
            d = domain(ci)
            if d:
                flops[d].append(ci)
                members[name] = d
        elif str(ci.type) == "TRELLIS_COMB" and LUT_RAM.match(name):
            d = domain(ci)
            if d:
                base = LUT_RAM.match(name).group(1)
                parts = [cells.get(base + "$DPRAM_COMB%d" % i) for i in range(4)]
                parts += [cells.get(base + "$RAMW_BLOCK%d" % i) for i in range(2)]
                parts.append(cells.get(base + "$RAMW_SLICE"))
                if any(p is None for p in parts):
                    raise RuntimeError("floorplan: LUT RAM %s is not packed as expected" % base)
                ram[d].append(parts)
                for p in parts:
                    members[str(p.name)] = d

    # core flops that launch a request into a domain go with that domain
    for name, d in LAUNCH_FLOPS:
        ci = cells.get(name + "_TRELLIS_FF_Q")
        if ci is None:
            raise RuntimeError("floorplan: launch flop %s not found" % name)
        if ci.bel is None:
            flops[d].append(ci)
            members[str(ci.name)] = d

    # A flop whose DI a RAM LUT drives is packed into the LUT RAM cluster in
    # that LC (the core-clock register of the FIFO's read word), so it is
    # bound with the cluster whatever its clock.
    readers = {}
    for name, ci in all_cells:
        di = port_net(ci, "DI") if str(ci.type) == "TRELLIS_FF" else None
        if di is not None and di.driver.cell is not None and str(di.driver.cell.name) in members:
            readers[str(di.driver.cell.name)] = ci
    taken = {str(ci.name) for ci in readers.values()}
    for d in flops:
        flops[d] = [ff for ff in flops[d] if str(ff.name) not in taken]
    for d in ram:
        for parts in ram[d]:
            parts.extend(readers.get(str(c.name)) for c in parts[:4])
            for reader in parts[7:]:
                if reader is not None:
                    members[str(reader.name)] = d

    # the packer pairs a flop with the LUT that drives its DI
    paired = {}
    for d in flops:
        for ff in flops[d]:
            di = port_net(ff, "DI")
            if di is None:
                continue
            comb = di.driver.cell
            if comb is None or str(comb.type) != "TRELLIS_COMB" or comb_mode(comb) != "LOGIC" or comb.bel is not None:
                paired[str(ff.name)] = None
            else:
                paired[str(ff.name)] = comb
                members[str(comb.name)] = d

    # LUTs whose every load is in the domain, found outwards from the flops
    roots = set()
    for name, ci in all_cells:
        if str(ci.type) == "TRELLIS_FF":
            di = port_net(ci, "DI")
            if di is not None and di.driver.cell is not None:
                roots.add(str(di.driver.cell.name))
    lone = collections.defaultdict(list)
    for _ in range(4):
        added = 0
        for name, ci in all_cells:
            if (name in members or str(ci.type) != "TRELLIS_COMB" or ci.bel is not None
                    or name in roots or comb_mode(ci) != "LOGIC"):
                continue
            out = port_net(ci, "F")
            if out is None:
                continue
            loads = set()
            for user in out.users:
                loads.add(members.get(str(user.cell.name)))
            if len(loads) == 1 and None not in loads:
                d = loads.pop()
                lone[d].append(ci)
                members[name] = d
                added += 1
        if not added:
            break
    return pins, flops, paired, lone, ram


def bind_domains(all_cells):
    pins, flops, paired, lone, ram = domain_cells(all_cells)
    if sorted(pins) != ["rx%d" % k for k in range(6)] + ["tx"]:
        raise RuntimeError("floorplan: pin-clocked domains found: %s" % sorted(pins))
    off = os.environ.get("L1TT_DOMAINS_OFF", "0")
    skipped = sorted(pins) if off == "1" else [d for d in off.split(",") if d in pins]
    if off not in ("0", "1") and len(skipped) != len(off.split(",")):
        raise RuntimeError("floorplan: L1TT_DOMAINS_OFF is %r, not 0, 1 or a list of rx0 to rx5 and tx" % off)
    where = {}
    for d in pins:
        for name, x, y in pins[d]:
            where[name] = (x, y)
    tx_links = transmit_pins(all_cells)

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def anchor(d, ci, comb):
        """The IOLOGIC next to the flop, or the middle of its domain's pins."""
        near = []
        for c in (ci, comb):
            if c is None:
                continue
            for kv in c.ports:
                net = kv.second.net
                if net is None:
                    continue
                if net.driver.cell is not None and str(net.driver.cell.name) in where:
                    near.append(where[str(net.driver.cell.name)])
                if str(kv.first) == "Q":
                    for user in net.users:
                        if str(user.cell.name) in where:
                            near.append(where[str(user.cell.name)])
        if near:
            return mean(near), True
        m = re.search(r"u_tx\.g_link\[(\d)\]", str(ci.name))
        if d == "tx" and m:
            return mean(tx_links[int(m.group(1))]), False
        return mean([(x, y) for _, x, y in pins[d]]), False

    tiles = logic_tiles()
    order_cache = {}

    def nearest(point):
        key = (round(point[0]), round(point[1]))
        if key not in order_cache:
            order_cache[key] = sorted(tiles, key=lambda t: (abs(t[0] - point[0]) + abs(t[1] - point[1]), t))
        return order_cache[key]

    def place(unit, point):
        """unit: list of (cell, kind) with kind "ff", "comb" or a fixed bel z."""
        for t in nearest(point):
            sites = tiles[t]
            if all(isinstance(k, int) for _, k in unit):
                if try_bind([(ci, sites[k]) for ci, k in unit]):
                    return t
                continue
            for lc in range(8):
                pairs = [(ci, sites[4 * lc + (1 if k == "ff" else 0)]) for ci, k in unit]
                if try_bind(pairs):
                    return t
        raise RuntimeError("floorplan: no free site for %s" % unit[0][0].name)

    counts = collections.Counter()
    reach = collections.defaultdict(float)
    for d in sorted(pins):
        if d in skipped:
            continue
        units = []
        for ff in flops[d]:
            comb = paired.get(str(ff.name))
            if str(ff.name) in paired and comb is None:
                counts["carry"] += 1
                continue
            point, at_pin = anchor(d, ff, comb)
            unit = [(ff, "ff")] + ([(comb, "comb")] if comb is not None else [])
            units.append((0 if at_pin else 1, str(ff.name), unit, point))
        for parts in ram[d]:
            unit = [(c, 4 * i) for i, c in enumerate(parts[:6])] + [(parts[6], 4 * 4 + 2)]
            unit += [(c, 4 * i + 1) for i, c in enumerate(parts[7:]) if c is not None]
            units.append((2, str(parts[0].name), unit, anchor(d, parts[0], None)[0]))
        for comb in lone[d]:
            units.append((3, str(comb.name), [(comb, "comb")], anchor(d, comb, None)[0]))
        for rank, _, unit, point in sorted(units, key=lambda u: (u[0], u[1])):
            t = place(unit, point)
            reach[d] = max(reach[d], abs(t[0] - point[0]) + abs(t[1] - point[1]))
            for ci, kind in unit:
                counts[kind if isinstance(kind, str) else "ram" if str(ci.type) != "TRELLIS_FF" else "reader"] += 1
    if counts["carry"]:
        raise RuntimeError("floorplan: %d domain flops are in carry chains" % counts["carry"])
    if len(skipped) == len(pins):
        return "receive and transmit domain logic left to the placer"
    return ("%d flops, %d LUTs and %d LUT RAM cells (with %d read-word flops packed into them) of the receive "
            "and transmit domains by their pins%s, at most %.0f tiles from their anchor"
            % (counts["ff"], counts["comb"], counts["ram"], counts["reader"],
               " (%s left to the placer)" % ", ".join(skipped) if skipped else "", max(reach.values())))


def main():
    mult_sites = collections.defaultdict(list)
    ebr_sites = collections.defaultdict(list)
    for b in ctx.getBels():
        t = str(ctx.getBelType(b))
        if t in ("MULT18X18D", "DP16KD"):
            l = ctx.getBelLocation(b)
            (mult_sites if t == "MULT18X18D" else ebr_sites)[l.y].append((l.x, l.z, b))
    for sites in list(mult_sites.values()) + list(ebr_sites.values()):
        sites.sort()

    # The cell map of the Python API has an iterator that comprehensions
    # cannot take, so it is copied into a list once.
    all_cells = []
    for name, ci in ctx.cells:
        all_cells.append((name, ci))

    used = set()
    if SCOPE == "transmit":
        placed_io = bind_frame_buffers(all_cells, ebr_sites, used)
        toggle = bind_toggle(all_cells)
        print("floorplan: transmit only, %d frame buffer block RAMs bound by their pins, %s"
              % (placed_io, toggle))
        return

    engines = collections.defaultdict(lambda: {"MULT18X18D": [], "DP16KD": []})
    for name, ci in all_cells:
        if ci.type in ("MULT18X18D", "DP16KD"):
            m = ENGINE.search(name)
            if m:
                engines[int(m.group(1))][str(ci.type)].append((name, ci))
    if not engines:
        raise RuntimeError("floorplan: no engine block found")

    dsp_rows = sorted(mult_sites)
    ebr_rows = sorted(ebr_sites)
    ids = sorted(engines)
    n = len(ids)
    # An engine beyond an even share goes to the last rows. Engine 12 then
    # sits in the row of engines 8 to 11, with its broadcast stage and
    # table-write register of its own, and the first EBR row keeps its free
    # sites for the spy's buffer by the HyperRAM pins.
    rows = len(dsp_rows)
    counts = [n // rows + (1 if r >= rows - n % rows else 0) for r in range(rows)]

    def bind(cell, bel):
        bind_site(cell, bel, used)

    placed_mult = placed_ebr = overflow = 0
    k = 0
    for r, count in enumerate(counts):
        y = dsp_rows[r]
        row = mult_sites[y]
        below = [e for e in ebr_rows if e > y]
        ebr_y = below[0] if below else ebr_rows[-1]
        x_lo = min(s[0] for s in row)
        x_hi = max(s[0] for s in row) + 1
        for j in range(count):
            eng = engines[ids[k]]
            k += 1
            seg_lo = x_lo + (x_hi - x_lo) * j / count
            seg_hi = x_lo + (x_hi - x_lo) * (j + 1) / count
            mid = (seg_lo + seg_hi) / 2

            # multipliers: contiguous in x around the middle of the share
            mults = sorted(eng["MULT18X18D"], key=lambda nc: (calc_of(nc[0]) or 0, nc[0]))
            share = [s for s in row if seg_lo <= s[0] < seg_hi and s[2] not in used]
            if len(share) < len(mults):
                raise RuntimeError("floorplan: %d multipliers of engine %d, %d sites in its share"
                                   % (len(mults), ids[k - 1], len(share)))
            start = max(0, min(len(share) - len(mults),
                               min(range(len(share)), key=lambda i: abs(share[i][0] - mid)) - len(mults) // 2))
            for (name, ci), site in zip(mults, share[start:start + len(mults)]):
                bind(ci, site[2])
                placed_mult += 1

            # block RAMs: the nearest sites of the EBR row below, then of any row
            ebrs = sorted(eng["DP16KD"],
                          key=lambda nc: ({0: 0, None: 1, 1: 2}.get(calc_of(nc[0]), 1), nc[0]))
            free = [(abs(s[0] - mid) + (0 if ey == ebr_y else 1000 + 4 * abs(ey - ebr_y)), s[0], ey, s[2])
                    for ey in ebr_rows for s in ebr_sites[ey] if s[2] not in used]
            free.sort()
            chosen = free[:len(ebrs)]
            if len(chosen) < len(ebrs):
                raise RuntimeError("floorplan: no room for the block RAMs of engine %d" % ids[k - 1])
            overflow += sum(1 for c in chosen if c[2] != ebr_y)
            chosen.sort(key=lambda c: (c[2] != ebr_y, c[1]))
            for (name, ci), site in zip(ebrs, chosen):
                bind(ci, site[3])
                placed_ebr += 1

    # The ring and tables of each receive link and tagger go to the free
    # sites nearest the link's pins, and each merger's frame buffer to those
    # nearest its transmit pins.
    def io_location(port):
        ci = io_cells.get(port)
        if ci is None:
            raise RuntimeError("floorplan: no I/O cell %s" % port)
        bel = cell_site(ci)
        if bel is None:
            raise RuntimeError("floorplan: I/O cell %s has no site" % port)
        l = ctx.getBelLocation(bel)
        return l.x, l.y

    # the packer names each pad cell after its port with "$tr_io" added
    io_cells = {name[:-len("$tr_io")]: ci for name, ci in all_cells
                if str(ci.type) == "TRELLIS_IO" and name.endswith("$tr_io")}
    groups = []
    links = sorted({int(m.group(1)) for name, ci in all_cells if ci.type == "DP16KD"
                    for m in [re.search(r"g_link\[(\d+)\]", name)] if m})
    for k in links:
        pins = ["rx_clk[%d]" % k] + ["rx_data[%d]" % (3 * k + i) for i in range(3)]
        groups.append((pins, re.compile(r"g_(link|tagger)\[%d\]" % k)))
    # The spy's capture buffer is read in the hram domain, so it goes by the
    # HyperRAM pins. Left to the placer it went into the EBR rows of engines
    # 10 and 11 and took the spy and the HyperRAM controller with it, into the
    # most congested part of the die (runs/pnr_full.md, sixth round).
    if any(ci.type == "DP16KD" and SPY_BUFFER.search(name) for name, ci in all_cells):
        groups.append((["hram_dq[%d]" % i for i in range(8)] + ["hram_rwds"], SPY_BUFFER))
    placed_io = 0
    for pins, pattern in groups:
        where = [io_location(p) for p in pins]
        ax = sum(w[0] for w in where) / len(where)
        ay = sum(w[1] for w in where) / len(where)
        cells = sorted((name, ci) for name, ci in all_cells
                       if ci.type == "DP16KD" and ci.bel is None and pattern.search(name))
        free = sorted((abs(s[0] - ax) + abs(ey - ay), s[0], ey, s[2])
                      for ey in ebr_rows for s in ebr_sites[ey] if s[2] not in used)
        if len(free) < len(cells):
            raise RuntimeError("floorplan: no room for the block RAMs of %s" % pattern.pattern)
        for (name, ci), site in zip(cells, free):
            bind(ci, site[3])
            placed_io += 1
    placed_io += bind_frame_buffers(all_cells, ebr_sites, used)
    toggle = bind_toggle(all_cells)
    domains = bind_domains(all_cells)

    print("floorplan: %d engines over DSP rows %s (%s), %d multipliers and %d block RAMs bound, "
          "%d block RAMs outside their engine's row, %d block RAMs of links, taggers, mergers "
          "and the spy bound by their pins, %s, %s"
          % (n, dsp_rows, "/".join(str(c) for c in counts), placed_mult, placed_ebr, overflow, placed_io,
             toggle, domains))


if os.environ.get("L1TT_FLOORPLAN_OFF", "0") == "1":
    print("floorplan: off")
else:
    main()
