name,figure,value
shadow_sampler,bench_fragments_per_lane_cycle,0.922
shadow_sampler,bench_latency_cycles,14
shadow_sampler,bench_peak_fragments_per_lane_cycle,1
shadow_sampler,cell_area_um2,8189.29
shadow_sampler,core_area_um2,26300.9
shadow_sampler,die_area_um2,27733.4
shadow_sampler,excepted_endpoints,3288
shadow_sampler,exceptions,18
shadow_sampler,hold_slack_ns,0.004457
shadow_sampler,max_delays_ns,1
shadow_sampler,period_ns,1
shadow_sampler,power_mw,67.507
shadow_sampler,setup_slack_ns,0.049379
shadow_sampler,synth_cells,43138
shadow_sampler,timed_endpoints,43592
shadow_sampler,wire_length_um,384268
shadow_sampler_1200,bench_fragments_per_lane_cycle,0.922
shadow_sampler_1200,bench_latency_cycles,14
shadow_sampler_1200,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_1200,cell_area_um2,8516.19
shadow_sampler_1200,core_area_um2,26300.9
shadow_sampler_1200,die_area_um2,27733.4
shadow_sampler_1200,excepted_endpoints,3304
shadow_sampler_1200,exceptions,19
shadow_sampler_1200,hold_slack_ns,0.003572
shadow_sampler_1200,max_delays_ns,6.833
shadow_sampler_1200,period_ns,0.833
shadow_sampler_1200,power_mw,81.0831
shadow_sampler_1200,setup_slack_ns,0.022238
shadow_sampler_1200,synth_cells,45004
shadow_sampler_1200,timed_endpoints,43736
shadow_sampler_1200,wire_length_um,391792
shadow_sampler_compact,bench_fragments_per_lane_cycle,0.922
shadow_sampler_compact,bench_latency_cycles,14
shadow_sampler_compact,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_compact,cell_area_um2,8224.11
shadow_sampler_compact,core_area_um2,20828.3
shadow_sampler_compact,die_area_um2,22105.3
shadow_sampler_compact,excepted_endpoints,3304
shadow_sampler_compact,exceptions,19
shadow_sampler_compact,hold_slack_ns,0.002498
shadow_sampler_compact,max_delays_ns,6
shadow_sampler_compact,period_ns,1
shadow_sampler_compact,power_mw,67.544
shadow_sampler_compact,setup_slack_ns,0.028206
shadow_sampler_compact,synth_cells,43959
shadow_sampler_compact,timed_endpoints,43736
shadow_sampler_compact,wire_length_um,379782
shadow_sampler_compact_eco,bench_fragments_per_lane_cycle,0.922
shadow_sampler_compact_eco,bench_latency_cycles,14
shadow_sampler_compact_eco,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_compact_eco,cell_area_um2,8224.11
shadow_sampler_compact_eco,core_area_um2,20828.3
shadow_sampler_compact_eco,die_area_um2,22105.3
shadow_sampler_compact_eco,excepted_endpoints,3306
shadow_sampler_compact_eco,exceptions,21
shadow_sampler_compact_eco,hold_slack_ns,0.002498
shadow_sampler_compact_eco,max_delays_ns,6
shadow_sampler_compact_eco,period_ns,1
shadow_sampler_compact_eco,power_mw,67.551
shadow_sampler_compact_eco,setup_slack_ns,0.02837
shadow_sampler_compact_eco,synth_cells,43652
shadow_sampler_compact_eco,timed_endpoints,43748
shadow_sampler_compact_eco,wire_length_um,380643
shadow_sampler_eco,bench_fragments_per_lane_cycle,0.922
shadow_sampler_eco,bench_latency_cycles,14
shadow_sampler_eco,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_eco,cell_area_um2,8214.07
shadow_sampler_eco,core_area_um2,26300.9
shadow_sampler_eco,die_area_um2,27733.4
shadow_sampler_eco,excepted_endpoints,3304
shadow_sampler_eco,exceptions,18
shadow_sampler_eco,hold_slack_ns,0.003774
shadow_sampler_eco,max_delays_ns,1
shadow_sampler_eco,period_ns,1
shadow_sampler_eco,power_mw,67.602
shadow_sampler_eco,setup_slack_ns,0.013197
shadow_sampler_eco,synth_cells,43645
shadow_sampler_eco,timed_endpoints,43736
shadow_sampler_eco,wire_length_um,388361
shadow_sampler_low_power,bench_fragments_per_lane_cycle,0.922
shadow_sampler_low_power,bench_latency_cycles,14
shadow_sampler_low_power,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_low_power,cell_area_um2,8023.29
shadow_sampler_low_power,core_area_um2,26300.9
shadow_sampler_low_power,die_area_um2,27733.4
shadow_sampler_low_power,excepted_endpoints,3304
shadow_sampler_low_power,exceptions,19
shadow_sampler_low_power,hold_slack_ns,0.000765
shadow_sampler_low_power,max_delays_ns,6
shadow_sampler_low_power,period_ns,1
shadow_sampler_low_power,power_mw,45.0045
shadow_sampler_low_power,setup_slack_ns,0.036121
shadow_sampler_low_power,synth_cells,43987
shadow_sampler_low_power,timed_endpoints,43776
shadow_sampler_low_power,wire_length_um,374264
shadow_sampler_split_sram,bench_fragments_per_lane_cycle,0.922
shadow_sampler_split_sram,bench_latency_cycles,14
shadow_sampler_split_sram,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_split_sram,cell_area_um2,8002.54
shadow_sampler_split_sram,core_area_um2,26300.9
shadow_sampler_split_sram,die_area_um2,27733.4
shadow_sampler_split_sram,excepted_endpoints,3304
shadow_sampler_split_sram,exceptions,19
shadow_sampler_split_sram,hold_slack_ns,0.003048
shadow_sampler_split_sram,max_delays_ns,6
shadow_sampler_split_sram,period_ns,1
shadow_sampler_split_sram,power_mw,49.6835
shadow_sampler_split_sram,setup_slack_ns,0.04206
shadow_sampler_split_sram,synth_cells,43891
shadow_sampler_split_sram,timed_endpoints,43936
shadow_sampler_split_sram,wire_length_um,398786
shadow_sampler_three_lane,bench_fragments_per_lane_cycle,0.862
shadow_sampler_three_lane,bench_latency_cycles,14
shadow_sampler_three_lane,bench_peak_fragments_per_lane_cycle,1
shadow_sampler_three_lane,cell_area_um2,10771.1
shadow_sampler_three_lane,core_area_um2,31199
shadow_sampler_three_lane,die_area_um2,32757.6
shadow_sampler_three_lane,excepted_endpoints,3304
shadow_sampler_three_lane,exceptions,19
shadow_sampler_three_lane,hold_slack_ns,0.003292
shadow_sampler_three_lane,max_delays_ns,6
shadow_sampler_three_lane,period_ns,1
shadow_sampler_three_lane,power_mw,54.4226
shadow_sampler_three_lane,setup_slack_ns,0.032404
shadow_sampler_three_lane,synth_cells,59116
shadow_sampler_three_lane,timed_endpoints,55546
shadow_sampler_three_lane,wire_length_um,508902
