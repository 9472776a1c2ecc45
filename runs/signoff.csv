name,figure,value
szd_band,bench_cycles,955705
szd_band,bench_sweep_cycles,27886
szd_band,cell_area_um2,498359
szd_band,core_area_um2,1.31682e+06
szd_band,die_area_um2,1.33768e+06
szd_band,excepted_endpoints,0
szd_band,exceptions,2
szd_band,hold_slack_ns,0.136359
szd_band,period_ns,8
szd_band,power_mw,50.8121
szd_band,setup_slack_ns,0.434775
szd_band,synth_cells,24142
szd_band,timed_endpoints,17606
szd_band,wire_length_um,1.96956e+06
szd_band_150,bench_cycles,955784
szd_band_150,bench_sweep_cycles,27886
szd_band_150,cell_area_um2,515836
szd_band_150,core_area_um2,1.31682e+06
szd_band_150,die_area_um2,1.33768e+06
szd_band_150,excepted_endpoints,128
szd_band_150,exceptions,4
szd_band_150,hold_slack_ns,0.134026
szd_band_150,multicycles,3
szd_band_150,period_ns,6.666
szd_band_150,power_mw,61.0538
szd_band_150,setup_slack_ns,0.368066
szd_band_150,synth_cells,24675
szd_band_150,timed_endpoints,18336
szd_band_150,wire_length_um,1.93734e+06
szd_top,bench_cycles,1.032e+06
szd_top,bench_detect_latency,27928
szd_top,cell_area_um2,366971
szd_top,core_area_um2,6.74458e+06
szd_top,die_area_um2,6.7902e+06
szd_top,excepted_endpoints,0
szd_top,exceptions,2
szd_top,hold_slack_ns,0.136015
szd_top,period_ns,8
szd_top,power_mw,212.203
szd_top,setup_slack_ns,0.477491
szd_top,synth_cells,20694
szd_top,timed_endpoints,10238
szd_top,wire_length_um,1.35561e+06
szd_top_150,bench_cycles,1.03216e+06
szd_top_150,bench_detect_latency,27936
szd_top_150,cell_area_um2,383831
szd_top_150,core_area_um2,6.74458e+06
szd_top_150,die_area_um2,6.7902e+06
szd_top_150,excepted_endpoints,256
szd_top_150,exceptions,4
szd_top_150,hold_slack_ns,0.140446
szd_top_150,multicycles,3
szd_top_150,period_ns,6.666
szd_top_150,power_mw,252.886
szd_top_150,setup_slack_ns,0.14233
szd_top_150,synth_cells,20923
szd_top_150,timed_endpoints,10250
szd_top_150,wire_length_um,1.40216e+06
szd_top_2x2,aspect_height_width,1.27142
szd_top_2x2,aspect_width_height,0.786524
szd_top_2x2,bench_cycles,1.032e+06
szd_top_2x2,bench_detect_latency,27928
szd_top_2x2,cell_area_um2,371714
szd_top_2x2,core_area_um2,6.86729e+06
szd_top_2x2,die_area_um2,6.90761e+06
szd_top_2x2,excepted_endpoints,0
szd_top_2x2,exceptions,2
szd_top_2x2,hold_slack_ns,0.128054
szd_top_2x2,period_ns,8
szd_top_2x2,power_mw,212.37
szd_top_2x2,setup_slack_ns,0.308909
szd_top_2x2,synth_cells,20936
szd_top_2x2,timed_endpoints,10370
szd_top_2x2,wire_length_um,1.53211e+06
szd_top_2x2_offset,aspect_height_width,1.27142
szd_top_2x2_offset,aspect_width_height,0.786524
szd_top_2x2_offset,bench_cycles,1.032e+06
szd_top_2x2_offset,bench_detect_latency,27928
szd_top_2x2_offset,cell_area_um2,371714
szd_top_2x2_offset,core_area_um2,6.86729e+06
szd_top_2x2_offset,die_area_um2,6.90761e+06
szd_top_2x2_offset,excepted_endpoints,0
szd_top_2x2_offset,exceptions,2
szd_top_2x2_offset,hold_slack_ns,0.128054
szd_top_2x2_offset,period_ns,8
szd_top_2x2_offset,power_mw,212.371
szd_top_2x2_offset,setup_slack_ns,0.308897
szd_top_2x2_offset,synth_cells,21054
szd_top_2x2_offset,timed_endpoints,10376
szd_top_2x2_offset,wire_length_um,1.53728e+06
szd_top_onset,bench_cycles,1.032e+06
szd_top_onset,bench_detect_latency,27928
szd_top_onset,cell_area_um2,368976
szd_top_onset,core_area_um2,6.74458e+06
szd_top_onset,die_area_um2,6.7902e+06
szd_top_onset,excepted_endpoints,0
szd_top_onset,exceptions,2
szd_top_onset,hold_slack_ns,0.137105
szd_top_onset,period_ns,8
szd_top_onset,power_mw,212.308
szd_top_onset,setup_slack_ns,0.411757
szd_top_onset,synth_cells,20936
szd_top_onset,timed_endpoints,10302
szd_top_onset,wire_length_um,1.36977e+06
