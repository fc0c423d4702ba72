# Partition views for the top

# Read the constraints as after the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
set lib_dir [file dirname [file normalize [info script]]]
set from final
source $lib_dir/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/abstract
set_propagated_clock [all_clocks]

# Extract the routed wires
# Stop on a database without signal wires, whose views would leave out the wires altogether.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "abstract: $design has no routed signal wires in $build/$from.odb"
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Write the timing view of this session's one corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the outline, pins and blockages once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
