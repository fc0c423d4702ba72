# Setup ECO stage

# Repair the last setup misses on the routed top, against a margin over sign-off's extraction
# Sign-off read the trace ready inputs into the record gates' enables 6.6 ps worse at SS than the
# flow's own extraction did (T46: -0.6 ps against +6.0 ps), so the routing stage's 5 ps margin left
# them short. This stage repairs setup again to the level's ECO margin, with both corners loaded,
# and leaves the clock crossings out of hold repair as the stages before it do.
set lib_dir [file dirname [file normalize [info script]]]
set from test_clock
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl

# Keep to the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
skip_crossing_hold

# Time the routed wires and repair
time_extracted setup_eco
set start_cells [llength [[ord::get_db_block] getInsts]]
puts [format "setup_eco: setup %.1f ps, hold %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
if {![info exists ::env(PNR_HOOKS)]} {
    error "setup_eco: no router hooks to repair and route"
}
source $::env(PNR_HOOKS)/setup_eco.tcl
puts "setup_eco: [detailed_route_num_drvs] violations after repair"
time_extracted setup_eco
puts [format "setup_eco: setup %.1f ps, hold %.1f ps, %d cells added" [sta::worst_slack -max] \
    [sta::worst_slack -min] [expr {[llength [[ord::get_db_block] getInsts]] - $start_cells}]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/setup_eco_setup.rpt

# Save the stage
write_db $build/setup_eco.odb
write_def $build/setup_eco.def
