# nextpnr pre-place script: floorplan regions of the full design
#
# Tile coordinates of the LFE5U-85F run from x 0 to 126 and y 0 (top) to 95.
# The left and right pad rows of each link come from the pin plan.

placeable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

regions = [
    # rx capture and FIFO write side, beside the pads of their link
    ("capture0", 1, 15, 6, 47, ["u_core.g_link[0].u_link.capture."]),
    ("capture1", 1, 13, 6, 47, ["u_core.g_link[1].u_link.capture."]),
    ("capture2", 1, 44, 6, 59, ["u_core.g_link[2].u_link.capture."]),
    ("capture3", 120, 15, 125, 47, ["u_core.g_link[3].u_link.capture."]),
    ("capture4", 120, 13, 125, 47, ["u_core.g_link[4].u_link.capture."]),
    ("capture5", 120, 44, 125, 74, ["u_core.g_link[5].u_link.capture."]),

    # tx links and the divider-phase check, beside bank 3
    ("tx", 112, 48, 125, 94, ["u_core.u_tx."]),
]

counts = {}
for name, x0, y0, x1, y1, prefixes in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

# A carry chain is placed as one piece, so every cell of a chain that holds a
# constrained cell takes its region. The packer adds feed-in cells to chains
# under names of its own, which the prefixes do not match.
def chain_neighbours(cell):
    for port_name, port in cell.ports:
        if port_name not in ("FCI", "FCO") or port.net is None:
            continue
        net = port.net
        if net.driver is not None and net.driver.cell is not None:
            yield net.driver.cell
        for user in net.users:
            yield user.cell

region_of = {}
for cell_name, cell in ctx.cells:
    if cell.type not in placeable:
        continue
    for name, x0, y0, x1, y1, prefixes in regions:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            region_of[cell_name] = name
            break

pending = list(region_of)
while pending:
    cell_name = pending.pop()
    for other in chain_neighbours(ctx.cells[cell_name]):
        if other.name not in region_of:
            region_of[other.name] = region_of[cell_name]
            pending.append(other.name)
        elif region_of[other.name] != region_of[cell_name]:
            raise RuntimeError("carry chain of %s spans regions %s and %s"
                               % (cell_name, region_of[cell_name], region_of[other.name]))

for cell_name, name in region_of.items():
    ctx.constrainCellToRegion(cell_name, name)
    counts[name] += 1

for name, count in counts.items():
    print("floorplan: %s %d cells" % (name, count))
    if count == 0:
        raise RuntimeError("floorplan region %s matched no cell" % name)
