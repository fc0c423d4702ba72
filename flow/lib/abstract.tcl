# Views of a hardened level

# Read the constraints as after the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
set lib_dir [file dirname [file normalize [info script]]]
set from [expr {[info exists ::env(VIEW_FROM)] ? $::env(VIEW_FROM) : "final"}]
source $lib_dir/setup.tcl
source $lib_dir/tree.tcl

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
time_extracted abstract/$::env(VIEW_CORNER)

# Record the mean clock arrival of the registers, by which the top's tree leads the clock pin
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        with_output_to_variable text [list report_arrival -digits 3 [get_full_name $pin]]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "abstract: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
}
set handle [open $views/${design}_$corner.latency w]
puts $handle [format "%.1f" [mean_of $arrivals]]
close $handle
puts [format "abstract: %s mean clock arrival %.1f ps over %d registers" $corner [mean_of $arrivals] [llength $arrivals]]

# Write the timing view of this session's one corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the outline, pins and blockages once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
