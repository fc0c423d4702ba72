# Placed partition views for the top

set lib_dir [file dirname [file normalize [info script]]]
set from place
source $lib_dir/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/abstract
estimate_parasitics -placement

# Write the timing view of this session's one corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the outline, pins and blockages once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
