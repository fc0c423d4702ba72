# Partition settings of the misplaced case
set target_utilization 0.66
set macro_halo 1.0
set min_routing_layer M2
set max_routing_layer M7
set scan_chains 2
set scan_chain_limit 2000
set async_inputs {core_rst_n}
