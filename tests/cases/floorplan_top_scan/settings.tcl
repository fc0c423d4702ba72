# Top settings of the scan case
set macro_halo 1.0
set min_routing_layer M2
set max_routing_layer M7
set scan_enable scan_en
set scan_chains 2
set scan_first_chain 64
set scan_chain_limit 2000
set scan_out_gate AND2x2_ASAP7_75t_R
set async_inputs {core_rst_n ctrl_rst_n}
