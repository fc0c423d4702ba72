# Routed hold repair of the placer in scan shift

# Repair hold only, routing each round again
repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
