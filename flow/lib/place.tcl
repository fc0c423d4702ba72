# Placement stage

set lib_dir [file dirname [file normalize [info script]]]
set from floorplan
source $lib_dir/setup.tcl
source $lib_dir/scan.tcl
source $lib_dir/report.tcl

# Keep signals in the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Pad the cells of crowded units, by their instance names, in sites on each side
if {[info exists place_padding]} {
    foreach {pattern sites} $place_padding {
        set_placement_padding -instances [get_cells -hierarchical $pattern] -left $sites -right $sites
    }
}

# Place with timing
global_placement -density $place_density -skip_io -timing_driven

# Stitch the scan chains by location
# Stitching after the only global placement keeps the chains' wires from pulling flops away from
# their ports: a second placement after stitching cost 29 ps at the partition's output registers.
stitch_scan_chains $scan_chains $build/reports/scan_chains.txt

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair slews, loads and setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Join the supply pins of cells that repair added
global_connect

# Save the stage
write_db $build/place.odb
write_def $build/place.def
report_stage place
report_congestion place
