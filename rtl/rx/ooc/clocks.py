# nextpnr pre-pack script: the core and the rx capture clock, each with its own target
ctx.addClock("clk", 106)
if "rx_clk" in ctx.nets:
    ctx.addClock("rx_clk", 320)
