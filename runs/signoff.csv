name,figure,value
irc_tile,bench_group_cycles,3296
irc_tile,bench_mac_cells,1
irc_tile,cell_area_um2,12283.8
irc_tile,core_area_um2,21516.9
irc_tile,die_area_um2,22156
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.009096
irc_tile,period_ns,0.941
irc_tile,power_mw,21.6094
irc_tile,setup_slack_ns,0.032414
irc_tile,synth_cells,61919
irc_tile,timed_endpoints,71342
irc_tile,wire_length_um,618879
irc_top,bench_group_cycles,3296
irc_top,bench_mac_cells,1
irc_top,cell_area_um2,6793.87
irc_top,core_area_um2,279459
irc_top,die_area_um2,281812
irc_top,excepted_endpoints,498
irc_top,exceptions,14
irc_top,group_interval,3296
irc_top,hold_slack_ns,0.010793
irc_top,max_delays_ns,32.822
irc_top,period_ns,0.941
irc_top,power_mw,249.152
irc_top,setup_slack_ns,0.015106
irc_top,synth_cells,25782
irc_top,timed_endpoints,42894
irc_top,wire_length_um,1.17346e+06
