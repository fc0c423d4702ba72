# Routed repair of the placer at the fast corner

# Repair hold on extracted wires, routing each round again
# Slews and capacitance were repaired with both corners loaded, so design repair is left out.
repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
