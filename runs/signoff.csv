name,figure,value
driggs_tsc,bench_cycles,33820
driggs_tsc,bench_lane_samples_per_cycle,1
driggs_tsc,bench_latency_cycles,15
driggs_tsc,cell_area_um2,210757
driggs_tsc,core_area_um2,7.38936e+06
driggs_tsc,die_area_um2,7.63303e+06
driggs_tsc,excepted_endpoints,3562
driggs_tsc,exceptions,16
driggs_tsc,hold_slack_ns,0.02389
driggs_tsc,max_delays_ns,7.5
driggs_tsc,period_ns,7.5
driggs_tsc,power_mw,175.204
driggs_tsc,setup_slack_ns,0.183058
driggs_tsc,synth_cells,5814
driggs_tsc,timed_endpoints,12267
driggs_tsc,wire_length_um,2.34521e+06
driggs_tsc_b,bench_cycles,33820
driggs_tsc_b,bench_lane_samples_per_cycle,1
driggs_tsc_b,bench_latency_cycles,15
driggs_tsc_b,cell_area_um2,267074
driggs_tsc_b,core_area_um2,7.38936e+06
driggs_tsc_b,die_area_um2,7.63303e+06
driggs_tsc_b,excepted_endpoints,3570
driggs_tsc_b,exceptions,20
driggs_tsc_b,hold_slack_ns,0.002767
driggs_tsc_b,max_delays_ns,7.5
driggs_tsc_b,period_ns,7.5
driggs_tsc_b,power_mw,185.29
driggs_tsc_b,setup_slack_ns,0.073953
driggs_tsc_b,synth_cells,5790
driggs_tsc_b,timed_endpoints,12277
driggs_tsc_b,wire_length_um,3.36178e+06
driggs_tsc_eco,bench_cycles,33820
driggs_tsc_eco,bench_lane_samples_per_cycle,1
driggs_tsc_eco,bench_latency_cycles,15
driggs_tsc_eco,cell_area_um2,220691
driggs_tsc_eco,core_area_um2,7.38936e+06
driggs_tsc_eco,die_area_um2,7.63303e+06
driggs_tsc_eco,excepted_endpoints,3564
driggs_tsc_eco,exceptions,16
driggs_tsc_eco,hold_slack_ns,0.031868
driggs_tsc_eco,max_delays_ns,7.5
driggs_tsc_eco,moved_beyond_resized,-1901
driggs_tsc_eco,period_ns,7.5
driggs_tsc_eco,power_mw,179.529
driggs_tsc_eco,setup_slack_ns,0.088154
driggs_tsc_eco,synth_cells,5819
driggs_tsc_eco,timed_endpoints,12272
driggs_tsc_eco,wire_length_um,2.38692e+06
lane_pair,bench_cycles,33820
lane_pair,bench_lane_samples_per_cycle,1
lane_pair,bench_latency_cycles,15
lane_pair,cell_area_um2,654579
lane_pair,core_area_um2,1.27944e+06
lane_pair,die_area_um2,1.29938e+06
lane_pair,excepted_endpoints,0
lane_pair,exceptions,4
lane_pair,hold_slack_ns,0.053776
lane_pair,period_ns,7.5
lane_pair,power_mw,39.1523
lane_pair,setup_slack_ns,0.306564
lane_pair,synth_cells,47461
lane_pair,timed_endpoints,19878
lane_pair,wire_length_um,1.90028e+06
lane_pair_eco,bench_cycles,33820
lane_pair_eco,bench_lane_samples_per_cycle,1
lane_pair_eco,bench_latency_cycles,15
lane_pair_eco,cell_area_um2,661548
lane_pair_eco,core_area_um2,1.27944e+06
lane_pair_eco,die_area_um2,1.29938e+06
lane_pair_eco,excepted_endpoints,0
lane_pair_eco,exceptions,4
lane_pair_eco,hold_slack_ns,0.031753
lane_pair_eco,moved_beyond_resized,-4399
lane_pair_eco,period_ns,7.5
lane_pair_eco,power_mw,39.8781
lane_pair_eco,setup_slack_ns,0.040313
lane_pair_eco,synth_cells,47461
lane_pair_eco,timed_endpoints,19878
lane_pair_eco,wire_length_um,1.91889e+06
