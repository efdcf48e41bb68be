name,figure,value
acs,bench_crowded_latency_cycles,323
acs,bench_cycles_per_output,64
acs,bench_idle_end_ns,270357
acs,bench_idle_start_ns,120117
acs,bench_latency_cycles,72
acs,bench_load_end_ns,1.36913e+06
acs,bench_load_start_ns,984996
acs,bench_lock_wait_cycles,38
acs,bench_mbist_cycles,5159
acs,bench_peak_deviation_max,7477
acs,cell_area_um2,591101
acs,core_area_um2,2.83012e+06
acs,die_area_um2,2.87102e+06
acs,excepted_endpoints,3872
acs,exceptions,13
acs,hold_slack_ns,0.049143
acs,max_delays_ns,7.5
acs,period_ns,7.512
acs,power_mw,20.2746
acs,setup_slack_ns,0.859311
acs,synth_cells,29997
acs,timed_endpoints,36389
acs,wire_length_um,3.02946e+06
acs_compact,bench_crowded_latency_cycles,323
acs_compact,bench_cycles_per_output,64
acs_compact,bench_idle_end_ns,270357
acs_compact,bench_idle_start_ns,120117
acs_compact,bench_latency_cycles,72
acs_compact,bench_load_end_ns,1.36913e+06
acs_compact,bench_load_start_ns,984996
acs_compact,bench_lock_wait_cycles,32
acs_compact,bench_mbist_cycles,5194
acs_compact,bench_peak_deviation_max,7691
acs_compact,bench_standby_end_ns,1.40052e+06
acs_compact,bench_standby_start_ns,1.25028e+06
acs_compact,bench_sustained_start_ns,1.23067e+06
acs_compact,cell_area_um2,687463
acs_compact,core_area_um2,2.55645e+06
acs_compact,die_area_um2,2.59533e+06
acs_compact,excepted_endpoints,3868
acs_compact,exceptions,13
acs_compact,hold_slack_ns,0.070951
acs_compact,max_delays_ns,7.5
acs_compact,period_ns,7.512
acs_compact,power_mw,37.5126
acs_compact,setup_slack_ns,0.044061
acs_compact,synth_cells,36118
acs_compact,timed_endpoints,38859
acs_compact,wire_length_um,3.66937e+06
acs_compact_eco2,bench_crowded_latency_cycles,323
acs_compact_eco2,bench_cycles_per_output,64
acs_compact_eco2,bench_idle_end_ns,270357
acs_compact_eco2,bench_idle_start_ns,120117
acs_compact_eco2,bench_latency_cycles,72
acs_compact_eco2,bench_load_end_ns,1.36913e+06
acs_compact_eco2,bench_load_start_ns,984996
acs_compact_eco2,bench_lock_wait_cycles,32
acs_compact_eco2,bench_mbist_cycles,5194
acs_compact_eco2,bench_peak_deviation_max,7691
acs_compact_eco2,bench_standby_end_ns,1.40052e+06
acs_compact_eco2,bench_standby_start_ns,1.25028e+06
acs_compact_eco2,bench_sustained_start_ns,1.23067e+06
acs_compact_eco2,cell_area_um2,690586
acs_compact_eco2,core_area_um2,2.55645e+06
acs_compact_eco2,die_area_um2,2.59533e+06
acs_compact_eco2,excepted_endpoints,3926
acs_compact_eco2,exceptions,13
acs_compact_eco2,hold_slack_ns,0.065594
acs_compact_eco2,max_delays_ns,7.5
acs_compact_eco2,period_ns,7.512
acs_compact_eco2,power_mw,37.5411
acs_compact_eco2,setup_slack_ns,0.472519
acs_compact_eco2,synth_cells,36352
acs_compact_eco2,timed_endpoints,38919
acs_compact_eco2,wire_length_um,3.60916e+06
acs_eco1,bench_crowded_latency_cycles,323
acs_eco1,bench_cycles_per_output,64
acs_eco1,bench_idle_end_ns,270357
acs_eco1,bench_idle_start_ns,120117
acs_eco1,bench_latency_cycles,72
acs_eco1,bench_load_end_ns,1.36913e+06
acs_eco1,bench_load_start_ns,984996
acs_eco1,bench_lock_wait_cycles,38
acs_eco1,bench_mbist_cycles,5159
acs_eco1,bench_peak_deviation_max,7477
acs_eco1,bench_standby_end_ns,1.40052e+06
acs_eco1,bench_standby_start_ns,1.25028e+06
acs_eco1,cell_area_um2,586396
acs_eco1,core_area_um2,2.83012e+06
acs_eco1,die_area_um2,2.87102e+06
acs_eco1,excepted_endpoints,3896
acs_eco1,exceptions,13
acs_eco1,hold_slack_ns,0.05042
acs_eco1,max_delays_ns,7.5
acs_eco1,period_ns,7.512
acs_eco1,power_mw,20.1683
acs_eco1,setup_slack_ns,0.680878
acs_eco1,synth_cells,29998
acs_eco1,timed_endpoints,36312
acs_eco1,wire_length_um,3.05985e+06
acs_two_macs,bench_crowded_latency_cycles,323
acs_two_macs,bench_cycles_per_output,64
acs_two_macs,bench_idle_end_ns,270357
acs_two_macs,bench_idle_start_ns,120117
acs_two_macs,bench_latency_cycles,72
acs_two_macs,bench_load_end_ns,1.36913e+06
acs_two_macs,bench_load_start_ns,984996
acs_two_macs,bench_lock_wait_cycles,32
acs_two_macs,bench_mbist_cycles,5194
acs_two_macs,bench_peak_deviation_max,7691
acs_two_macs,bench_standby_end_ns,1.40052e+06
acs_two_macs,bench_standby_start_ns,1.25028e+06
acs_two_macs,bench_sustained_start_ns,1.23067e+06
acs_two_macs,cell_area_um2,675971
acs_two_macs,core_area_um2,2.96115e+06
acs_two_macs,die_area_um2,3.003e+06
acs_two_macs,excepted_endpoints,3896
acs_two_macs,exceptions,13
acs_two_macs,hold_slack_ns,0.057035
acs_two_macs,max_delays_ns,7.5
acs_two_macs,period_ns,7.512
acs_two_macs,power_mw,36.9432
acs_two_macs,setup_slack_ns,0.369846
acs_two_macs,synth_cells,36298
acs_two_macs,timed_endpoints,38784
acs_two_macs,wire_length_um,3.3344e+06
