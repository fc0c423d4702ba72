name,figure,value
tra_part,bench_cycles,3929
tra_part,bench_max_latency,6
tra_part,bench_pairs_per_cycle,4
tra_part,cell_area_um2,11087.7
tra_part,core_area_um2,31735.6
tra_part,die_area_um2,32121.9
tra_part,excepted_endpoints,4
tra_part,exceptions,8
tra_part,hold_slack_ns,0.005519
tra_part,max_delays_ns,0.25
tra_part,period_ns,0.74
tra_part,power_mw,167.745
tra_part,setup_slack_ns,0.017932
tra_part,synth_cells,49172
tra_part,timed_endpoints,78592
tra_part,wire_length_um,757633
