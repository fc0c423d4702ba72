# Stage reports

# Unit of an instance: its name without the last level
proc unit_of {pin} {
    set name [get_full_name [get_property $pin instance]]
    if {$name eq ""} {
        return "port"
    }
    set levels [split [regsub -all {\\} $name ""] "./"]
    if {[llength $levels] < 2} {
        return "top"
    }
    return [join [lrange $levels 0 end-1] .]
}

# Worst endpoints with start, end, logic depth and units
proc report_worst_paths {file count} {
    set handle [open $file w]
    puts $handle "slack_ps\tdepth\tstart_unit\tend_unit\tstart\tend"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set start [$path_end startpoint]
        set end [$path_end endpoint]
        set depth 0
        foreach pin [[$path_end path] pins] {
            if {$pin eq $start} {
                break
            }
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr depth
            }
        }
        puts $handle [format "%.1f\t%d\t%s\t%s\t%s\t%s" [expr {[$path_end slack] * 1e12}] $depth \
            [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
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

    set handle [open $reports/${stage}_metrics.json w]
    puts $handle [format "{\"design\": \"%s\", \"stage\": \"%s\", \"wns_ps\": %.1f, \"tns_ps\": %.1f, \"hold_wns_ps\": %s, \"cells\": %d, \"cell_area_um2\": %.1f, \"macro_area_um2\": %.1f, \"utilization\": %.4f}" \
        $design $stage $wns $tns $hold $count $cells $macros $share]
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
