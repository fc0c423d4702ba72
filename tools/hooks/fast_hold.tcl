# Routed repair of the placer at the fast corner

# Repair hold on extracted wires, routing each round again
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
