name,figure,value
irc_tile,bench_group_cycles,3296
irc_tile,bench_mac_cells,1
irc_tile,cell_area_um2,11404.9
irc_tile,core_area_um2,19902
irc_tile,die_area_um2,20516.8
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.002972
irc_tile,period_ns,0.941
irc_tile,power_mw,15.0917
irc_tile,setup_slack_ns,0.00921
irc_tile,synth_cells,55283
irc_tile,timed_endpoints,71494
irc_tile,wire_length_um,580497
irc_top,bench_group_cycles,3296
irc_top,bench_mac_cells,1
irc_top,cell_area_um2,6271.56
irc_top,core_area_um2,260301
irc_top,die_area_um2,262571
irc_top,excepted_endpoints,498
irc_top,exceptions,14
irc_top,group_interval,3296
irc_top,hold_slack_ns,0.003671
irc_top,max_delays_ns,32.822
irc_top,period_ns,0.941
irc_top,power_mw,176.691
irc_top,setup_slack_ns,0.015108
irc_top,synth_cells,25766
irc_top,timed_endpoints,42914
irc_top,wire_length_um,1.12582e+06
