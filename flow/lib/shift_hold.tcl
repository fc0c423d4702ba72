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

# Keep the repair to the scan paths
# Timed in shift alone, the repair cannot see functional setup. In run T41 it put about 330 ps of
# slew buffers on a trace ready input; in run T44, with the port nets kept, about 230 ps of long-wire
# buffers on a net of the merge's rank register, where sign-off read -205.4 ps. So every cell placed
# before the stage keeps its size, except the buffers of the scan enable's tree, and the repair of
# slews and wires (keep_functional_nets 1) reaches only the nets that shift alone uses: those of the
# scan and test ports, of the scan enable's tree, and those into a scan input or scan enable pin, or
# into a block's scan pin (at the top, only those whose loads are all such pins). Hold buffers may go
# on any net, since shift also times the registers' data pins (run T45 read -85.4 ps there, before
# the test clock stage).
source $lib_dir/scan_tree.tcl
set block [ord::get_db_block]
set open_nets [dict create]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getNet] ne "NULL" && ([string match scan_* $name] || $name eq "test_mode")} {
        dict set open_nets [$port getNet] 1
    }
}
lassign [enable_fanout [[$block findBTerm $scan_enable] getNet]] enable_loads enable_cells
set open_cells [dict create]
foreach cell $enable_cells {
    dict set open_cells $cell 1
    dict set open_nets [[$cell findITerm A] getNet] 1
    dict set open_nets [[$cell findITerm Y] getNet] 1
}
# With shift_scan_nets_only, a net that also has a functional load stays kept: it switches in
# functional mode too, where routing has repaired its slews. In run T46 the repair put a 53 ps
# long-wire buffer on a merge queue register's output, which fed the next scan input beside its
# functional loads, and that path then missed setup at SS by 33 ps.
if {[file exists $block_dir/eco.tcl]} {
    source $block_dir/eco.tcl
}
if {![info exists shift_scan_nets_only]} {
    set shift_scan_nets_only 0
}
foreach net [$block getNets] {
    set scan_loads 0
    set other_loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set term [[$pin getMTerm] getName]
        if {$term in {SI SE} || ([[[$pin getInst] getMaster] isBlock] && [string match scan_* $term])} {
            incr scan_loads
        } else {
            incr other_loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && ![string match scan_* [$port getName]]} {
            incr other_loads
        }
    }
    if {$scan_loads > 0 && ($other_loads == 0 || !$shift_scan_nets_only)} {
        dict set open_nets $net 1
    }
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $open_cells $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
set ::kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
        lappend ::kept_nets $net
    }
}
puts "shift_hold: [dict size $open_nets] scan nets in reach of the slew repair, [llength $::kept_nets] nets and [llength $kept_cells] cells kept"

# Keep the functional nets from the repair (1), or give them back (0)
proc keep_functional_nets {keep} {
    foreach net $::kept_nets {
        $net setDoNotTouch $keep
    }
}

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

# Save the stage, with the kept nets and cells open to later stages again
keep_functional_nets 0
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
write_db $build/shift_hold.odb
write_def $build/shift_hold.def
