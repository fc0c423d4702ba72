# Top clock tree stage

set lib_dir [file dirname [file normalize [info script]]]
set from place
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $lib_dir/tree.tcl
source $lib_dir/htree.tcl
source $block_dir/clock.tcl
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/cts.tcl
}
set block [ord::get_db_block]
set root [[$block findBTerm $clock_port] getNet]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set start_cells [llength [$block getInsts]]

# Take the placement's port buffer off the forwarded control clock
# Its input net carries the control registers' clock, which the tree must reach from the mux.
set control_port [$block findBTerm $control_clock_net]
set port_driver [[$control_port getNet] getFirstOutput]
if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    set port_buffer [$port_driver getInst]
    set port_net [$control_port getNet]
    set mux_net [[$port_buffer findITerm A] getNet]
    odb::dbInst_destroy $port_buffer
    $control_port disconnect
    odb::dbNet_destroy $port_net
    $mux_net rename $control_clock_net
    $control_port connect $mux_net
    puts "clock: port buffer of $control_clock_net removed"
}

# Buffer the control clock at its mux
# The mux is an AO22x1, which drove the port and the tree's root with a 360 ps slew.
set mux [[$block findNet $control_clock_net] getFirstOutput]
set control_root [insert_buffer -buffer_cell $control_root_buffer -net [get_nets $control_clock_net] \
    -buffer_name clock_control -net_name clock_control_clk]
set control_net [[[sta::sta_to_db_inst $control_root] findITerm Y] getNet]

# Lay the trunk, the H-tree and the strip taps
set regions [strip_regions [partition_pins $root $partition_master] $strip_rows]
set tree [build_htree $clock_port $partition_master $regions [dict create trunk_buffer $trunk_buffer \
    tap_buffer $tap_buffer trunk_span $trunk_span]]

# Build the trees behind the clock gates and on the control clock first
# The tree builder balances the trees below the taps against what it finds behind the gates, but
# does not balance gated branches that it builds in the same call.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend gated_nets [$control_net getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $gated_nets {*}$tree_options

# Build the local trees below the taps
set tap_nets [lmap net [dict values [dict get $tree tap]] {$net getName}]
puts "clock: [llength $gated_nets] gated and control nets, [llength $tap_nets] tap nets"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tap_nets {*}$tree_options

# Clock the staging memories from the register tree, off the gated branches
hang_macro_clocks [dict get $tree macro_pins] [dict values [dict get $tree tap]]

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
strengthen_slow_buffers $clock_slew_limit $clock_strong_buffer
estimate_parasitics -placement
lassign [register_groups] free gated
set registers [concat $free $gated]

# Core registers, without the divider and the control clock's registers
set top_registers [dict create]
foreach name $registers {
    dict set top_registers $name 1
}
# The control registers are left out by name too, because the timer also reaches them from the core
# clock through the mux's test input.
set control_registers [lmap pin [all_registers -clock ctrl_clk -clock_pins] {get_full_name $pin}]
foreach name $control_registers {
    dict unset top_registers $name
}
set core_registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name ne $divider_clock_pin && [dict exists $top_registers $name]} {
        lappend core_registers $name
    }
}
set partition_pins {}
foreach column [lsort -integer [dict keys [dict get $tree partition]]] {
    set pin [dict get $tree partition $column]
    lappend partition_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
foreach corner $::corners {
    lassign [arrival_range $free $corner] mean low high
    puts [format "clock: %s free registers %.1f to %.1f ps (mean %.1f) over %d" $corner $low $high $mean [llength $free]]
    lassign [arrival_range $gated $corner] mean low high
    puts [format "clock: %s gated registers %.1f to %.1f ps (mean %.1f) over %d" $corner $low $high $mean [llength $gated]]
}

# Delay the early strip regions to the latest
# The tree builder balances each tap's tree on its own, and the regions came out up to 80 ps apart.
set region_delays [even_regions [dict get $tree tap] $delay_buffer [lindex $::corners 0] [expr {$clock_skew_limit / 3.0}]]
puts "clock: region delay buffers [join [lmap {region count} $region_delays {format "%s %d" $region $count}] {, }]"

# Bring late and early leaves to the mean
even_leaves $core_registers [lindex $::corners 0] [expr {$clock_skew_limit / 3.0}] $delay_buffer 3

# Clock the small gates late
# Behind its tree of one to four buffers a trace slice's gate sat about 90 ps ahead of its registers,
# and the ready inputs that reach its enable lost that much (design review W-10).
late_gates $gate_direct_fanout $gate_direct_cell $delay_buffer [lindex $::corners 0] [expr {$clock_skew_limit / 3.0}]

# Balance the partitions against the strip registers
# The partition pins must lead the strip's registers by the partition's own insertion delay. Buffers
# go on each riser, or ahead of each partition pin, one first and then as many as the worse corner
# of the two asks for.
set error [dict create]
foreach corner $::corners {
    dict set error $corner [expr {[partition_error $partition_pins $core_registers $partition_latency $corner] + $partition_clock_lead}]
}
puts "clock: partition registers from $partition_clock_lead ps before the strip mean, before balancing: [format_corners $error]"
set worst [tcl::mathfunc::max {*}[lmap value [dict values $error] {expr {abs($value)}}]]
set delayed 0
if {$worst > $clock_skew_limit / 3.0} {
    if {[tcl::mathop::+ {*}[dict values $error]] > 0} {
        set branches [lmap column [lsort -integer [dict keys [dict get $tree riser]]] {
            list [dict get $tree riser $column] {} clock_strip_delay_$column}]
    } else {
        set branches [lmap pin $partition_pins {list NULL [get_pins $pin] clock_partition_delay_[incr delayed]}]
        set delayed 0
    }
    set before $error
    foreach branch $branches {
        lassign $branch net loads name
        insert_delay $net $delay_buffer 1 $name $loads
    }
    estimate_parasitics -placement
    set delayed 1
    foreach corner $::corners {
        dict set error $corner [expr {[partition_error $partition_pins $core_registers $partition_latency $corner] + $partition_clock_lead}]
    }

    # Add buffers while the worse corner's error shrinks by the gain of the first
    while {$delayed < 12} {
        set now [tcl::mathfunc::max {*}[lmap value [dict values $error] {expr {abs($value)}}]]
        set next [tcl::mathfunc::max {*}[lmap corner $::corners {expr {abs(2 * [dict get $error $corner] - [dict get $before $corner])}}]]
        if {$next >= $now} {
            break
        }
        foreach branch $branches {
            lassign $branch net loads name
            insert_delay $net $delay_buffer 1 ${name}_$delayed $loads
        }
        incr delayed
        set before $error
        estimate_parasitics -placement
        foreach corner $::corners {
            dict set error $corner [expr {[partition_error $partition_pins $core_registers $partition_latency $corner] + $partition_clock_lead}]
        }
    }
}
puts "clock: partition registers from $partition_clock_lead ps before the strip mean, after $delayed delay buffers a branch: [format_corners $error]"

# Clock the divider ahead, so that the control registers come out at the core registers' mean
branch_divider [$block findITerm $divider_clock_pin] $control_registers $core_registers $delay_buffer \
    [lindex $::corners 0] [expr {$clock_skew_limit / 3.0}]

# Move the divider output's data loads onto a buffer of their own
# The divider now launches about 200 ps ahead of the core registers, and hold repair leaves the
# output alone while it is also the control clock's source.
set divider_inst [[$block findITerm $divider_clock_pin] getInst]
foreach iterm [$divider_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set data_loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne [$mux getInst]} {
            lappend data_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    if {[llength $data_loads] > 0} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $data_loads] -buffer_name divider_data \
            -net_name divider_data_net
        puts "clock: [llength $data_loads] data loads of the divider moved off its clock net"
    }
}

# Read the constraints again for the mean of the finished tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [port_register_sets $port_patterns $partition_master $clock_port] port_names boundary_names
lassign [port_register_sets $control_ports $partition_master $clock_port] control_port_names
set port_pins [clock_pins_of $port_names]
set boundary_pins [clock_pins_of $boundary_names]
set control_port_pins [clock_pins_of $control_port_names]
foreach corner $::corners {
    lassign [arrival_range $core_registers $corner] mean low high
    puts [format "clock: %s core registers %.1f to %.1f ps, mean %.1f ps over %d" $corner $low $high $mean \
        [llength $core_registers]]
    lassign [arrival_range $control_registers $corner] control_mean low high
    puts [format "clock: %s control registers %.1f to %.1f ps, mean %.1f ps over %d" $corner $low $high \
        $control_mean [llength $control_registers]]
    foreach label {port boundary "control port"} pins [list $port_pins $boundary_pins $control_port_pins] \
        reference [list $mean $mean $control_mean] {
        lassign [arrival_range $pins $corner] group_mean low high
        puts [format "clock: %s %s registers %.1f to %.1f ps from their mean (%d)" $corner $label \
            [expr {$low - $reference}] [expr {$high - $reference}] [llength $pins]]
    }
    foreach pin $partition_pins {
        set arrival [clock_arrival $pin $corner]
        puts [format "clock: %s %s %.1f ps, its registers %.1f ps from the mean" $corner $pin $arrival \
            [expr {$arrival + [dict get $partition_latency $corner] - $mean}]]
    }
}

# Keep the trunk, H-tree and delay chains as they are built
set kept {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set tree_cells [expr {[llength [$block getInsts]] - $start_cells}]

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
skip_crossing_hold
repair_timing -hold -hold_margin $hold_margin
puts "clock: $tree_cells cells in the tree, [expr {[llength [$block getInsts]] - $before_hold}] added by hold repair"
detailed_placement
check_placement -verbose
global_connect

# Save the stage
write_db $build/cts.odb
write_def $build/cts.def
report_stage cts
report_clock_skew > $build/reports/cts_skew.rpt
report_congestion cts
