name,figure,value
mvr_tile,cell_area_um2,3618.25
mvr_tile,core_area_um2,5823.37
mvr_tile,die_area_um2,6159.99
mvr_tile,excepted_endpoints,0
mvr_tile,exceptions,4
mvr_tile,hold_slack_ns,0.003595
mvr_tile,period_ns,1
mvr_tile,power_mw,6.16267
mvr_tile,setup_slack_ns,0.010546
mvr_tile,synth_cells,23227
mvr_tile,timed_endpoints,15290
mvr_tile,wire_length_um,136618
mvr_top,bench_meshlet_interval_cycles,32
mvr_top,cell_area_um2,14503.5
mvr_top,core_area_um2,244373
mvr_top,die_area_um2,245442
mvr_top,excepted_endpoints,2687
mvr_top,exceptions,15
mvr_top,hold_slack_ns,0.003433
mvr_top,max_delays_ns,23.2333
mvr_top,period_ns,1
mvr_top,power_mw,190.463
mvr_top,setup_slack_ns,0.018168
mvr_top,synth_cells,50635
mvr_top,timed_endpoints,79486
mvr_top,wire_length_um,1.74306e+06
