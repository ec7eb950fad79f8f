# rx_link out of context in its pin harness, core clock at 106 MHz and forwarded clock at 320 MHz, a third over 80 and 240 MHz
create_clock -period 9.434 [get_nets clk]
create_clock -period 3.125 [get_nets rx_clk]
