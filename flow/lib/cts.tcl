# Clock tree stage

set lib_dir [file dirname [file normalize [info script]]]
set from place
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $lib_dir/tree.tcl
source $lib_dir/scan_tree.tcl
source $block_dir/clock.tcl
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/cts.tcl
}
set root [[[ord::get_db_block] findBTerm $clock_port] getNet]

# Build the tree over the registers only
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set detached [detach_macro_clocks $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Clock the macros from the register tree
attach_macro_clocks $detached $root

# Buffer the scan enable as a tree
build_enable_tree $scan_enable $enable_buffers 24 8

# Time the built tree, with port budgets counted from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
strengthen_slow_buffers $clock_slew_limit $clock_strong_buffer
estimate_parasitics -placement

# Find the registers on the data ports' paths
set block [ord::get_db_block]
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        lappend registers [get_full_name $pin]
    }
}
set port_names {}
foreach port [$block getBTerms] {
    foreach pattern $port_patterns {
        if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
            lappend port_names {*}[registers_through_buffers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]]
            break
        }
    }
}
set port_pins [clock_pins_of [lsort -unique $port_names]]

# Bring the port registers' leaves to the mean of all registers
# The tree builder balances leaves only within its skew bound, and the configuration registers at the
# west edge hang on the slowest leaves, up to 43 ps after the mean at SS (run R7).
even_leaves $port_pins [lindex $::corners 0] $port_tolerance $delay_buffer 3 $registers

# Read the constraints again for the mean of the balanced tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the port registers against the mean arrival
# Taps have a minimum input delay of zero from the mean arrival, so their registers take hold buffers.
# Clocking them earlier than the mean would break the port-register window at the slow corner first.
foreach corner $::corners {
    set mean [lindex [arrival_range $registers $corner] 0]
    lassign [arrival_range $port_pins $corner] port_mean low high
    puts [format "clock: %s mean arrival %.1f ps over %d registers, port registers %.1f to %.1f ps from it (%d)" \
        $corner $mean [llength $registers] [expr {$low - $mean}] [expr {$high - $mean}] [llength $port_pins]]
}

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Save the stage
write_db $build/cts.odb
write_def $build/cts.def
report_stage cts
report_clock_skew > $build/reports/cts_skew.rpt
