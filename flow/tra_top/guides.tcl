# Top placement guides

# Keep each named stage in a box where its data flow wants it. The boxes are inclusive regions:
# other cells may share them, and the repair buffers that join no region are not pushed out.
# Exclusive fences would leave those buffers to be legalized far from their nets.

# Sort the staged instances into their groups by name
set group_pattern {^(g_partition\[\d+\]\.(stat_stage|cfg_stage|u_shadow)|g_transport\[\d+\]|g_data_lane\[\d+\]\.(u_out|epoch_pin)|g_record_lane\[\d+\]\.(transport|u_gate|epoch_pin|u_out|u_stage))}
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp $group_pattern [string map {\\ ""} [$inst getName]] -> key]} {
        dict lappend groups $key $inst
    }
}

# Signal nets of an instance, and those one logic cell beyond it on either side
proc nets_around {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend nets $net
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set master [$cell getMaster]
            if {$cell eq $inst || [$master isBlock] || [$master isSequential]} {
                continue
            }
            # Step back through the cell that drives an input, or on through a cell that an output drives
            if {[$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal]} {
                foreach far [$cell getITerms] {
                    if {$far ne $other && [$far getNet] ne "NULL" && [[$far getNet] getSigType] eq "SIGNAL"
                        && [$far isInputSignal] == [$iterm isInputSignal]} {
                        lappend nets [$far getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Centre and extent of the pins near a group, on a macro master or on ports, whose names match a pattern
proc joined_pins {insts master pattern} {
    set xs {}
    set ys {}
    set seen [dict create]
    foreach inst $insts {
        foreach net [nets_around $inst] {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set boxes {}
            if {$master eq "port"} {
                foreach bterm [$net getBTerms] {
                    if {[string match $pattern [$bterm getName]]} {
                        lappend boxes [$bterm getBBox]
                    }
                }
            } else {
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq $master
                        && [string match $pattern [[$other getMTerm] getName]]} {
                        lappend boxes [$other getBBox]
                    }
                }
            }
            foreach box $boxes {
                lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {![llength $xs]} {
        error "guides: [[lindex $insts 0] getName] is not near $pattern of $master"
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Cell area of a group
proc group_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Core area of a box that macros and their halos leave free
set macro_boxes {}
foreach inst [concat $partitions $staging] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
proc free_area {x0 y0 x1 y1} {
    global macro_boxes
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes {
        lassign $box left bottom right top
        set dx [expr {min($x1, $right) - max($x0, $left)}]
        set dy [expr {min($y1, $top) - max($y0, $bottom)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - $dx * $dy}]
        }
    }
    return $area
}

# Put a group in a box of a given width, grown from one edge until the group fits at the guide density
# The box starts at y and grows up, or down with a negative direction, and stays inside the core.
proc guide_box {name insts x_left x_right y direction} {
    global core_left core_width core_bottom core_top row_height guide_density guide_min_rows
    set x0 [expr {max($core_left, $x_left)}]
    set x1 [expr {min($core_left + $core_width, $x_right)}]
    set need [expr {[group_area $insts] / $guide_density}]
    set rows $guide_min_rows
    while 1 {
        set height [expr {$rows * $row_height}]
        if {$direction > 0} {
            set y0 $y
            set y1 [expr {min($core_top, $y + $height)}]
            set edge [expr {$y1 >= $core_top}]
        } else {
            set y0 [expr {max($core_bottom, $y - $height)}]
            set y1 $y
            set edge [expr {$y0 <= $core_bottom}]
        }
        if {[free_area $x0 $y0 $x1 $y1] >= $need || $edge} {
            break
        }
        incr rows
    }
    if {[free_area $x0 $y0 $x1 $y1] < $need} {
        error "guides: $name needs [format %.0f $need] um2 and its box has less"
    }

    global guide_boxes
    foreach other $guide_boxes {
        lassign $other left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            error "guides: $name overlaps an earlier guide"
        }
    }
    lappend guide_boxes [list $x0 $y0 $x1 $y1]

    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst $insts {
        $region addInst $inst
    }
    puts [format "guides: %-32s %4d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] $x0 $y0 $x1 $y1]
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
}

set guide_boxes {}

proc group_of {key} {
    global groups
    if {![dict exists $groups $key]} {
        error "guides: the netlist has no $key"
    }
    return [dict get $groups $key]
}

# Fix the anchors: the partitions' north edge, the control block's pins and the merge in the strip
set partition_top [expr {$partition_y + $partition_height + $macro_halo}]
set xs {}
set ys {}
foreach port [get_ports s_axil_*] {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set control_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set control_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set merge_x [expr {$core_left + $core_width / 2}]
set merge_y [expr {($partition_top + $staging_y) / 2}]
puts [format "guides: control pins at (%.1f %.1f), merge at (%.1f %.1f)" $control_x $control_y $merge_x $merge_y]

# Statistics and configuration stages on each partition's north edge, the copies halfway to control
for {set p 0} {$p < [llength $partitions]} {incr p} {
    set west [lindex $partition_x $p]

    set insts [group_of "g_partition\[$p\].stat_stage"]
    lassign [joined_pins $insts tra_part stat_*] x y first last
    guide_box "stat_stage_$p" $insts $first $last $partition_top 1

    # The configuration pins are on the partition's west edge, so its stage takes the west end.
    set insts [group_of "g_partition\[$p\].cfg_stage"]
    lassign [guide_box "cfg_stage_$p" $insts $west [expr {$west + $guide_width}] $partition_top 1] stage_x stage_y

    set insts [group_of "g_partition\[$p\].u_shadow"]
    set x [expr {($control_x + $stage_x) / 2}]
    set y [expr {($control_y + $stage_y) / 2}]
    guide_box "shadow_$p" $insts [expr {$x - $guide_width / 2}] [expr {$x + $guide_width / 2}] \
        [expr {max($partition_top, $y - $guide_min_rows * $row_height / 2)}] 1
}

# Record transport halfway in x from each channel's record pins to the merge, in a band above the
# partitions' own stages
# Boxes at the middle of the strip's height cut through the merge and pulled its queues apart.
for {set c 0} {$c < $lanes} {incr c} {
    set insts [group_of "g_transport\[$c\]"]
    lassign [joined_pins $insts tra_part rec_*] x y
    set x [expr {($x + $merge_x) / 2}]
    guide_box "record_transport_$c" $insts [expr {$x - $guide_width / 2}] [expr {$x + $guide_width / 2}] \
        [expr {$partition_top + $guide_min_rows * $row_height}] 1
}

# Merge base at the merge
# Its time line is a chain of registers that only delays the time, and the placer strung it through
# a channel between partitions towards the time pins, 670 um from the queues that read its end. The
# first two stages stay free to carry the time from the pins.
set base_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_merge.u_base.*" $name] && ![regexp {^u_merge\.u_base\.time_line\[[01]\]} $name]} {
        lappend base_insts $inst
    }
}
if {![llength $base_insts]} {
    error "guides: the netlist has no u_merge.u_base"
}
guide_box "merge_base" $base_insts [expr {$merge_x - $guide_width / 2}] [expr {$merge_x + $guide_width / 2}] $merge_y 1

# Data-lane slices and epoch flops under their trace pins
# A record lane's output slice and epoch flop join the data lane whose pins are nearest its own,
# since the two kinds of pins share the north edge.
set spans {}
set lane_insts [dict create]
for {set c 0} {$c < $lanes} {incr c} {
    set insts [concat [group_of "g_data_lane\[$c\].u_out"] [group_of "g_data_lane\[$c\].epoch_pin"]]
    lassign [joined_pins $insts port trace_data*] x y first last
    dict set lane_insts $c $insts
    lappend spans [list $first $last]
}
for {set k 0} {$k < $lanes} {incr k} {
    set insts [concat [group_of "g_record_lane\[$k\].epoch_pin"] [group_of "g_record_lane\[$k\].u_out"]]
    lassign [joined_pins $insts port trace_rec*] x y
    set nearest 0
    set best ""
    for {set c 0} {$c < $lanes} {incr c} {
        lassign [lindex $spans $c] first last
        set distance [expr {$x < $first ? $first - $x : ($x > $last ? $x - $last : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $c
        }
    }
    dict lappend lane_insts $nearest {*}$insts
}
for {set c 0} {$c < $lanes} {incr c} {
    lassign [lindex $spans $c] first last
    guide_box "data_lane_$c" [dict get $lane_insts $c] $first $last $core_top -1
}

# Crossbar-to-staging transport and the staging logic just under its lane's staging memory
for {set k 0} {$k < $lanes} {incr k} {
    set insts [concat [group_of "g_record_lane\[$k\].transport"] [group_of "g_record_lane\[$k\].u_gate"] \
        [group_of "g_record_lane\[$k\].u_stage"]]
    set box [[lindex $staging $k] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    guide_box "lane_transport_$k" $insts [expr {$x - $guide_width}] [expr {$x + $guide_width}] \
        [expr {[microns [$box yMin]] - $macro_halo}] -1
}

