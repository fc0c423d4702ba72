# Routed setup repair of the top's ECO stage

# Repair setup to the ECO margin on extracted wires, routing each round again
# Slews and capacitance were repaired at routing, so design repair is left out.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
