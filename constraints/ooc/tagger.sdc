# tagger out of context, core clock
create_clock -period 12.5 -name clk [get_ports clk]
