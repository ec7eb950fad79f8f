# tx out of context in its pin harness: the reference at 53.3 MHz, so that nextpnr derives 160 MHz for tx, a third over 120 MHz
create_clock -period 18.75 [get_nets ref_clk]
# the core clock on its port, a third over 80 MHz
create_clock -period 9.375 [get_ports core_clk]
