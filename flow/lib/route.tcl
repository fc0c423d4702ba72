# Routing stage

set lib_dir [file dirname [file normalize [info script]]]
set from cts
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/clock.tcl
skip_crossing_hold

# Keep signals and clocks in the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Reserve track share per layer for the detailed router
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, then repair against the routed wires
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# A level may repair setup alone here, or leave repair to the routed wires
if {![info exists global_route_repair]} {
    set global_route_repair all
}
if {$global_route_repair ne "none"} {
    global_route -start_incremental
    if {$global_route_repair eq "all"} {
        repair_design
    }
    repair_timing -setup -setup_margin $global_route_setup_margin
    if {$global_route_repair eq "all"} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_incremental.rpt
}
global_connect
estimate_parasitics -global_routing
report_stage global_route
write_db $build/global_route.odb

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# Repair on extracted wires, routing each round again, by the placer's own command
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/route.tcl
    puts "route: [detailed_route_num_drvs] violations after repair"
} else {
    puts "route: no repair on extracted wires"
}

# Save the stage before extraction, which drops the router's patches
write_db $build/route.odb
write_def $build/route.def

# Time the extracted wires, or the placement estimate where shorts keep extraction from running
if {[catch {time_extracted route} message]} {
    puts "route: extraction refused the layout, timed on the placement estimate instead: $message"
    estimate_parasitics -placement
}
report_stage route
