# Wire estimates against extraction

# Read the slow corner and the routed level
foreach lib $::env(RC_FIT_LIBS) {
    read_liberty $lib
}
if {[string match *.def $::env(RC_FIT_LAYOUT)]} {
    foreach lef $::env(RC_FIT_LEFS) {
        read_lef $lef
    }
    read_def $::env(RC_FIT_LAYOUT)
} else {
    read_db $::env(RC_FIT_LAYOUT)
}

# Count port budgets from the built tree's mean arrival, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]

# Mark the clock nets
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}

# Mark the nets that case analysis holds constant
set constant_nets [dict create]
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::Pin_is_driver $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set constant_nets [get_full_name $net] 1
        }
    }
}
puts "rc_fit: [dict size $constant_nets] nets held constant by case analysis"

# Measure routed length by layer and vias by lower layer
set routed [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layers [dict create]
    set vias [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr vias [[$via getBottomLayer] getName]
            continue
        }
        # Take the centre line: a segment's box runs half a width past each end
        set dx [$shape getDX]
        set dy [$shape getDY]
        set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $layers $layer]} {
            dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
    dict set routed [$net getName] [list $layers $vias]
}
puts "rc_fit: [dict size $routed] routed nets"

# Worst wire delay from the driver to any load, over both transitions
proc wire_delay {net scene} {
    set worst ""
    set pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
        lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
        if {![sta::Pin_is_driver $pin]} {
            continue
        }
        foreach edge [get_timing_edges -from $pin] {
            foreach arc [$edge timing_arcs] {
                set delay [$edge arc_delay $arc $scene max]
                if {$worst eq "" || $delay > $worst} {
                    set worst $delay
                }
            }
        }
    }
    if {$worst eq ""} {
        return NA
    }
    return [format %.4f [expr {$worst * 1e12}]]
}

# Loads of a net: its cells' inputs and the level's outputs
proc load_count {net} {
    set count 0
    set pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
        lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
        if {![sta::Pin_is_driver $pin]} {
            incr count
        }
    }
    return $count
}

# Record capacitance and delay of every net with the given parasitics
proc record_nets {scene} {
    set values [dict create]
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set cap [format %.5f [expr {[$net wire_capacitance $scene max] * 1e15}]]
        dict set values $name [list $cap [wire_delay $net $scene]]
    }
    return $values
}

# Time the placement estimate
estimate_parasitics -placement
set placement [record_nets $scene]
puts "rc_fit: [dict size $placement] nets with the placement estimate"

# Route globally again on the level's layers and time that estimate
# The global router leaves nets that already have wires alone, so the measured wires are removed first.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $::env(RC_FIT_LAYERS) -clock $::env(RC_FIT_LAYERS)
foreach {layer adjustment} $::env(RC_FIT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
report_wire_length -net [get_nets *] -global_route -file $::env(RC_FIT_ROUTES)
estimate_parasitics -global_routing
set global_route [record_nets $scene]
puts "rc_fit: [dict size $global_route] nets with the global route estimate"

# Time the extraction
read_spef $::env(RC_FIT_SPEF)

# Count drivers that the extraction leaves out, where their net has a load. The global route
# estimate stays on a net that the SPEF leaves out, so this count can read low, and the script
# also looks each loaded net up in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts 0
set missing [dict create]
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
        incr counts
        continue
    }
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        dict set missing [get_full_name $net] 1
    }
}
if {$counts != 2} {
    error "no counts of unannotated drivers in: $annotation"
}
puts "rc_fit: [dict size $missing] loaded nets without extracted parasitics"
set extracted [record_nets $scene]
puts "rc_fit: [dict size $extracted] nets with the extraction"

# Write one row a net
set handle [open $::env(RC_FIT_TABLE) w]
puts $handle [join {net clock constant annotated loads hpwl_um layers_um vias placement_ff global_route_ff extracted_ff \
    placement_ps global_route_ps extracted_ps} "\t"]
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    set layers {}
    set vias {}
    if {[dict exists $routed [$db_net getName]]} {
        lassign [dict get $routed [$db_net getName]] layers vias
    }
    set box [$db_net getTermBBox]
    set hpwl [expr {$box eq "NULL" ? 0.0 : double([$box dx] + [$box dy]) / $dbu}]
    set layer_text [join [lmap {layer length} $layers {format %s=%.3f $layer $length}] ,]
    set via_text [join [lmap {layer count} $vias {format %s=%d $layer $count}] ,]
    lassign [dict get $placement $name] placement_cap placement_delay
    lassign [dict get $global_route $name] global_cap global_delay
    lassign [dict get $extracted $name] extracted_cap extracted_delay
    puts $handle [join [list $name [dict exists $clock_nets $name] [dict exists $constant_nets $name] \
        [expr {![dict exists $missing $name]}] [load_count $net] [format %.3f $hpwl] $layer_text $via_text \
        $placement_cap $global_cap $extracted_cap $placement_delay $global_delay $extracted_delay] "\t"]
}
close $handle
puts "rc_fit: wrote $::env(RC_FIT_TABLE)"
