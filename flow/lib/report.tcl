# Stage reports

# Unit of an instance: a macro's own name, else its name without the last level
proc unit_of {pin} {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {$name eq ""} {
        return "port"
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return $name
    }
    set levels [split [regsub -all {\\} $name ""] "./"]
    if {[llength $levels] < 2} {
        return "top"
    }
    return [join [lrange $levels 0 end-1] .]
}

# Location of a pin or port in database units
proc pin_xy {pin} {
    if {[get_property $pin is_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Worst endpoints with start, end, logic depth, wire length and units
# The wire length adds up the distances between the pins along the path, as a router without detours
# would join them.
proc report_worst_paths {file count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $file w]
    puts $handle "slack_ps\tdepth\twire_um\tstart_unit\tend_unit\tstart\tend"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set start [$path_end startpoint]
        set end [$path_end endpoint]
        set depth 0
        set wire 0
        set previous ""
        foreach pin [[$path_end path] pins] {
            set here [pin_xy $pin]
            if {$previous ne ""} {
                set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            }
            set previous $here
            if {$pin eq $start} {
                break
            }
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr depth
            }
        }
        puts $handle [format "%.1f\t%d\t%.0f\t%s\t%s\t%s\t%s" [expr {[$path_end slack] * 1e12}] $depth \
            [expr {double($wire) / $dbu}] [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
    }
    close $handle
}

# Utilization: standard cells and taps over the core less macros, fill and decap left out
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    return [list $count $cells $macros [expr {$cells / ($core_area - $macros)}]]
}

# Supply pins of cells and macros that no net joins
proc unconnected_supplies {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# Macros that are not fixed, leave the die or overlap another macro
proc illegal_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "[$inst getName] leaves the die"
        }
        foreach other $macros {
            if {$other eq $inst} {
                break
            }
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    return $faults
}

proc report_stage {stage} {
    global build design
    set reports $build/reports
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
    report_worst_paths $reports/${stage}_paths.tsv 200
    report_design_area > $reports/${stage}_area.rpt

    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    lassign [utilization] count cells macros share

    # Time hold only where the fast corner is loaded and the clocks are propagated
    set hold null
    if {"FF" in $::corners} {
        set hold [format %.1f [sta::worst_slack -min]]
        report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
    }

    # Count supply pins on no net and misplaced macros
    set supplies [unconnected_supplies]
    set illegal [illegal_macros]
    foreach fault $illegal {
        puts "place: macro $fault"
    }
    puts "place: $supplies supply pins on no net, [llength $illegal] illegal macros"

    set handle [open $reports/${stage}_metrics.json w]
    puts $handle [format "{\"design\": \"%s\", \"stage\": \"%s\", \"wns_ps\": %.1f, \"tns_ps\": %.1f, \"hold_wns_ps\": %s, \"cells\": %d, \"cell_area_um2\": %.1f, \"macro_area_um2\": %.1f, \"utilization\": %.4f, \"unconnected_supply_pins\": %d, \"illegal_macros\": %d}" \
        $design $stage $wns $tns $hold $count $cells $macros $share $supplies [llength $illegal]]
    close $handle
    set hold_text [expr {$hold eq "null" ? "hold not timed" : "hold $hold ps"}]
    puts [format "timing: %s %s WNS %.1f ps, TNS %.1f ps, %s, %d cells, %.0f um2, utilization %.1f%%" \
        $design $stage $wns $tns $hold_text $count $cells [expr {100 * $share}]]
}

# Global route of a copy of the stage, for overflow and crowding; the saved database keeps no routes
proc report_congestion {stage} {
    global build
    global_route -allow_congestion -verbose -congestion_report_file $build/reports/${stage}_congestion.rpt
}
