name,figure,value
jerash_spf,bench_bytes_per_cycle,4
jerash_spf,bench_cycles,13497
jerash_spf,bench_idle_end_ns,8187
jerash_spf,bench_idle_start_ns,6187
jerash_spf,bench_match_latency_max_cycles,94
jerash_spf,bench_partial_bytes_per_cycle,1.0002
jerash_spf,bench_partial_end_ns,22566.5
jerash_spf,bench_partial_start_ns,10282.5
jerash_spf,bench_workload_end_ns,13350.5
jerash_spf,bench_workload_start_ns,10279.5
jerash_spf,cell_area_um2,7894.31
jerash_spf,core_area_um2,29964
jerash_spf,die_area_um2,31490.4
jerash_spf,excepted_endpoints,1876
jerash_spf,exceptions,10
jerash_spf,hold_slack_ns,0.009949
jerash_spf,max_delays_ns,8
jerash_spf,period_ns,1
jerash_spf,power_mw,62.6878
jerash_spf,setup_slack_ns,0.058859
jerash_spf,synth_cells,33711
jerash_spf,timed_endpoints,100496
jerash_spf,wire_length_um,404509
jerash_spf-eco1,bench_bytes_per_cycle,4
jerash_spf-eco1,bench_cycles,13497
jerash_spf-eco1,bench_idle_end_ns,8187
jerash_spf-eco1,bench_idle_start_ns,6187
jerash_spf-eco1,bench_match_latency_max_cycles,94
jerash_spf-eco1,bench_partial_bytes_per_cycle,1.0002
jerash_spf-eco1,bench_partial_end_ns,22566.5
jerash_spf-eco1,bench_partial_start_ns,10282.5
jerash_spf-eco1,bench_workload_end_ns,13350.5
jerash_spf-eco1,bench_workload_start_ns,10279.5
jerash_spf-eco1,cell_area_um2,7971.13
jerash_spf-eco1,core_area_um2,29964
jerash_spf-eco1,die_area_um2,31490.4
jerash_spf-eco1,excepted_endpoints,2282
jerash_spf-eco1,exceptions,11
jerash_spf-eco1,hold_slack_ns,0.008509
jerash_spf-eco1,max_delays_ns,8
jerash_spf-eco1,period_ns,1
jerash_spf-eco1,power_mw,63.5853
jerash_spf-eco1,setup_slack_ns,0.096483
jerash_spf-eco1,synth_cells,34071
jerash_spf-eco1,timed_endpoints,86843
jerash_spf-eco1,wire_length_um,410297
