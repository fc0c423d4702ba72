# Routing and repair of the clock spread stage's edit, by the router's and placer's own commands

# Open the edit before the cells move
proc begin_edit {} {
    follow_edits
}

# Route the nets of the moved cells and return the router's violations
proc route_edit {} {
    set result [follow_edits -detailed]
    return [dict get $result violations]
}

# Repair setup to the ECO margin and hold on extracted wires, routing each round again
# Slews and capacitance were repaired at routing, so design repair is left out.
proc repair_edit {} {
    repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin -skip_design \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
