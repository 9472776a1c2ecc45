name,figure,value
szd_band,bench_cycles,955705
szd_band,bench_sweep_cycles,27886
szd_band,cell_area_um2,495246
szd_band,core_area_um2,1.31682e+06
szd_band,die_area_um2,1.33768e+06
szd_band,excepted_endpoints,0
szd_band,exceptions,2
szd_band,hold_slack_ns,0.144043
szd_band,period_ns,8
szd_band,power_mw,61.6607
szd_band,setup_slack_ns,0.465806
szd_band,synth_cells,24234
szd_band,timed_endpoints,17562
szd_band,wire_length_um,1.98586e+06
szd_top,bench_cycles,1.032e+06
szd_top,bench_detect_latency,27928
szd_top,cell_area_um2,373580
szd_top,core_area_um2,6.74458e+06
szd_top,die_area_um2,6.7902e+06
szd_top,excepted_endpoints,0
szd_top,exceptions,2
szd_top,hold_slack_ns,0.13831
szd_top,period_ns,8
szd_top,power_mw,260.025
szd_top,setup_slack_ns,0.485925
szd_top,synth_cells,22228
szd_top,timed_endpoints,10176
szd_top,wire_length_um,1.54973e+06
