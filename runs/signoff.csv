name,figure,value
driggs_tsc,bench_cycles,33820
driggs_tsc,bench_lane_samples_per_cycle,1
driggs_tsc,bench_latency_cycles,15
driggs_tsc,cell_area_um2,244106
driggs_tsc,core_area_um2,7.38936e+06
driggs_tsc,die_area_um2,7.63303e+06
driggs_tsc,excepted_endpoints,3554
driggs_tsc,exceptions,16
driggs_tsc,hold_slack_ns,0.075068
driggs_tsc,max_delays_ns,7.5
driggs_tsc,period_ns,7.5
driggs_tsc,power_mw,181.327
driggs_tsc,setup_slack_ns,0.746449
driggs_tsc,synth_cells,5696
driggs_tsc,timed_endpoints,11879
driggs_tsc,wire_length_um,2.47291e+06
lane_pair,bench_cycles,33820
lane_pair,bench_lane_samples_per_cycle,1
lane_pair,bench_latency_cycles,15
lane_pair,cell_area_um2,669216
lane_pair,core_area_um2,1.27944e+06
lane_pair,die_area_um2,1.29938e+06
lane_pair,excepted_endpoints,0
lane_pair,exceptions,4
lane_pair,hold_slack_ns,0.050129
lane_pair,period_ns,7.5
lane_pair,power_mw,40.0307
lane_pair,setup_slack_ns,0.399721
lane_pair,synth_cells,47350
lane_pair,timed_endpoints,19878
lane_pair,wire_length_um,1.9659e+06
