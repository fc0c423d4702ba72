# Routed repair of the placer in scan shift

# Repair hold and the slews of the scan wires, routing each round again
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
