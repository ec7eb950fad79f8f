# nextpnr pre-place script: fixed sites for the receive reset synchronizers
#
# Tile coordinates of the LFE5U-85F run from x 0 to 126 and y 0 (top) to 95,
# with logic tiles from x 2 to 124. Region constraints stalled both the static
# and the HeAP legaliser at this fill, so only these few flops are placed by
# hand. Without them the placer put the synchronizers of links 0 to 2 at the
# right edge, 7 to 8 ns of routing away from the IOLOGIC and capture flops they
# reset at 240 MHz.

# one tile per link, beside the middle of its pad rows (pin plan)
sync_tiles = {
    0: (2, 32),
    1: (3, 32),
    2: (2, 51),
    3: (124, 32),
    4: (123, 32),
    5: (124, 60),
}
sites = ["SLICEA.FF0", "SLICEA.FF1", "SLICEB.FF0", "SLICEB.FF1", "SLICEC.FF0", "SLICEC.FF1"]

flop_names = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flop_names.append(name)

for link, (x, y) in sync_tiles.items():
    prefix = "u_resets.g_rx[%d].u_rx." % link
    flops = sorted(name for name in flop_names if name.startswith(prefix))
    if not flops or len(flops) > len(sites):
        raise RuntimeError("floorplan: link %d has %d synchronizer flops" % (link, len(flops)))
    for name, site in zip(flops, sites):
        ctx.cells[name].setAttr("BEL", "X%d/Y%d/%s" % (x, y, site))
    print("floorplan: link %d synchronizer, %d flops at X%d/Y%d" % (link, len(flops), x, y))
