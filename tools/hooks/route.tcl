# Routed repair of the placer

# Repair on extracted wires, routing each round again
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
