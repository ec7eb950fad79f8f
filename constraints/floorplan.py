# nextpnr pre-place script: fixed sites for the receive reset synchronizers
#
# Tile coordinates of the LFE5U-85F run from x 0 to 126 and y 0 (top) to 95,
# with logic tiles from x 2 to 124. Region constraints stalled both the static
# and the HeAP legaliser at this fill, so only these few flops are placed by
# hand. Without them the placer put the synchronizers of links 0 to 2 at the
# right edge, 7 to 8 ns of routing away from the IOLOGIC and capture flops they
# reset at 240 MHz.

# three tiles per link, beside the middle of its pad rows (pin plan)
sync_tiles = {
    0: (2, 30),
    1: (3, 30),
    2: (2, 50),
    3: (124, 30),
    4: (123, 30),
    5: (124, 60),
}
# Only the D slices of three tiles in a column are used. With flops pinned in
# the A to C slices, the annealer moved a LUT RAM cluster onto them and
# stopped on "Assertion failure: slot == nullptr" (arch.h:585).
sites = [(0, "SLICED.FF0"), (0, "SLICED.FF1"), (1, "SLICED.FF0"),
         (1, "SLICED.FF1"), (2, "SLICED.FF0"), (2, "SLICED.FF1")]

flop_names = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flop_names.append(name)

for link, (x, y) in sync_tiles.items():
    prefix = "u_resets.g_rx[%d].u_rx." % link
    flops = sorted(name for name in flop_names if name.startswith(prefix))
    if not flops or len(flops) > len(sites):
        raise RuntimeError("floorplan: link %d has %d synchronizer flops" % (link, len(flops)))
    for name, (row, site) in zip(flops, sites):
        ctx.cells[name].setAttr("BEL", "X%d/Y%d/%s" % (x, y + row, site))
    print("floorplan: link %d synchronizer, %d flops at X%d/Y%d" % (link, len(flops), x, y))

# The divider-phase square is launched on the falling core edge and sampled
# by the tx clock 2.08 ns later, so its flop and the sampling flop sit in
# neighbouring tiles beside the transmit pins.
phase_tile = (118, 84)
samplers = [name for name in flop_names if name.startswith("u_core.u_tx.u_phase.phase_sample")]
if len(samplers) != 1:
    raise RuntimeError("floorplan: expected one phase sampler flop, found %d" % len(samplers))
sampler = ctx.cells[samplers[0]]
square = None
for port_name, port in sampler.ports:
    if port_name in ("DI", "M") and port.net is not None and port.net.driver.cell is not None:
        if port.net.driver.cell.type == "TRELLIS_FF":
            square = port.net.driver.cell
if square is None:
    raise RuntimeError("floorplan: the phase sampler is not driven by a flop")
square.setAttr("BEL", "X%d/Y%d/SLICED.FF0" % phase_tile)
sampler.setAttr("BEL", "X%d/Y%d/SLICED.FF0" % (phase_tile[0], phase_tile[1] + 1))
print("floorplan: phase square %s and sampler at X%d/Y%d" % (square.name, phase_tile[0], phase_tile[1]))
