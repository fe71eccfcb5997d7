name,figure,value
mvr_tile,cell_area_um2,3646.88
mvr_tile,core_area_um2,5859.99
mvr_tile,die_area_um2,6197.78
mvr_tile,excepted_endpoints,0
mvr_tile,exceptions,4
mvr_tile,hold_slack_ns,0.005063
mvr_tile,period_ns,1
mvr_tile,power_mw,6.30538
mvr_tile,setup_slack_ns,0.011322
mvr_tile,synth_cells,23324
mvr_tile,timed_endpoints,15290
mvr_tile,wire_length_um,138118
