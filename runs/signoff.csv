name,figure,value
irc_combiner,bench_slot_cycles,44824
irc_combiner,cell_area_um2,578540
irc_combiner,core_area_um2,4.15641e+06
irc_combiner,die_area_um2,4.26659e+06
irc_combiner,excepted_endpoints,12
irc_combiner,exceptions,8
irc_combiner,hold_slack_ns,0.05888
irc_combiner,max_delays_ns,5
irc_combiner,period_ns,12.5
irc_combiner,power_mw,113.435
irc_combiner,setup_slack_ns,0.132601
irc_combiner,synth_cells,44741
irc_combiner,timed_endpoints,30410
irc_combiner,wire_length_um,3.88874e+06
