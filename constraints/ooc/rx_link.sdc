# rx_link out of context in its pin harness, core clock and forwarded clock
create_clock -period 12.5 [get_nets clk]
create_clock -period 4.167 [get_nets rx_clk]
