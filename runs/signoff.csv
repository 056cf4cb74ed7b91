name,figure,value
irc_combiner,bench_slot_cycles,44824
irc_combiner,cell_area_um2,583526
irc_combiner,core_area_um2,4.25462e+06
irc_combiner,die_area_um2,4.3713e+06
irc_combiner,excepted_endpoints,14
irc_combiner,exceptions,8
irc_combiner,hold_slack_ns,0.059238
irc_combiner,max_delays_ns,5
irc_combiner,period_ns,12.5
irc_combiner,power_mw,114.782
irc_combiner,setup_slack_ns,0.155746
irc_combiner,synth_cells,42993
irc_combiner,timed_endpoints,30170
irc_combiner,wire_length_um,3.3786e+06
