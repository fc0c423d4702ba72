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

# Pad the logic that feeds the registers of crowded units, back to the registers before it
if {[info exists place_cone_padding]} {
    foreach {pattern sites} $place_cone_padding {
        set cone [dict create]
        set queue {}
        foreach inst [get_cells -hierarchical $pattern] {
            foreach pin [[sta::sta_to_db_inst $inst] getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
        while {[llength $queue] > 0} {
            set net [lindex $queue end]
            set queue [lreplace $queue end end]
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [$inst getMaster]
                if {![$pin isOutputSignal] || [$master isBlock] || [$master isSequential]
                    || [dict exists $cone [$inst getName]]} {
                    continue
                }
                dict set cone [$inst getName] 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
        puts "place: padding [dict size $cone] cells that feed $pattern by $sites sites"
        set_placement_padding -instances [get_cells [dict keys $cone]] -left $sites -right $sites
    }
}

# Place with timing
global_placement -density $place_density -skip_io -timing_driven

# Move the cells that the level keeps at the die centre, for detailed placement to settle
if {[info exists place_at_centre]} {
    set die [[ord::get_db_block] getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach pattern $place_at_centre {
        set moved 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation $centre_x $centre_y
                incr moved
            }
        }
        if {$moved == 0} {
            error "place: no cell matches $pattern"
        }
        puts "place: $moved cells of $pattern moved to the die centre"
    }
}

# Stitch the scan chains by location
# Stitching after the only global placement keeps the chains' wires from pulling flops away from
# their ports: a second placement after stitching cost 29 ps at the partition's output registers.
stitch_scan_chains $scan_chains $build/reports/scan_chains.txt

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair slews, loads and setup
# Free the scan enable for the design repair, because its functional value of 0 leaves the scan
# wires constant and unseen, and sign-off holds them to the slew limits all the same. The wires to
# the partitions' scan pins read no length in this estimate, so the shift-hold stage repairs them
# on their routes.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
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
