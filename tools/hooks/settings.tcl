# Repair settings of the placer

# Price speed in area and keep tracks beside long late nets, where the level asks
if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period
}
if {[info exists wide_late_nets]} {
    set_opt_config -wide_late_nets $wide_late_nets
}
