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

# Keep the repair off the nets of the functional ports
# Timed in shift alone, the repair cannot see functional setup, and in run T41 it put about 330 ps of
# slew buffers between a trace ready port and its input buffer. Scan and test ports stay in its reach.
set kept_ports 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && ![string match scan_* [$port getName]] && [$port getName] ne "test_mode"} {
        $net setDoNotTouch 1
        incr kept_ports
    }
}
puts "shift_hold: $kept_ports functional port nets left out of the repair"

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

# Save the stage, with the port nets open to later stages again
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
write_db $build/shift_hold.odb
write_def $build/shift_hold.def
