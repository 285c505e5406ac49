name,figure,value
sdm,bench_amplitudes_per_cycle,2
sdm,bench_cycles,2664
sdm,bench_latency_max_cycles,88
sdm,bench_latency_min_cycles,88
sdm,bench_steady_end_ns,2362.08
sdm,bench_steady_start_ns,89.688
sdm,cell_area_um2,13072.2
sdm,core_area_um2,27842.6
sdm,die_area_um2,28693.8
sdm,excepted_endpoints,4
sdm,exceptions,4
sdm,hold_slack_ns,0.00693
sdm,latency_spread_cycles,0
sdm,logic_power_mw,49.0858
sdm,max_delays_ns,0.888
sdm,period_ns,0.888
sdm,power_mw,141.228
sdm,setup_slack_ns,0.04266
sdm,synth_cells,80115
sdm,timed_endpoints,72608
sdm,wire_length_um,578060
sdm_compact,bench_amplitudes_per_cycle,2
sdm_compact,bench_cycles,2664
sdm_compact,bench_latency_max_cycles,88
sdm_compact,bench_latency_min_cycles,88
sdm_compact,bench_steady_end_ns,2362.08
sdm_compact,bench_steady_start_ns,89.688
sdm_compact,cell_area_um2,13046.1
sdm_compact,core_area_um2,23488.5
sdm_compact,die_area_um2,24373.6
sdm_compact,excepted_endpoints,4
sdm_compact,exceptions,4
sdm_compact,hold_slack_ns,0.007901
sdm_compact,latency_spread_cycles,0
sdm_compact,logic_power_mw,48.9769
sdm_compact,max_delays_ns,0.888
sdm_compact,period_ns,0.888
sdm_compact,power_mw,141.165
sdm_compact,setup_slack_ns,0.035242
sdm_compact,synth_cells,80115
sdm_compact,timed_endpoints,72608
sdm_compact,wire_length_um,541994
