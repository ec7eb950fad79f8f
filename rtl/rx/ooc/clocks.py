# nextpnr pre-pack script: the core and the rx capture clock, each with its own target
ctx.addClock("clk", 106)

# The receive link sits by its bank, as in the floorplan. Without a region the
# placer pulls the capture flops and the FIFO towards the middle of the die,
# far from the pins.
if "rx_clk" in ctx.nets:
    ctx.addClock("rx_clk", 320)
    ctx.createRectangularRegion("link0", 1, 12, 30, 52)
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO":
            ctx.constrainCellToRegion(name, "link0")
