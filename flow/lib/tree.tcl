# Clock tree queries and edits

proc is_register {master} {
    set name [$master getName]
    foreach pattern {DFF* SDF* DHLx* DLLx*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return [$master isBlock]
}

proc is_tree_node {master} {
    set name [$master getName]
    foreach pattern {BUF* INV* ICG*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Output nets of a tree node (buffer, inverter or clock gate)
proc node_outputs {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Take the macros' clock pins off their nets, so that the tree builder sees registers only
proc detach_macro_clocks {pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] in $pin_names && [$pin getNet] ne "NULL"} {
                lappend detached $pin [$pin getNet]
                $pin disconnect
            }
        }
    }
    puts "clock: [expr {[llength $detached] / 2}] macro clock pins taken off the tree"
    return $detached
}

# Nets of the built tree with the depth of their driver, from the clock port, short of any clock gate
proc tree_nets {root} {
    set levels [dict create [$root getName] 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set depth [dict get $levels [$net getName]]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![is_tree_node [$inst getMaster]]
                || [string match "ICG*" [[$inst getMaster] getName]]} {
                continue
            }
            foreach child [node_outputs $inst] {
                if {![dict exists $levels [$child getName]]} {
                    dict set levels [$child getName] [expr {$depth + 1}]
                    lappend queue $child
                }
            }
        }
    }
    return $levels
}

# Hang each macro on the nearest tree net that drives leaf buffers, so that it is clocked one buffer
# ahead of the registers around it. Nets below a clock gate are left out, since the gate's enable
# belongs to other registers.
proc attach_macro_clocks {detached root} {
    set block [ord::get_db_block]
    set levels [tree_nets $root]

    # Collect the nets one level above the leaves, with their drivers' places
    set candidates {}
    dict for {name depth} $levels {
        set net [$block findNet $name]
        set leaf_loads 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [is_tree_node [$inst getMaster]]} {
                foreach child [node_outputs $inst] {
                    foreach load [$child getITerms] {
                        if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                            incr leaf_loads
                        }
                    }
                }
            }
        }
        if {$leaf_loads > 0 && [$net getFirstOutput] ne "NULL"} {
            lassign [[$net getFirstOutput] getAvgXY] found x y
            lappend candidates [list $net $x $y]
        }
    }
    if {[llength $candidates] == 0} {
        error "clock: no tree net above the leaves"
    }

    foreach {pin net} $detached {
        lassign [$pin getAvgXY] found x y
        set best ""
        set distance 0
        foreach candidate $candidates {
            lassign $candidate tree_net tree_x tree_y
            set here [expr {abs($tree_x - $x) + abs($tree_y - $y)}]
            if {$best eq "" || $here < $distance} {
                set best $tree_net
                set distance $here
            }
        }
        $pin connect $best
    }
    puts "clock: [expr {[llength $detached] / 2}] macro clock pins hung on the tree one level above the leaves"
}

# Rising clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {name corner} {
    with_output_to_variable ::arrival_text [list report_arrival -scene $corner -digits 3 $name]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
        error "clock: no clock arrival at $name"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_of {values} {
    if {[llength $values] == 0} {
        error "clock: mean of nothing"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Swap each buffer of the tree builder's whose output slew exceeds the limit for a strong one
# The tree builder left weak buffers on some inner nets, with slews up to 210 ps, and the registers
# below them came up to 90 ps after the mean.
proc strengthen_slow_buffers {limit strong_cell} {
    set strong [[ord::get_db] findMaster $strong_cell]
    if {$strong eq "NULL"} {
        error "clock: no cell $strong_cell"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match clkbuf_* [$inst getName]] || $master eq $strong} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $limit && [string match BUF* [$master getName]]} {
            $inst swapMaster $strong
            incr swapped
        }
    }
    puts "clock: $swapped tree buffers over $limit ps of slew swapped for $strong_cell"
    return $swapped
}

proc arrival_range {pins corner} {
    set times [lmap name $pins {clock_arrival $name $corner}]
    return [list [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Chain of count buffers after the driver of a net, or ahead of the given load pins only
proc insert_delay {net master count name {loads {}}} {
    set block [ord::get_db_block]
    for {set step 1} {$step <= $count} {incr step} {
        if {[llength $loads] > 0} {
            set inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name ${name}_$step \
                -net_name ${name}_${step}_clk]
        } else {
            set inst [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name ${name}_$step \
                -net_name ${name}_${step}_clk]
        }
        set db_inst [sta::sta_to_db_inst $inst]
        set net [[$db_inst findITerm Y] getNet]
        $net setSigType CLOCK
    }
    return $net
}

# Registers that a net reaches through buffers and inverters, and through at most logic_depth
# other cells, forward from an input and back from an output, since a lane's pins show one of two
# entries through a select
proc registers_through_buffers {start forward {logic_depth 2}} {
    set found {}
    set queue [list [list $start $logic_depth]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$iterm isInputSignal] != $forward} {
                continue
            }
            if {[is_register $master]} {
                lappend found [$inst getName]
                continue
            }
            if {[string match "ICG*" [$master getName]]} {
                continue
            }
            set next $depth
            if {![regexp {^(BUF|INV)} [$master getName]]} {
                incr next -1
            }
            if {$next < 0} {
                continue
            }
            if {$forward} {
                foreach output [node_outputs $inst] {
                    lappend queue [list $output $next]
                }
            } else {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        lappend queue [list [$pin getNet] $next]
                    }
                }
            }
        }
    }
    return $found
}

# Clock pins of named registers
proc clock_pins_of {names} {
    set pins {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "$name/CLK"
            }
        }
    }
    return $pins
}

# Move each leaf buffer whose registers come late one net up its tree, and pad the input of each one
# whose registers come early with a buffer, in rounds, until they lie within the tolerance of the mean
# of the reference registers (by default the registers themselves). A leaf never climbs past a clock
# gate, the root or a buffer named clock_*, and a move that overshoots is taken back.
proc even_leaves {registers corner tolerance master rounds {reference {}}} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach name $registers {
        set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend groups [[$driver getInst] getName] $name
        }
    }
    set moved 0
    set padded 0
    for {set round 0} {$round < $rounds} {incr round} {
        set arrival [dict create]
        foreach name $registers {
            dict set arrival $name [clock_arrival $name $corner]
        }
        if {[llength $reference] > 0} {
            set mean [mean_of [lmap name $reference {clock_arrival $name $corner}]]
        } else {
            set mean [mean_of [dict values $arrival]]
        }

        # Move or pad every leaf outside the tolerance
        set climbs {}
        set pads 0
        dict for {driver_name pins} $groups {
            set inst [$block findInst $driver_name]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* $driver_name]} {
                continue
            }
            set offset [expr {[mean_of [lmap name $pins {dict get $arrival $name}]] - $mean}]
            set input [$inst findITerm A]
            if {$offset > $tolerance} {
                set above_pin [[$input getNet] getFirstOutput]
                if {$above_pin eq "NULL"} {
                    continue
                }
                set above [$above_pin getInst]
                if {[string match BUF* [[$above getMaster] getName]] && ![string match clock_* [$above getName]]} {
                    set from [$input getNet]
                    $input disconnect
                    $input connect [[$above findITerm A] getNet]
                    lappend climbs [list $input $from $pins $offset]
                }
            } elseif {$offset < -$tolerance} {
                insert_delay NULL $master 1 clock_leaf_delay_${round}_$pads [get_pins $driver_name/A]
                incr pads
            }
        }
        if {[llength $climbs] == 0 && $pads == 0} {
            break
        }
        estimate_parasitics -placement

        # Take back the moves that overshoot
        set back 0
        foreach climb $climbs {
            lassign $climb input from pins offset
            set now [expr {[mean_of [lmap name $pins {clock_arrival $name $corner}]] - $mean}]
            if {abs($now) > abs($offset)} {
                $input disconnect
                $input connect $from
                incr back
            }
        }
        if {$back > 0} {
            estimate_parasitics -placement
        }
        incr moved [expr {[llength $climbs] - $back}]
        incr padded $pads
        puts [format "clock: %s round %d, mean %.1f ps, %d leaves moved up, %d taken back, %d padded" \
            $corner $round $mean [llength $climbs] $back $pads]
    }
    puts "clock: $moved leaf moves and $padded leaf buffers in all at $corner"
}
