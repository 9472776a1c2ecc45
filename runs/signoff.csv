name,figure,value
szd_top,bench_cycles,1.032e+06
szd_top,bench_detect_latency,27928
szd_top,cell_area_um2,364201
szd_top,core_area_um2,6.77818e+06
szd_top,die_area_um2,6.82391e+06
szd_top,excepted_endpoints,0
szd_top,exceptions,2
szd_top,hold_slack_ns,0.087723
szd_top,period_ns,8
szd_top,power_mw,12.7008
szd_top,setup_slack_ns,0.306382
szd_top,synth_cells,22257
szd_top,timed_endpoints,10176
szd_top,wire_length_um,1.44535e+06
