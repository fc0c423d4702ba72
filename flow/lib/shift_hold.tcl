# Shift hold stage

# Repair hold in scan shift on the routed database
# Routing repairs the functional mode only, and in shift the control registers take the clock
# through the clock mux, so the scan paths into them need hold buffers of their own. Each mode is
# timed in a session of its own, as sign-off does.
set lib_dir [file dirname [file normalize [info script]]]
set from $::env(SHIFT_FROM)
set ::env(SDC) $::env(SHIFT_SDC)
source $lib_dir/setup.tcl
source $block_dir/clock.tcl

# Keep to the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# Time the routed wires in shift
# Shorts keep extraction from running, and the stage then saves the routed database unrepaired.
set extracted [expr {![catch {time_extracted shift_hold} message]}]
if {!$extracted} {
    puts "shift_hold: extraction refused the layout, no repair: $message"
    estimate_parasitics -placement
}
set before [sta::worst_slack -min]
puts [format "shift_hold: hold %.1f ps before repair" $before]

# Repair and route the new buffers
# Only shift makes the gated scan wires switch, so their slews are repaired here too. The repair is
# the placer's own command.
if {$extracted && [info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/shift_hold.tcl
    puts "shift_hold: [detailed_route_num_drvs] violations after repair"
    time_extracted shift_hold
}
puts [format "shift_hold: hold %.1f ps, setup %.1f ps in shift" [sta::worst_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/shift_hold_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/reports/shift_hold_limits.rpt

# Save the stage
write_db $build/shift_hold.odb
write_def $build/shift_hold.def
