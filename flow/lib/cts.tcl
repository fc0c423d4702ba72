# Clock tree stage

set lib_dir [file dirname [file normalize [info script]]]
set from place
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/clock.tcl
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/cts.tcl
}

# Build the tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at every corner
estimate_parasitics -placement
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
