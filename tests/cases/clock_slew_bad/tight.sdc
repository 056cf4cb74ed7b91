source constraints/irc_combiner.sdc

# fault: a design slew limit that the clock tree can't meet
set_max_transition 0.05 [current_design]
