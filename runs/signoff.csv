name,figure,value
tra_part,bench_cycles,3929
tra_part,bench_max_latency,6
tra_part,bench_pairs_per_cycle,4
tra_part,cell_area_um2,13517.3
tra_part,core_area_um2,35211.4
tra_part,die_area_um2,35617.8
tra_part,excepted_endpoints,4
tra_part,exceptions,8
tra_part,hold_slack_ns,0.004585
tra_part,max_delays_ns,0.15
tra_part,period_ns,0.74
tra_part,power_mw,173.046
tra_part,setup_slack_ns,0.018999
tra_part,synth_cells,56344
tra_part,timed_endpoints,95500
tra_part,wire_length_um,862840
tra_top,bench_max_latency,14
tra_top,bench_pairs_per_cycle,16
tra_top,cell_area_um2,32055.9
tra_top,core_area_um2,308598
tra_top,die_area_um2,311149
tra_top,hold_slack_ns,0.004823
tra_top,period_ns,0.74
tra_top,power_mw,902.147
tra_top,setup_slack_ns,0.004777
tra_top,synth_cells,133496
tra_top,wire_length_um,3.25752e+06
