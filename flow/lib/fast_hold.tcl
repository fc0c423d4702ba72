# Fast-corner hold stage

set lib_dir [file dirname [file normalize [info script]]]
set from route
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/clock.tcl

# Keep to the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# Time the routed wires at the fast corner alone
# The stages before it load both corners and leave the clock crossings out of hold repair, since the
# divided clock's latency mixes the corners there. Loaded alone, the fast corner gives each clock its
# own latency, as sign-off times it.
if {[llength $corners] != 1} {
    error "fast_hold: needs exactly one corner, not $corners"
}
time_extracted fast_hold
set before [sta::worst_slack -min]
puts [format "fast_hold: hold %.1f ps at %s before repair" $before $corners]
foreach launch $hold_crossing_clocks {
    foreach capture $hold_crossing_clocks {
        if {$launch ne $capture} {
            report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 5 \
                -digits 1 > $build/reports/fast_hold_${launch}_${capture}.rpt
        }
    }
}

# Keep the repair to the crossings
# This session cannot see setup at SS, and a repair of every path here (run T40) buffered the core
# reset and the merge for hold and slews at FF, and cost up to 314 ps of setup at SS. Paths within one
# clock were repaired with both corners loaded, so here they are left out of hold repair.
foreach clock $hold_crossing_clocks {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}

# Repair the crossings to their own margin
source $block_dir/eco.tcl
set hold_margin $crossing_hold_margin

# Repair hold and route the new buffers, by the placer's own command
set start_cells [llength [[ord::get_db_block] getInsts]]
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/fast_hold.tcl
    puts "fast_hold: [detailed_route_num_drvs] violations after repair"
    time_extracted fast_hold
} else {
    puts "fast_hold: no repair on extracted wires"
}
puts [format "fast_hold: hold %.1f ps, setup %.1f ps at %s, %d cells added" [sta::worst_slack -min] \
    [sta::worst_slack -max] $corners [expr {[llength [[ord::get_db_block] getInsts]] - $start_cells}]]
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/fast_hold_hold.rpt

# Save the stage
write_db $build/fast_hold.odb
write_def $build/fast_hold.def
