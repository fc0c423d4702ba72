# Port clock stage

# Delay the clocks of the early port registers on the routed database
# The lanes' valid, skid and epoch registers hang on ungated leaves of the strip's tree, while their
# data registers sit behind the slices' clock gates. On extracted wires the valid registers of lanes
# 12 to 14 came 31.8 ps before the top's mean at SS (T49), against the 30 ps window of port
# registers, though the tree stage's estimate had them at -22.6 ps. Each leaf's early port registers
# move behind one delay buffer of their own, and setup and hold are repaired again after routing.
set lib_dir [file dirname [file normalize [info script]]]
set from setup_eco
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $lib_dir/tree.tcl
source $lib_dir/htree.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
skip_crossing_hold
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
if {![info exists ::env(PNR_HOOKS)]} {
    error "port_clock: no router hooks to route the edit"
}
source $::env(PNR_HOOKS)/port_clock.tcl

# Core registers of the top, without the divider and the control registers
lassign [register_groups] free gated
set top_registers [dict create]
foreach name [concat $free $gated] {
    dict set top_registers $name 1
}
foreach pin [all_registers -clock ctrl_clk -clock_pins] {
    dict unset top_registers [get_full_name $pin]
}
set core_registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name ne $divider_clock_pin && [dict exists $top_registers $name]} {
        lappend core_registers $name
    }
}

# Registers on timed paths from and to the trace ports, through logic as well as buffers
# The tree stage's set follows buffers only, and so left out the skid register of data lane 14, which
# its ready input reaches through logic: flat timing on T50 read it 37.9 ps early, alone on its leaf.
proc timed_port_registers {patterns core_registers} {
    set registers [dict create]
    foreach pin $core_registers {
        dict set registers [file dirname $pin] 1
    }
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        lappend inputs {*}[get_ports -quiet -filter "direction == input" $pattern]
        lappend outputs {*}[get_ports -quiet -filter "direction == output" $pattern]
    }
    set found [dict create]
    if {[llength $inputs]} {
        foreach end [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
            if {[$end is_top_level_port]} {
                continue
            }
            set name [get_full_name [$end instance]]
            if {[dict exists $registers $name]} {
                dict set found $name 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
            if {[$start is_top_level_port]} {
                continue
            }
            set name [get_full_name [$start instance]]
            if {[dict exists $registers $name]} {
                dict set found $name 1
            }
        }
    }
    return [lsort [dict keys $found]]
}
set port_pins [clock_pins_of [timed_port_registers $port_patterns $core_registers]]

# Offset of each port register from the core registers' mean, by corner
proc port_offsets {core_registers port_pins} {
    set offsets [dict create]
    foreach corner $::corners {
        set mean [mean_of [lmap name $core_registers {clock_arrival $name $corner}]]
        foreach pin $port_pins {
            dict set offsets $pin $corner [expr {[clock_arrival $pin $corner] - $mean}]
        }
        set values [lmap pin $port_pins {dict get $offsets $pin $corner}]
        puts [format "port_clock: %s port registers %.1f to %.1f ps from the mean of %d core registers (%d)" \
            $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $core_registers] \
            [llength $port_pins]]
    }
    return $offsets
}

# Time the routed wires
time_extracted port_clock
puts [format "port_clock: setup %.1f ps, hold %.1f ps before the edit" [sta::worst_slack -max] [sta::worst_slack -min]]
set offsets [port_offsets $core_registers $port_pins]

# Group the early port registers by the leaf net that clocks them
set early [dict create]
foreach pin $port_pins {
    set worst [tcl::mathfunc::min {*}[dict values [dict get $offsets $pin]]]
    if {$worst < -$port_clock_tolerance} {
        set net [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
        dict lappend early $net $pin
    }
}

# Find the slices' clock gates whose enables miss setup from the ready inputs
# A slice's gate clocks its registers itself and comes about 60 ps ahead of them, while the ready
# input's budget counts from the core registers' mean, so the gate's enable is the first to miss.
# A delay buffer ahead of the gate moves it and its registers later together. Only gates whose
# registers stay within the port window, and whose paths out have the slack, are moved.
set late_gates {}
if {[info exists port_gate_patterns]} {
    set latest_offsets [dict create]
    dict for {pin by_corner} $offsets {
        dict set latest_offsets [string map {\\ {}} $pin] [tcl::mathfunc::max {*}[dict values $by_corner]]
    }
    foreach cell [get_cells -quiet $port_gate_patterns] {
        set name [get_full_name $cell]
        set into [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
        if {$into eq "" || [get_property $into slack] >= $port_gate_slack} {
            continue
        }
        set pins [lmap iterm [lindex [gate_subtree [sta::sta_to_db_inst $cell]] 0] {
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        set registers [lmap pin $pins {file dirname $pin}]
        set out [lindex [find_timing_paths -from [get_cells $registers] -path_delay max] 0]
        set latest -1e9
        foreach pin $pins {
            set key [string map {\\ {}} $pin]
            if {![dict exists $latest_offsets $key]} {
                error "port_clock: $pin behind $name is no port register"
            }
            set latest [tcl::mathfunc::max $latest [dict get $latest_offsets $key]]
        }
        if {$out eq "" || [get_property $out slack] < $port_gate_delay + $port_gate_slack ||
            $latest + $port_gate_delay > $port_window} {
            puts [format "port_clock: %s kept, enable %.1f ps, registers up to %.1f ps from the mean" \
                $name [get_property $into slack] $latest]
            continue
        }
        lappend late_gates $name [get_property $into slack] $latest
    }
}

# Put one delay buffer ahead of each group of early registers and of each late gate
begin_edit
set added 0
dict for {net pins} $early {
    insert_delay NULL $delay_buffer 1 clock_port_delay_$added [get_pins $pins]
    puts "port_clock: [llength $pins] port registers on $net behind clock_port_delay_${added}_1"
    incr added
}
set gates 0
foreach {name slack latest} $late_gates {
    insert_delay NULL $delay_buffer 1 clock_gate_late_$gates [get_pins $name/CLK]
    puts [format "port_clock: %s behind clock_gate_late_%d_1, enable %.1f ps, registers up to %.1f ps from the mean" \
        $name $gates $slack $latest]
    incr gates
}

# Route the edit and repair what it moved
puts "port_clock: [route_edit] violations after routing [expr {$added + $gates}] delay buffers"
time_extracted port_clock
puts [format "port_clock: setup %.1f ps, hold %.1f ps after the edit" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_edit
puts "port_clock: [detailed_route_num_drvs] violations after repair"
time_extracted port_clock
set offsets [port_offsets $core_registers $port_pins]
puts [format "port_clock: setup %.1f ps, hold %.1f ps, %d cells added" [sta::worst_slack -max] \
    [sta::worst_slack -min] [expr {[llength [$block getInsts]] - $start_cells}]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/port_clock_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/port_clock_hold.rpt

# Save the stage
write_db $build/port_clock.odb
write_def $build/port_clock.def
