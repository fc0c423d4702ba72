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

# Report the port input registers against the mean arrival
# Taps have a minimum input delay of zero from the mean arrival, so their registers take hold buffers.
# Clocking them earlier than the mean would break the port-register window at the slow corner first.
set inputs [dict create]
foreach name [port_registers $input_ports] {
    dict set inputs $name 1
}
report_marked_arrival $inputs $::corners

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
