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
jerash_spf,cell_area_um2,7971.13
jerash_spf,core_area_um2,29964
jerash_spf,die_area_um2,31490.4
jerash_spf,excepted_endpoints,2278
jerash_spf,exceptions,11
jerash_spf,hold_slack_ns,0.008508
jerash_spf,max_delays_ns,8
jerash_spf,period_ns,1
jerash_spf,power_mw,63.5837
jerash_spf,setup_slack_ns,0.096501
jerash_spf,synth_cells,34028
jerash_spf,timed_endpoints,86840
jerash_spf,wire_length_um,409897
