# Top clock trunk and H-tree

proc to_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock buffer at a point in microns, driven from a net; returns its output net
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [to_dbu [expr {$x - [to_microns [$cell getWidth]] / 2}]] \
        [to_dbu [expr {$y - [to_microns [$cell getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers spaced evenly along an L-shaped path, x first, none further apart than span; returns the
# last output net
proc buffer_run {name master input from to span} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $span - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set way [expr {$length * $step / $count}]
        if {$way <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? $way : -$way)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($way - $across)}]
        }
        set net [clock_buffer ${name}_$step $master $net $x $y]
    }
    return $net
}

# Pin centre in microns
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [to_microns $x] [to_microns $y]]
}

# Clock pins of the partitions on a net, west to east
proc partition_pins {net master} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $master} {
            lappend pins [list [lindex [pin_centre $iterm] 0] $iterm]
        }
    }
    return [lmap entry [lsort -real -index 0 $pins] {lindex $entry 1}]
}

# Strip above the partitions, cut into one column over each partition and rows of equal height
# Each region is {column row x_low y_low x_high y_high tap_x tap_y}.
proc strip_regions {partition_pins rows} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bottom 0.0
    set centres {}
    foreach pin $partition_pins {
        set box [[$pin getInst] getBBox]
        set bottom [expr {max($bottom, [to_microns [$box yMax]])}]
        lappend centres [lindex [pin_centre $pin] 0]
    }
    set top [to_microns [$core yMax]]
    set height [expr {($top - $bottom) / $rows}]
    set regions {}
    set count [llength $centres]
    for {set column 0} {$column < $count} {incr column} {
        set x [lindex $centres $column]
        set low [expr {$column == 0 ? [to_microns [$core xMin]] : ([lindex $centres $column-1] + $x) / 2}]
        set high [expr {$column == $count - 1 ? [to_microns [$core xMax]] : ($x + [lindex $centres $column+1]) / 2}]
        for {set row 0} {$row < $rows} {incr row} {
            set y_low [expr {$bottom + $row * $height}]
            lappend regions [list $column $row $low $y_low $high [expr {$y_low + $height}] $x \
                [expr {$y_low + $height / 2}]]
        }
    }
    return $regions
}

# Region that holds a point, the nearest one for points outside the strip
proc region_of {regions x y} {
    set best ""
    set distance 0
    foreach region $regions {
        lassign $region column row x_low y_low x_high y_high
        set dx [expr {$x < $x_low ? $x_low - $x : ($x > $x_high ? $x - $x_high : 0)}]
        set dy [expr {$y < $y_low ? $y_low - $y : ($y > $y_high ? $y - $y_high : 0)}]
        set here [expr {$dx + $dy}]
        if {$best eq "" || $here < $distance} {
            set best "$column.$row"
            set distance $here
        }
    }
    return $best
}

# Build the trunk from the clock port to the centre, the H-tree to one point over each partition,
# the partition pins and a riser into each strip column with a tap at the centre of each region.
# Returns a dict: partition pins by column, riser nets by column, tap nets by region.
proc build_htree {port partition_master regions settings} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    dict with settings {}

    # Take every sink off the port net
    set sinks {}
    foreach iterm [$root getITerms] {
        lappend sinks $iterm
    }
    set partitions [partition_pins $root $partition_master]
    foreach iterm $sinks {
        $iterm disconnect
    }

    # Points of the tree: one column point over each partition pin, the H-tree's centre between
    set columns {}
    foreach pin $partitions {
        lappend columns [lindex [pin_centre $pin] 0]
    }
    set count [llength $columns]
    if {$count != 4} {
        error "clock: the H-tree is laid for 4 partitions, found $count"
    }
    set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
    set die [$block getDieArea]
    set centre_y [to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
    set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
    set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
    puts [format "clock: H-tree centre %.1f %.1f um, quarters %.1f and %.1f um, columns %s" \
        $centre_x $centre_y $west_x $east_x [join [lmap x $columns {format %.1f $x}] " "]]

    # Buffer the trunk to the centre
    set port_box [[$block findBTerm $port] getBBox]
    set port_xy [list [to_microns [$port_box xMin]] [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
    set centre [buffer_run clock_trunk $trunk_buffer $root $port_xy [list $centre_x $centre_y] $trunk_span]

    # Split to the quarters, then to the columns, with equal runs on each side
    set column_nets {}
    foreach side {west east} quarter_x [list $west_x $east_x] pair {{0 1} {2 3}} {
        set quarter [buffer_run clock_h_$side $trunk_buffer $centre [list $centre_x $centre_y] \
            [list $quarter_x $centre_y] $trunk_span]
        foreach column $pair {
            lappend column_nets [buffer_run clock_h_$column $trunk_buffer $quarter [list $quarter_x $centre_y] \
                [list [lindex $columns $column] $centre_y] $trunk_span]
        }
    }

    # Join each partition pin to its column point
    set result [dict create]
    for {set column 0} {$column < 4} {incr column} {
        set net [lindex $column_nets $column]
        [lindex $partitions $column] connect $net
        dict set result partition $column [lindex $partitions $column]
        dict set result column_net $column $net
    }

    # Rise into each strip column and split to the taps of its regions, all runs equal
    set rows [expr {[llength $regions] / 4}]
    for {set column 0} {$column < 4} {incr column} {
        set taps [lsearch -all -inline -index 0 $regions $column]
        set y_low [lindex [lindex $taps 0] 7]
        set y_high [lindex [lindex $taps end] 7]
        set riser_y [expr {($y_low + $y_high) / 2}]
        set x [lindex $columns $column]
        set riser [buffer_run clock_riser_$column $trunk_buffer [lindex $column_nets $column] \
            [list $x $centre_y] [list $x $riser_y] $trunk_span]
        dict set result riser $column $riser
        foreach region $taps {
            lassign $region column row x_low y_low x_high y_high tap_x tap_y
            set tap [buffer_run clock_tap_${column}_$row $tap_buffer $riser [list $x $riser_y] \
                [list $tap_x $tap_y] $trunk_span]
            dict set result tap "$column.$row" $tap
        }
    }

    # Hang every other sink on the tap of its region, and hand back the macros' clock pins
    set moved 0
    set loose {}
    foreach iterm $sinks {
        if {$iterm in $partitions} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend loose $iterm
            continue
        }
        lassign [pin_centre $iterm] x y
        $iterm connect [dict get $result tap [region_of $regions $x $y]]
        incr moved
    }
    dict set result macro_pins $loose
    puts "clock: $moved sinks on [llength $regions] region taps, [llength $partitions] partition pins on the H-tree, [llength $loose] macro clock pins kept off"
    return $result
}

# Clock pins of the level's own registers, split by whether a clock gate lies between them and the tap
proc register_groups {} {
    set free {}
    set gated {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set behind_gate 0
        set net [$iterm getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set behind_gate 1
                break
            }
            if {![string match BUF* $master] || [string match clock_* [$driver getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$behind_gate} {
            lappend gated [get_full_name $pin]
        } else {
            lappend free [get_full_name $pin]
        }
    }
    return [list $free $gated]
}

# Top registers on the paths of the matching ports and of the partitions' signal pins
proc port_register_sets {patterns partition_master clock_port} {
    set block [ord::get_db_block]
    set ports {}
    foreach port [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
                lappend ports {*}[registers_through_buffers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]]
                break
            }
        }
    }
    set boundary {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name eq $clock_port || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lappend boundary {*}[registers_through_buffers [$iterm getNet] [$iterm isOutputSignal]]
        }
    }
    return [list [lsort -unique $ports] [lsort -unique $boundary]]
}

# Arrival at the partition pins against the top's register mean, and the gap that the partition's own
# latency asks for
proc partition_error {pins registers latency corner} {
    set mean [mean_of [lmap name $registers {clock_arrival $name $corner}]]
    set pin_mean [mean_of [lmap name $pins {clock_arrival $name $corner}]]
    return [expr {$pin_mean + [dict get $latency $corner] - $mean}]
}

# Net that feeds the driver of a clock net, or NULL at the root
proc clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![is_tree_node [$inst getMaster]]} {
        return NULL
    }
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# Hang each macro clock pin on the nearest net one buffer above the registers, among the nets that
# the taps reach through buffers alone. A net behind a clock gate would clock the macro only while
# that gate is enabled.
proc hang_macro_clocks {pins tap_nets} {
    set candidates {}
    set queue $tap_nets
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set above_leaves 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach child [node_outputs $inst] {
                lappend queue $child
                foreach load [$child getITerms] {
                    if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                        set above_leaves 1
                    }
                }
            }
        }
        if {$above_leaves && [$net getFirstOutput] ne "NULL"} {
            lassign [[$net getFirstOutput] getAvgXY] found x y
            lappend candidates [list $net $x $y]
        }
    }
    if {[llength $candidates] == 0} {
        error "clock: no ungated net above the leaves"
    }
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set best ""
        set distance 0
        foreach candidate $candidates {
            lassign $candidate net net_x net_y
            set here [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best eq "" || $here < $distance} {
                set best $net
                set distance $here
            }
        }
        $pin connect $best
    }
    puts "clock: [llength $pins] macro clock pins hung on ungated nets one buffer above the registers"
}

# Clock pins of the registers below a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[is_register $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[is_tree_node $master]} {
                lappend queue {*}[node_outputs $inst]
            }
        }
    }
    return $pins
}

# Delay the regions whose registers come early to the latest region, with buffers after their taps:
# one buffer first, then as many as that one gained
proc even_regions {taps master corner tolerance} {
    set members [dict create]
    dict for {region net} $taps {
        dict set members $region [registers_below $net]
    }
    set gains [dict create]
    set added [dict create]
    for {set round 0} {$round < 5} {incr round} {
        set means [dict create]
        dict for {region pins} $members {
            dict set means $region [mean_of [lmap name $pins {clock_arrival $name $corner}]]
        }
        if {$round > 0} {
            dict for {region count} $last {
                set gain [expr {([dict get $means $region] - [dict get $previous $region]) / $count}]
                if {$gain > 1} {
                    dict set gains $region $gain
                }
            }
        }
        puts "clock: $corner region means [join [lmap {region mean} $means {format "%s %.1f" $region $mean}] {, }]"
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set changed 0
        set last [dict create]
        dict for {region mean} $means {
            set gap [expr {$latest - $mean}]
            if {$gap <= $tolerance} {
                continue
            }
            set count 1
            if {[dict exists $gains $region] && [dict get $gains $region] > 1} {
                set count [expr {round($gap / [dict get $gains $region])}]
            }
            if {$count > 0} {
                set index [expr {[dict exists $added $region] ? [dict get $added $region] : 0}]
                insert_delay [dict get $taps $region] $master $count clock_region_delay_[string map {. _} $region]_$index
                dict incr added $region $count
                dict set last $region $count
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        set previous $means
        estimate_parasitics -placement
    }
    return $added
}

# Give the divider a branch of its own from the tree net that comes latest while still early enough
# for the divided clock's registers to land on the core registers' mean. The branch climbs while
# those registers come late and takes buffers while they come early.
proc branch_divider {clock_pin divided core master corner tolerance} {
    set target [mean_of [lmap name $core {clock_arrival $name $corner}]]
    set pin_name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set lag [expr {[mean_of [lmap name $divided {clock_arrival $name $corner}]] - [clock_arrival $pin_name $corner]}]
    set wanted [expr {$target - $lag}]

    # Find the tree net, leaf side first
    set source NULL
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        if {[net_driver_arrival $net $corner] < $wanted - 30} {
            set source $net
            break
        }
        set net [clock_parent $net]
    }
    if {$source eq "NULL"} {
        error "clock: no tree net early enough for the divider"
    }
    $clock_pin disconnect
    set branch [clock_buffer clock_divider_branch $master $source {*}[net_driver_place $source]]
    $clock_pin connect $branch
    set branch_input [[[$branch getFirstOutput] getInst] findITerm A]

    # Climb or pad until the divided clock's registers reach the mean
    set added 0
    set gain 0
    for {set round 0} {$round < 16} {incr round} {
        estimate_parasitics -placement
        set arrival [mean_of [lmap name $divided {clock_arrival $name $corner}]]
        if {$added > 0 && $gain == 0} {
            set gain [expr {($arrival - $before) / $added}]
        }
        set gap [expr {$target - $arrival}]
        if {abs($gap) <= $tolerance} {
            break
        }
        if {$gap < 0} {
            set parent [clock_parent $source]
            if {$parent eq "NULL"} {
                break
            }
            set source $parent
            $branch_input disconnect
            $branch_input connect $source
            lassign [net_driver_place $source] x y
            [$branch_input getInst] setLocation [to_dbu $x] [to_dbu $y]
        } else {
            set count [expr {$gain > 1 ? max(1, round($gap / $gain)) : 1}]
            insert_delay NULL $master $count clock_divider_delay_$round [get_pins $pin_name]
            if {$added == 0} {
                set before $arrival
            }
            incr added $count
        }
    }
    puts [format "clock: divider branch from %s with %d delay buffers, %s registers %.1f ps against the core mean %.1f ps at %s" \
        [$source getName] $added [llength $divided] $arrival $target $corner]
    if {abs($target - $arrival) > $tolerance} {
        puts [format "clock: divider branch misses the core mean by %.1f ps, more than %.1f ps" \
            [expr {$target - $arrival}] $tolerance]
    }
}

# Arrival at the driver of a tree net, or at its port
proc net_driver_arrival {net corner} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [clock_arrival [[lindex [$net getBTerms] 0] getName] $corner]
    }
    return [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $corner]
}

# Place of the driver of a tree net, or of its port, in microns
proc net_driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [pin_centre $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [to_microns [$box xMax]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Figures by corner, as text
proc format_corners {values} {
    return [join [lmap {corner value} $values {format "%s %.1f ps" $corner $value}] ", "]
}

# Registers behind a clock gate, through the buffers of its tree, and those buffers
proc gate_subtree {gate} {
    set registers {}
    set buffers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $buffers]
}

# Mean clock arrival of a gate's registers, from the first and the last of them
proc gate_arrival {pins corner} {
    mean_of [lmap pin [list [lindex $pins 0] [lindex $pins end]] {clock_arrival $pin $corner}]
}

# Move the delay of each small gate's tree ahead of the gate
# Each clock gate that clocks at most fanout registers drives them itself, as the given cell, and its
# clock input is padded with buffers until its registers come back to where the balanced tree put them.
# The registers keep their arrival, and the gate's own clock comes that much later.
proc late_gates {fanout cell master corner tolerance} {
    set block [ord::get_db_block]
    set direct [[ord::get_db] findMaster $cell]
    if {$direct eq "NULL"} {
        error "clock: no cell $cell"
    }

    # Record each small gate's registers and their arrival
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [gate_subtree $inst] registers buffers
        if {[llength $registers] == 0 || [llength $registers] > $fanout} {
            continue
        }
        set pins [lmap iterm $registers {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend gates [dict create gate $inst pins $pins buffers $buffers target [gate_arrival $pins $corner]]
    }

    # Take the buffers out from behind the gates
    set removed 0
    foreach entry $gates {
        set gate [dict get $entry gate]
        set gated_net [[$gate findITerm GCLK] getNet]
        foreach pin [dict get $entry pins] {
            set iterm [$block findITerm $pin]
            if {[$iterm getNet] ne $gated_net} {
                $iterm disconnect
                $iterm connect $gated_net
            }
        }
        foreach buffer [lreverse [dict get $entry buffers]] {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
        $gate swapMaster $direct
    }
    estimate_parasitics -placement

    # Pad each gate's clock input, one buffer first to learn its delay, then as many as the rest asks for
    set padded 0
    foreach round {0 1 2} {
        set added 0
        set index 0
        foreach entry $gates {
            set gate [dict get $entry gate]
            set early [expr {[dict get $entry target] - [gate_arrival [dict get $entry pins] $corner]}]
            dict set entry early $early
            set count 0
            if {$round == 0} {
                set count [expr {$early > $tolerance ? 1 : 0}]
            } elseif {[dict exists $entry step] && [dict get $entry step] > 1.0} {
                set count [expr {max(0, int(round($early / [dict get $entry step])))}]
            }
            if {$count > 0} {
                insert_delay NULL $master $count clock_gate_pad_${round}_$index [get_pins [$gate getName]/CLK]
                incr added $count
            }
            dict set entry added $count
            lset gates $index $entry
            incr index
        }
        incr padded $added
        puts "clock: gate pads round $round, $added buffers"
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
        if {$round == 0} {
            set index 0
            foreach entry $gates {
                if {[dict get $entry added] > 0} {
                    set now [expr {[dict get $entry target] - [gate_arrival [dict get $entry pins] $corner]}]
                    dict set entry step [expr {[dict get $entry early] - $now}]
                    lset gates $index $entry
                }
                incr index
            }
        }
    }
    set offsets [lmap entry $gates {expr {[gate_arrival [dict get $entry pins] $corner] - [dict get $entry target]}}]
    puts [format "clock: %d small gates drive their registers directly, %d buffers moved ahead of them as %d pads, registers %.1f to %.1f ps from before" \
        [llength $gates] $removed $padded [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
