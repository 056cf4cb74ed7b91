source constraints/irc_combiner.sdc

# fault: a clock path slew limit that no tree meets
set_max_transition 0.05 -clock_path [get_clocks {clk axi_clk}]
