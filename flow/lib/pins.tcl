# Pin placement helpers

# Bits of a bus, lowest first
proc bus_bits {name first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Width of a bus port
proc bus_width {name} {
    return [llength [get_ports "$name\[*\]"]]
}

# Track positions of a layer across an edge, in microns
proc edge_slots {layer edge begin end step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set slots {}
    set index 0
    foreach track $tracks {
        set position [expr {double($track) / $dbu}]
        if {$position >= $begin && $position <= $end} {
            if {$index % $step == 0} {
                lappend slots [list $position $layer]
            }
            incr index
        }
    }
    return $slots
}

# Spread ordered ports evenly over the tracks of an edge stretch
proc place_edge_pins {ports edge layers begin end {step 2}} {
    set slots {}
    foreach layer $layers {
        set slots [concat $slots [edge_slots $layer $edge $begin $end $step]]
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$count > [llength $slots]} {
        error "pins: $count ports need more than the [llength $slots] tracks on the $edge edge from $begin to $end"
    }
    set die [ord::get_die_area]
    set spacing [expr {double([llength $slots]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {int(($i + 0.5) * $spacing)}]] position layer
        switch $edge {
            south {set location [list $position [lindex $die 1]]}
            north {set location [list $position [lindex $die 3]]}
            west {set location [list [lindex $die 0] $position]}
            east {set location [list [lindex $die 2] $position]}
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
}
