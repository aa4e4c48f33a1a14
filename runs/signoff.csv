name,figure,value
csc_lane,bench_latency_cycles,17
csc_lane,bench_line_cycles,256
csc_lane,bench_mbist_cycles,5203
csc_lane,bench_workload_end_ns,24121
csc_lane,bench_workload_start_ns,15077
csc_lane,cell_area_um2,353500
csc_lane,core_area_um2,900864
csc_lane,die_area_um2,910393
csc_lane,excepted_endpoints,0
csc_lane,exceptions,3
csc_lane,hold_slack_ns,0.045556
csc_lane,period_ns,8.695
csc_lane,power_mw,42.1736
csc_lane,setup_slack_ns,1.09688
csc_lane,synth_cells,18948
csc_lane,timed_endpoints,20468
csc_lane,wire_length_um,913688
csc_lane_eco,bench_latency_cycles,17
csc_lane_eco,bench_line_cycles,256
csc_lane_eco,bench_mbist_cycles,5203
csc_lane_eco,bench_workload_end_ns,24121
csc_lane_eco,bench_workload_start_ns,15077
csc_lane_eco,cell_area_um2,352347
csc_lane_eco,core_area_um2,900864
csc_lane_eco,die_area_um2,910393
csc_lane_eco,excepted_endpoints,0
csc_lane_eco,exceptions,3
csc_lane_eco,hold_slack_ns,0.063543
csc_lane_eco,period_ns,8.695
csc_lane_eco,power_mw,15.4372
csc_lane_eco,setup_slack_ns,0.71888
csc_lane_eco,synth_cells,18811
csc_lane_eco,timed_endpoints,20652
csc_lane_eco,wire_length_um,902516
csc_lane_g125,bench_latency_cycles,17
csc_lane_g125,bench_line_cycles,256
csc_lane_g125,bench_mbist_cycles,5235
csc_lane_g125,bench_workload_end_ns,22985
csc_lane_g125,bench_workload_start_ns,14664
csc_lane_g125,cell_area_um2,353500
csc_lane_g125,core_area_um2,900864
csc_lane_g125,die_area_um2,910393
csc_lane_g125,excepted_endpoints,0
csc_lane_g125,exceptions,3
csc_lane_g125,hold_slack_ns,0.045556
csc_lane_g125,period_ns,8
csc_lane_g125,power_mw,45.8379
csc_lane_g125,setup_slack_ns,0.401881
csc_lane_g125,synth_cells,18948
csc_lane_g125,timed_endpoints,20468
csc_lane_g125,wire_length_um,913688
csc_top,bench_latency_cycles,17
csc_top,bench_line_cycles,256
csc_top,bench_mbist_cycles,5203
csc_top,bench_workload_end_ns,24121
csc_top,bench_workload_start_ns,15077
csc_top,cell_area_um2,238345
csc_top,core_area_um2,7.19301e+06
csc_top,die_area_um2,7.22879e+06
csc_top,excepted_endpoints,1341
csc_top,exceptions,17
csc_top,hold_slack_ns,0.087911
csc_top,max_delays_ns,138.695
csc_top,period_ns,8.695
csc_top,power_mw,187.053
csc_top,setup_slack_ns,0.513194
csc_top,synth_cells,6896
csc_top,timed_endpoints,20684
csc_top,wire_length_um,1.31672e+06
csc_top_eco,bench_latency_cycles,17
csc_top_eco,bench_line_cycles,256
csc_top_eco,bench_mbist_cycles,5203
csc_top_eco,bench_workload_end_ns,24121
csc_top_eco,bench_workload_start_ns,15077
csc_top_eco,cell_area_um2,232238
csc_top_eco,core_area_um2,7.19301e+06
csc_top_eco,die_area_um2,7.22879e+06
csc_top_eco,excepted_endpoints,1195
csc_top_eco,exceptions,17
csc_top_eco,hold_slack_ns,0.067941
csc_top_eco,max_delays_ns,138.695
csc_top_eco,period_ns,8.695
csc_top_eco,power_mw,81.553
csc_top_eco,setup_slack_ns,0.576877
csc_top_eco,synth_cells,6758
csc_top_eco,timed_endpoints,19988
csc_top_eco,wire_length_um,1.25873e+06
csc_top_g125,bench_latency_cycles,17
csc_top_g125,bench_line_cycles,256
csc_top_g125,bench_mbist_cycles,5235
csc_top_g125,bench_workload_end_ns,22985
csc_top_g125,bench_workload_start_ns,14664
csc_top_g125,cell_area_um2,238345
csc_top_g125,core_area_um2,7.19301e+06
csc_top_g125,die_area_um2,7.22879e+06
csc_top_g125,excepted_endpoints,1341
csc_top_g125,exceptions,17
csc_top_g125,hold_slack_ns,0.087911
csc_top_g125,max_delays_ns,138
csc_top_g125,period_ns,8
csc_top_g125,power_mw,203.153
csc_top_g125,setup_slack_ns,0.165694
csc_top_g125,synth_cells,6896
csc_top_g125,timed_endpoints,20684
csc_top_g125,wire_length_um,1.31672e+06
