name,figure,value
irc_tile,bench_group_cycles,13454
irc_tile,bench_mac_cells,1
irc_tile,cell_area_um2,7691.34
irc_tile,core_area_um2,13468
irc_tile,die_area_um2,13974.6
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.008509
irc_tile,period_ns,0.941
irc_tile,power_mw,7.96148
irc_tile,setup_slack_ns,0.042252
irc_tile,synth_cells,35657
irc_tile,timed_endpoints,48448
irc_tile,wire_length_um,370936
