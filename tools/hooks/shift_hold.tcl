# Routed repair of the placer in scan shift

# Slew margin of the scan nets' repair, where the level asks for one
set design_args {}
if {[info exists ::env(SHIFT_SLEW_MARGIN)] && $::env(SHIFT_SLEW_MARGIN) ne ""} {
    set design_args [list -design_args [list -slew_margin $::env(SHIFT_SLEW_MARGIN)]]
}

# Repair hold alone, on any net, routing each round again
repair_routed_timing -skip_design -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair the slews of the scan wires, with the functional nets kept
# Shift holds the enable at 1 by case analysis, so the timer gives its tree no slews (sign-off read
# 338.8 ps against 320 ps at 34 enable pins of run T41), though the enable still switches between
# shift and capture. With the case lifted, this pass repairs limits and setup alone, which the
# 10 ns shift clock meets; hold stays as the pass above left it.
keep_functional_nets 1
unset_case_analysis [get_ports $scan_enable]
repair_routed_timing -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$design_args
set_case_analysis 1 [get_ports $scan_enable]
keep_functional_nets 0
