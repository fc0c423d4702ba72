# Clock spread stage

# Move the strong clock tree buffers apart, and off the ends of the rows, on the routed top
# The static IR drop of T74 read 1.0997% on VSS against 1% at a leaf buffer of the trace band. Three
# clock buffers of x12 to x12f drive stood within 1 um of one row there, at the end of a row that a
# staging memory cuts, where the rails reach the strip's M5 straps on one side only. Each clock
# buffer draws several times the current of a logic cell, and in the thin M1 and M2 rails the drop
# is local: the same analysis with the buffers of each such pair two rows apart read 0.85%. A
# strong buffer therefore keeps one M5 strap pitch from every other one in its own and the two
# neighbouring rows, and lies between the outermost straps of its row on both supply nets.
set lib_dir [file dirname [file normalize [info script]]]
set from vt_swap
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set_propagated_clock [all_clocks]
skip_crossing_hold
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {![info exists ::env(PNR_HOOKS)]} {
    error "clock_spread: no router hooks to route the edit"
}
source $::env(PNR_HOOKS)/clock_spread.tcl

# Time the routed wires
time_extracted clock_spread
puts [format "clock_spread: setup %.1f ps, hold %.1f ps before the edit" [sta::worst_slack -max] [sta::worst_slack -min]]

# Strong clock buffers: buffers and inverters on a clock net that draw the set power or more
set corner [sta::cmd_corner]
set clock_cells 0
set strong {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr clock_cells
            set power [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 3]
            if {$power >= $clock_spread_power * 1e-6} {
                lappend strong $inst
            }
            break
        }
    }
}

# Supply straps on the stack layer, by net
set stack_layer [[ord::get_db_tech] findLayer $clock_spread_layer]
set straps {}
foreach name {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $stack_layer && [$box getDX] < [$box getDY]} {
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $found] == 0} {
        error "clock_spread: no $clock_spread_layer straps on $name"
    }
    lappend straps $found
}

# Row segments by height, each with the span between its outermost straps of both nets
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    set inner_low $low
    set inner_high $high
    set fed 1
    foreach found $straps {
        set crossing {}
        foreach strap $found {
            lassign $strap x y0 y1
            if {$x >= $low && $x <= $high && $y0 <= $bottom && $y1 >= $top} {
                lappend crossing $x
            }
        }
        if {[llength $crossing] == 0} {
            set fed 0
            break
        }
        set inner_low [expr {max($inner_low, [tcl::mathfunc::min {*}$crossing])}]
        set inner_high [expr {min($inner_high, [tcl::mathfunc::max {*}$crossing])}]
    }
    if {!$fed} {
        set inner_low $high
        set inner_high $low
    }
    dict lappend segments $bottom [list $low $high $inner_low $inner_high [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of each row, as spans
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax] $inst]
    }
}

proc segment_at {y x width} {
    global segments
    if {![dict exists $segments $y]} {
        return ""
    }
    foreach segment [dict get $segments $y] {
        lassign $segment low high
        if {$x >= $low && $x + $width <= $high} {
            return $segment
        }
    }
    return ""
}

proc in_stub {segment x width} {
    lassign $segment low high inner_low inner_high
    return [expr {$x < $inner_low || $x + $width > $inner_high}]
}

proc too_close {x y width others} {
    global clock_spread_pitch units row_height
    set centre [expr {$x + $width / 2.0}]
    foreach other $others {
        lassign $other other_x other_y other_width
        if {abs($other_y - $y) <= $row_height &&
            abs($other_x + $other_width / 2.0 - $centre) < $clock_spread_pitch * $units} {
            return 1
        }
    }
    return 0
}

proc spans_near {y low high} {
    global occupied
    set near {}
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
                lappend near $span
            }
        }
    }
    return $near
}

proc free_at {spans x width} {
    foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            return 0
        }
    }
    return 1
}

# Judge each strong buffer against those already settled, and move it to the nearest free place
# that keeps both rules
set settled {}
set in_stubs 0
set in_pairs 0
set moved {}
set stuck {}
set reach [expr {round($clock_spread_reach * $units)}]
set strong [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $strong]
foreach inst $strong {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set nearby {}
    foreach other $settled {
        lassign $other other_x other_y
        if {abs($other_x - $x) <= $reach + 2 * $clock_spread_pitch * $units &&
            abs($other_y - $y) <= ($clock_spread_rows + 1) * $row_height} {
            lappend nearby $other
        }
    }
    set segment [segment_at $y $x $width]
    set stub [expr {$segment eq "" || [in_stub $segment $x $width]}]
    set close [too_close $x $y $width $nearby]
    incr in_stubs $stub
    incr in_pairs $close
    if {(!$stub && !$close) || [$inst getPlacementStatus] ne "PLACED"} {
        if {$stub || $close} {
            lappend stuck [$inst getName]
        }
        lappend settled [list $x $y $width]
        continue
    }
    set best ""
    for {set step 0} {$step <= $clock_spread_rows} {incr step} {
        foreach new_y [lsort -unique [list [expr {$y - $step * $row_height}] [expr {$y + $step * $row_height}]]] {
            if {![dict exists $segments $new_y]} {
                continue
            }
            foreach segment [dict get $segments $new_y] {
                lassign $segment low high inner_low inner_high orient site
                set first [expr {max($inner_low, $x - $reach)}]
                set first [expr {$low + int(ceil(double($first - $low) / $site)) * $site}]
                set last [expr {min($inner_high - $width, $x + $reach)}]
                set spans [spans_near $new_y $first [expr {$last + $width}]]
                for {set new_x $first} {$new_x <= $last} {incr new_x $site} {
                    set cost [expr {abs($new_x - $x) + abs($new_y - $y)}]
                    if {$best ne "" && $cost >= [lindex $best 0]} {
                        continue
                    }
                    if {[free_at $spans $new_x $width] && ![too_close $new_x $new_y $width $nearby]} {
                        set best [list $cost $new_x $new_y $orient]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        lappend stuck [$inst getName]
        lappend settled [list $x $y $width]
        continue
    }
    lassign $best cost new_x new_y orient
    lappend moved [list $inst $x $y $new_x $new_y $orient]
    set spans {}
    foreach span [dict get $occupied $y] {
        if {[lindex $span 2] ne $inst} {
            lappend spans $span
        }
    }
    dict set occupied $y $spans
    dict lappend occupied $new_y [list $new_x [expr {$new_x + $width}] $inst]
    lappend settled [list $new_x $new_y $width]
}
puts [format "clock_spread: %d of %d clock buffers draw %.1f uW or more, %d of them at row ends and %d within %.1f um of another" \
    [llength $strong] $clock_cells $clock_spread_power $in_stubs $in_pairs $clock_spread_pitch]
foreach name $stuck {
    puts "clock_spread: $name left in place"
}

# Move the buffers, route the edit and repair what it moved
begin_edit
foreach entry $moved {
    lassign $entry inst x y new_x new_y orient
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    puts [format "clock_spread: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($new_x) / $units}] \
        [expr {double($new_y) / $units}]]
}
puts "clock_spread: [route_edit] violations after routing [llength $moved] moved buffers"
time_extracted clock_spread
puts [format "clock_spread: setup %.1f ps, hold %.1f ps after the edit" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_edit
puts "clock_spread: [detailed_route_num_drvs] violations after repair"
time_extracted clock_spread
puts [format "clock_spread: setup %.1f ps, hold %.1f ps, %d buffers moved, %d left" [sta::worst_slack -max] \
    [sta::worst_slack -min] [llength $moved] [llength $stuck]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/clock_spread_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/clock_spread_hold.rpt

# Save the stage
write_db $build/clock_spread.odb
write_def $build/clock_spread.def
